module header_order (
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
  input  logic         rpt_ready
);

  // The decoder and the register bank are left out, and their outputs are
  // free in every cycle. That takes in every command stream and every
  // register value (interface manual, Command stream and Frame states).
  // rpt_ready may stay low for any time (Report stream), and the history
  // and the partitions' status may answer anything.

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
  // After it core_rst_n is free, so a core reset of any length, shorter ones
  // included, may come at any cycle.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!core_rst_n);
    end
  end

  // a header is formed only with the output and skid registers empty
  always_comb begin
    if (!initial_cycle) begin
      header_output_empty: assert (!readout_start || (!u_packer.rpt_valid_q && !u_packer.skid_valid_q));
    end
  end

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

      // Outside READOUT all is empty. column_q still holds 1,024 in the first
      // cycle after READOUT, and keeps it if a readout starts in that cycle.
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

endmodule
