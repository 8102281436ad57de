module sbp_report_packer #(
  parameter int LANES = 2,
  parameter int LANE_LATENCY = 48
) (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic                readout_start,
  input  logic [15:0]         frame_number,
  input  logic [15:0]         error_count,
  input  logic [15:0]         drop_count,
  input  logic [3:0]          chain_enable,
  input  logic                group_issue,
  output logic                credit_ok,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES-1:0]    lane_first,
  input  logic [16*LANES-1:0] lane_magnitude,
  output logic                rpt_valid,
  output logic [63:0]         rpt_data,
  output logic                rpt_last,
  input  logic                rpt_ready,
  output logic                frame_done
);

  localparam logic [7:0] TAG = 8'hD5;
  localparam logic [11:0] LAST_BEAT = 12'd4095;

  // buffer depth per lane
  // a group reserves four beats when it is issued and gets them back as the
  // last lane's beats leave the buffer. The last lane's beat r leaves this
  // many cycles after the issue with rpt_ready high, after the request (1),
  // the capture (6), the lane feed (7), the lane, the bins of the beat, the
  // write and the beats of the lanes before it.
  function automatic int pop_offset(input int beat);
    if (LANES == 1) begin
      return LANE_LATENCY + 13 + 4 * beat;
    end
    return LANE_LATENCY + 18 + 4 * LANES + beat;
  endfunction

  // the depth is the new group plus every beat still reserved at an issue,
  // so that a stream with rpt_ready high is never held up by credit.
  function automatic int lane_depth();
    int depth;
    depth = 4;
    for (int group = 1; 16 * group <= pop_offset(3); group++) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (pop_offset(beat) >= 16 * group) begin
          depth++;
        end
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = lane_depth();
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int RESERVE_BITS = $clog2(DEPTH + 5);

  logic                  rpt_valid_q;
  logic [1:0]            read_lane_q;
  logic [1:0]            read_beat_q;
  logic [11:0]           data_beat_q;
  logic [RESERVE_BITS-1:0] reserved_q;

  // read side control
  logic             skid_valid_q;
  logic             head_available;
  logic             pop;
  logic             push;
  logic [63:0]      head_data;
  logic [3:0]       lane_available;
  logic [63:0]      lane_head [4];

  assign head_available = lane_available[read_lane_q];
  assign head_data = lane_head[read_lane_q];
  assign pop = !skid_valid_q && head_available && !readout_start;
  assign push = pop || readout_start;

  // lane buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_buffer
    logic [1:0]              bin_q;
    logic [1:0]              bin;
    logic [47:0]             staging_q;
    logic                    write;
    logic                    lane_pop;
    logic [DEPTH-1:0]        write_select_q;
    logic [DEPTH-1:0]        read_select_q;
    logic [COUNT_BITS-1:0]   count_q;
    logic [63:0]             entry [DEPTH];
    logic [63:0]             head;
    logic                    staging_gclk;
    logic [15:0]             magnitude;

    assign magnitude = lane_magnitude[16*lane +: 16];
    assign bin = lane_first[lane] ? 2'd0 : bin_q;
    assign write = lane_valid[lane] && (bin == 2'd3);
    assign lane_pop = pop && (read_lane_q == 2'(lane));
    assign lane_available[lane] = count_q != '0;
    assign lane_head[lane] = head;

    // the read select is one-hot, so that each select drives one entry
    always_comb begin
      head = 64'd0;
      for (int position = 0; position < DEPTH; position++) begin
        head = head | (entry[position] & {64{read_select_q[position]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        bin_q <= 2'd0;
      end else if (lane_valid[lane]) begin
        bin_q <= bin + 2'd1;
      end
    end

    sbp_clock_gate u_staging_gate (
      .clk     (clk),
      .enable  (lane_valid[lane]),
      .scan_en (scan_en),
      .gclk    (staging_gclk)
    );

    always_ff @(posedge staging_gclk) begin
      staging_q <= {magnitude, staging_q[47:16]};
    end

    for (genvar position = 0; position < DEPTH; position++) begin : g_entry
      logic        entry_gclk;
      logic [63:0] entry_q;

      sbp_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (write && write_select_q[position]),
        .scan_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry_q <= {magnitude, staging_q};
      end

      assign entry[position] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        write_select_q <= DEPTH'(1);
        read_select_q <= DEPTH'(1);
        count_q <= '0;
      end else begin
        if (write) begin
          write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
        end
        if (lane_pop) begin
          read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        end
        count_q <= count_q + COUNT_BITS'(write) - COUNT_BITS'(lane_pop);
      end
    end

    // the credit must keep every beat in flight within the buffer
    assert property (@(posedge clk) disable iff (!srst_n) !write || lane_pop || (count_q != COUNT_BITS'(DEPTH)))
      else $error("report buffer of lane %0d overflows", lane);
  end

  for (genvar lane = LANES; lane < 4; lane++) begin : g_no_lane
    assign lane_available[lane] = 1'b0;
    assign lane_head[lane] = 64'd0;
  end

  // column order
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_lane_q <= 2'd0;
      read_beat_q <= 2'd0;
      data_beat_q <= 12'd0;
    end else if (readout_start) begin
      read_lane_q <= 2'd0;
      read_beat_q <= 2'd0;
      data_beat_q <= 12'd0;
    end else if (pop) begin
      read_beat_q <= read_beat_q + 2'd1;
      data_beat_q <= data_beat_q + 12'd1;
      if (read_beat_q == 2'd3) begin
        read_lane_q <= (read_lane_q == 2'(LANES - 1)) ? 2'd0 : read_lane_q + 2'd1;
      end
    end
  end

  // credit
  logic last_lane_pop;
  logic [RESERVE_BITS-1:0] reserved_issue;

  assign last_lane_pop = pop && (read_lane_q == 2'(LANES - 1));
  assign reserved_issue = reserved_q + (group_issue ? RESERVE_BITS'(4) : '0);
  assign credit_ok = reserved_q <= RESERVE_BITS'(DEPTH - 4);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reserved_q <= '0;
    end else if (frame_done) begin
      reserved_q <= '0;
    end else if (last_lane_pop) begin
      reserved_q <= reserved_issue - 1'b1;
    end else begin
      reserved_q <= reserved_issue;
    end
  end

  // output and skid registers
  // rpt_ready steers only these two registers, so the buffer pointers and
  // counters never wait on the port.
  logic [63:0] header;
  logic [63:0] push_data;
  logic        push_last;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic        output_take;
  logic        output_load;
  logic        skid_load;
  logic        output_gclk;
  logic        skid_gclk;

  assign header = {frame_number, error_count, drop_count, chain_enable, 2'b00, 2'(LANES), TAG};
  assign push_data = readout_start ? header : head_data;
  assign push_last = !readout_start && (data_beat_q == LAST_BEAT);
  assign output_take = !rpt_valid_q || rpt_ready;
  assign output_load = output_take && (push || skid_valid_q);
  assign skid_load = push && !output_take;

  sbp_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  sbp_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge output_gclk) begin
    rpt_data <= skid_valid_q ? skid_data_q : push_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rpt_valid_q <= 1'b0;
      rpt_last <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else if (output_take) begin
      rpt_valid_q <= push || skid_valid_q;
      rpt_last <= skid_valid_q ? skid_last_q : push_last;
      skid_valid_q <= 1'b0;
    end else if (push) begin
      skid_valid_q <= 1'b1;
      skid_last_q <= push_last;
    end
  end

  assign rpt_valid = rpt_valid_q & port_rst_n;

  // the frame ends one cycle after its last beat is taken, which keeps
  // rpt_ready off the frame start paths
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= rpt_valid_q && rpt_ready && rpt_last;
    end
  end

endmodule
