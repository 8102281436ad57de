module readout_progress (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         command_start,
  input  logic         command_stop,
  input  logic         command_clear,
  input  logic         mode,
  input  logic [3:0]   chain_enable,
  input  logic [4:0]   magnitude_shift,
  input  logic [15:0]  error_count,
  input  logic [3:0]   sts_full,
  input  logic [7:0]   sts_drops,
  input  logic [3:0]   hist_rsp_valid,
  input  logic [255:0] hist_rsp_data,
  input  logic         rpt_ready,
  input  logic         watch
);

  // report schedule with rpt_ready high
  // Report cycle 0 is the cycle in which the header is offered. A readout
  // issues 1,024 groups of 16 slots on its one lane, a column each, one at
  // every group boundary, and nothing waits for credit while rpt_ready is
  // high. Group m is issued at report cycle 16m - 2 (group 0 in the
  // readout_enter cycle), so the last at 16,366. Slot s of group m enters the
  // slot delay at 16m + s, the lane at 16m + s + 7, and leaves it 43 cycles
  // later. Beat j = 4m + r is complete with slot 4r + 3, written at 53 + 4j,
  // popped in the next cycle and taken in the one after, at 55 + 4j. The
  // last beat (j = 4,095) is therefore taken at 16,435, 69 cycles after the
  // last issue. That is within the 16,640 cycles from the first history read
  // (report cycle 0) that the interface manual (Throughput) gives one lane.
  localparam int DATA_BEATS = 4096;
  localparam int FIRST_BEAT_CYCLE = 55;
  localparam int BEAT_CYCLES = 4;
  localparam int REPORT_CYCLES = FIRST_BEAT_CYCLE + BEAT_CYCLES * (DATA_BEATS - 1);

  // The decoder and the register bank are left out, and their outputs are
  // free in every cycle. That takes in every command stream and every
  // register value (interface manual, Command stream and Frame states). The
  // history and the partitions' status may answer anything.
  logic         srst_n;
  logic         frame_start;
  logic         readout_enter;
  logic         readout_start;
  logic         readout;
  logic [15:0]  frame_number;
  logic [15:0]  drop_count;
  logic         group_boundary;
  logic         group_issue;
  logic         credit_ok;
  logic         frame_done;
  logic [3:0]   cfg_acquire;
  logic [3:0]   cfg_release;
  logic [3:0]   cfg_clear;
  logic [3:0]   hist_req_valid;
  logic [43:0]  hist_req_addr;
  logic         lane_in_valid;
  logic         lane_in_first;
  logic [31:0]  lane_in_sample;
  logic         lane_out_valid;
  logic         lane_out_first;
  logic [15:0]  lane_out_magnitude;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;

  sbp_reset_sync u_core_rst_sync (
    .clk    (clk),
    .arst_n (core_rst_n),
    .srst_n (srst_n)
  );

  sbp_frame_seq u_sequencer (
    .clk            (clk),
    .srst_n         (srst_n),
    .command_start  (command_start),
    .command_stop   (command_stop),
    .command_clear  (command_clear),
    .mode           (mode),
    .chain_enable   (chain_enable),
    .group_boundary (group_boundary),
    .frame_done     (frame_done),
    .sts_full       (sts_full),
    .sts_drops      (sts_drops),
    .cfg_acquire    (cfg_acquire),
    .cfg_release    (cfg_release),
    .cfg_clear      (cfg_clear),
    .frame_start    (frame_start),
    .readout_enter  (readout_enter),
    .readout_start  (readout_start),
    .readout        (readout),
    .frame_number   (frame_number),
    .drop_count     (drop_count)
  );

  sbp_read_sched #(
    .LANES (1)
  ) u_scheduler (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .chain_enable   (chain_enable),
    .readout_enter  (readout_enter),
    .readout        (readout),
    .credit_ok      (credit_ok),
    .group_boundary (group_boundary),
    .group_issue    (group_issue),
    .hist_req_valid (hist_req_valid),
    .hist_req_addr  (hist_req_addr),
    .hist_rsp_valid (hist_rsp_valid),
    .hist_rsp_data  (hist_rsp_data),
    .lane_valid     (lane_in_valid),
    .lane_first     (lane_in_first),
    .lane_sample    (lane_in_sample)
  );

  sbp_doppler_lane u_lane (
    .clk           (clk),
    .srst_n        (srst_n),
    .scan_en       (scan_en),
    .enable        (readout),
    .in_valid      (lane_in_valid),
    .in_first      (lane_in_first),
    .in_sample     (lane_in_sample),
    .cfg_shift     (magnitude_shift),
    .out_valid     (lane_out_valid),
    .out_first     (lane_out_first),
    .out_magnitude (lane_out_magnitude)
  );

  sbp_report_packer #(
    .LANES        (1),
    .LANE_LATENCY (43)
  ) u_packer (
    .clk            (clk),
    .srst_n         (srst_n),
    .port_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .readout_start  (readout_start),
    .frame_number   (frame_number),
    .error_count    (error_count),
    .drop_count     (drop_count),
    .chain_enable   (chain_enable),
    .group_issue    (group_issue),
    .credit_ok      (credit_ok),
    .lane_valid     (lane_out_valid),
    .lane_first     (lane_out_first),
    .lane_magnitude (lane_out_magnitude),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .frame_done     (frame_done)
  );

  // reset
  // The core is in reset in the first cycle (interface manual, Resets).
  // After it core_rst_n is free, so a core reset of any length may come at
  // any cycle.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!core_rst_n);
    end
  end

  // watched report
  // Any header may be the watched one (watch high when it is formed). Until
  // then rpt_ready is free (interface manual, Ports of sbp_top), so the
  // report before it may be held up at any beat. From the cycle in which the
  // header is offered rpt_ready is held high, as for the frame time
  // (interface manual, Throughput). The watch ends when a beat with rpt_last
  // is taken, or with a core reset, which loses the report (interface
  // manual, Resets).
  logic        watching = 1'b0;
  logic [14:0] report_cycle = '0;
  logic [12:0] data_beats = '0;
  logic        taken;
  logic        data_taken;

  assign taken = rpt_valid && rpt_ready;
  assign data_taken = watching && taken && report_cycle != 15'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n || initial_cycle) begin
      watching <= 1'b0;
    end else if (watching) begin
      watching <= !(data_taken && rpt_last);
      report_cycle <= report_cycle + 15'd1;
      data_beats <= data_beats + 13'(data_taken);
    end else if (readout_start && srst_n && watch) begin
      watching <= 1'b1;
      report_cycle <= '0;
      data_beats <= '0;
    end
  end

  always_comb begin
    if (watching) begin
      assume (rpt_ready);
    end
  end

  // progress
  // Data beat j must be taken by report cycle 55 + 4j, and the last by
  // REPORT_CYCLES, with rpt_last on the 4,096th data beat only and no header
  // formed in between.
  int due;

  always_comb begin
    if (report_cycle < 15'(FIRST_BEAT_CYCLE)) begin
      due = 0;
    end else if (report_cycle >= 15'(REPORT_CYCLES)) begin
      due = DATA_BEATS;
    end else begin
      due = (int'(report_cycle) - FIRST_BEAT_CYCLE) / BEAT_CYCLES + 1;
    end
  end

  always_comb begin
    if (!initial_cycle && watching) begin
      report_deadline: assert (report_cycle <= 15'(REPORT_CYCLES));
      beats_due: assert (!core_rst_n || int'(data_beats) + int'(data_taken) >= due);
      header_taken: assert (!core_rst_n || report_cycle != 15'd0 || (taken && !rpt_last));
      last_beat: assert (!data_taken || rpt_last == (data_beats == 13'(DATA_BEATS - 1)));
      single_header: assert (!readout_start);
    end
  end

`ifdef RESTART_CHECK
  // For the bounded checks only. The registers hold one value and no command
  // follows the first START, so that a counterexample is one that the ports
  // can give (interface manual, Registers: a write takes effect at a frame
  // start).
  logic       held_mode;
  logic [3:0] held_chain_enable;

  always_ff @(posedge clk) begin
    held_mode <= mode;
    held_chain_enable <= chain_enable;
  end

  always_comb begin
    if (!initial_cycle) begin
      assume (mode == held_mode && chain_enable == held_chain_enable);
    end
    if (frame_number != 16'hFFFF) begin
      assume (!command_start && !command_stop && !command_clear);
    end
  end
`endif

`ifdef MUTANT_EQUAL
  // a mutant of scripts/readout_mutants.sh that replaces an expression by one
  // that is equal wherever it is read changes no output
  `include "mutant_equal.svh"
`endif

`ifndef PROPERTY_ONLY
  // lemmas
  // A bin at position k of the path from the scheduler's slot delay
  // (positions 0 to 6) through its lane register (7) and the lane's valid
  // tags (8 to 50) belongs to slot phase - 1 - k of its column, because a
  // group's slots enter one a cycle from phase 0.
  logic [3:0]  phase;
  logic [50:0] in_flight;
  logic [10:0] column;
  logic [11:0] beat;
  logic [1:0]  bin;
  logic [4:0]  buffered;
  logic [4:0]  reserved;
  logic        group_active;
  logic        output_full;
  logic        skid_full;
  logic [16:0] waiting;
  logic [16:0] unpopped;
  logic [16:0] issued;
  logic [16:0] accounted;
  logic        finished;

  assign phase = u_scheduler.phase_q;
  assign in_flight = {u_lane.valid_tag, lane_in_valid, u_scheduler.slot_valid_q};
  assign column = u_scheduler.column_q;
  assign beat = u_packer.data_beat_q;
  assign bin = u_packer.g_lane_buffer[0].bin_q;
  assign buffered = u_packer.g_lane_buffer[0].count_q;
  assign reserved = u_packer.reserved_q;
  assign group_active = u_scheduler.group_active_q;
  assign output_full = u_packer.rpt_valid_q;
  assign skid_full = u_packer.skid_valid_q;

  function automatic logic [3:0] slot(input int position);
    return phase - 4'(position + 1);
  endfunction

  // Every column issued in this readout is 16 bins, still to enter the slot
  // delay, on the path, in the packer's staging register, in the buffer or
  // popped. data_beat_q wraps to 0 at the 4,096th pop, and the last term of
  // the sum puts those bins back.
  assign waiting = group_active ? 17'd16 - 17'(phase) : 17'd0;
  assign unpopped = waiting + 17'($countones(in_flight)) + 17'(bin) + 17'(buffered) * 17'd4;
  assign issued = 17'(column) * 17'd16;
  assign accounted = unpopped + 17'(beat) * 17'd4 + ((beat == 12'd0 && column == 11'd1024) ? 17'd16384 : 17'd0);
  assign finished = column == 11'd1024 && beat == 12'd0 && unpopped == 17'd0;

  always_comb begin
    if (!initial_cycle) begin
      assert (u_sequencer.state_q != 2'd3);

      // bins of a column travel together, in slot order
      if (phase != 4'd0) begin
        assert (in_flight[0] == group_active);
      end
      for (int position = 0; position < 50; position++) begin
        if (slot(position) != 4'd0) begin
          assert (in_flight[position] == in_flight[position + 1]);
        end
      end
      for (int position = 0; position < 7; position++) begin
        assert (u_scheduler.slot_first_q[position] == (in_flight[position] && slot(position) == 4'd0));
      end
      assert (lane_in_first == (in_flight[7] && slot(7) == 4'd0));
      if (!u_scheduler.feed_used_q[0]) begin
        assert (in_flight[50:6] == '0);
      end

      // lane slot count and packer bin count
      if ((|in_flight[50:8]) || (in_flight[7] && !lane_in_first)) begin
        assert (u_lane.count == phase - 4'd8);
      end
      assert (bin == ((in_flight[50] && slot(50) != 4'd0) ? slot(50)[1:0] : 2'd0));
      assert (u_packer.read_lane_q == 2'd0);

      // bins and credit
      assert (column <= 11'd1024);
      assert (issued == accounted);
      assert (17'(reserved) * 17'd4 == unpopped);
      assert (reserved <= 5'd18);

      // outside READOUT all is empty, and column_q holds 1,024 only in the
      // first cycle after READOUT
      if (!readout) begin
        assert (!group_active && in_flight == '0 && buffered == '0 && beat == '0 && !output_full && !skid_full
                && !frame_done && !readout_start && (column == 11'd0 || column == 11'd1024));
      end

      // last beat and frame end
      if (skid_full) begin
        assert (output_full);
      end
      if (output_full && rpt_last) begin
        assert (finished && !skid_full);
      end
      if (skid_full && u_packer.skid_last_q) begin
        assert (finished);
      end
      if (frame_done) begin
        assert (finished && !output_full && !skid_full && readout && !readout_start);
      end
      if (readout_start) begin
        assert (readout && beat == '0 && phase == '0 && !frame_done);
      end
    end
  end

  // watched report on its schedule
  // With rpt_ready high nothing waits, so every register of the path is a
  // function of the report cycle.
  int cycle;
  int groups;
  int written;

  assign cycle = int'(report_cycle);
  assign groups = (cycle + 1) / 16;
  // pops come at report cycle 54 + 4j, and data_beat_q wraps at the last
  assign written = (cycle < 54) ? 0 : ((cycle - 54 + 3) / 4 > DATA_BEATS) ? DATA_BEATS : (cycle - 54 + 3) / 4;

  always_comb begin
    if (!initial_cycle && watching) begin
      watch_readout: assert (readout && !frame_done && !skid_full);
      watch_reset: assert (core_rst_n == 1'b0 || u_core_rst_sync.sync_stage == 2'b11);
      watch_phase: assert (phase == 4'(cycle + 1));
      watch_group: assert (group_active == (groups < 1024));
      watch_column: assert (column == ((groups + 1 > 1024) ? 11'd1024 : 11'(groups + 1)));
      for (int position = 0; position < 51; position++) begin
        assert (in_flight[position] == (cycle >= position && (cycle - position) / 16 < 1024));
      end
      if (cycle >= 6) begin
        assert (u_scheduler.feed_used_q[0]);
      end
      watch_buffer: assert (buffered == 5'(cycle >= 54 && (cycle - 54) % 4 == 0 && cycle - 54 < 4 * DATA_BEATS));
      watch_beat: assert (beat == 12'(written));
      watch_output: assert (output_full == (cycle == 0 || (cycle >= 55 && (cycle - 55) % 4 == 0)));
      watch_taken: assert (int'(data_beats) == ((cycle < 56) ? 0 : (cycle - 56) / 4 + 1));
    end
  end
`endif

endmodule
