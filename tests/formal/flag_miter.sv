module flag_miter (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        port_rst_n,
  input  logic        readout_start,
  input  logic [15:0] frame_number,
  input  logic [15:0] error_count,
  input  logic [15:0] drop_count,
  input  logic [3:0]  chain_enable,
  input  logic        group_issue,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic [15:0] lane_magnitude,
  input  logic        rpt_ready
);

  localparam int DEPTH = 18;

  logic        credit_ok [2];
  logic        rpt_valid [2];
  logic [63:0] rpt_data [2];
  logic        rpt_last [2];
  logic        frame_done [2];

  // scan_en is low in functional operation (interface manual, Ports of sbp_top)
  sbp_report_packer #(
    .LANES        (1),
    .LANE_LATENCY (43)
  ) u_packer (
    .clk            (clk),
    .srst_n         (srst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (1'b0),
    .readout_start  (readout_start),
    .frame_number   (frame_number),
    .error_count    (error_count),
    .drop_count     (drop_count),
    .chain_enable   (chain_enable),
    .group_issue    (group_issue),
    .credit_ok      (credit_ok[0]),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_magnitude (lane_magnitude),
    .rpt_valid      (rpt_valid[0]),
    .rpt_data       (rpt_data[0]),
    .rpt_last       (rpt_last[0]),
    .rpt_ready      (rpt_ready),
    .frame_done     (frame_done[0])
  );

  sbp_report_packer_mutant #(
    .LANES        (1),
    .LANE_LATENCY (43)
  ) u_mutant (
    .clk            (clk),
    .srst_n         (srst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (1'b0),
    .readout_start  (readout_start),
    .frame_number   (frame_number),
    .error_count    (error_count),
    .drop_count     (drop_count),
    .chain_enable   (chain_enable),
    .group_issue    (group_issue),
    .credit_ok      (credit_ok[1]),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_magnitude (lane_magnitude),
    .rpt_valid      (rpt_valid[1]),
    .rpt_data       (rpt_data[1]),
    .rpt_last       (rpt_last[1]),
    .rpt_ready      (rpt_ready),
    .frame_done     (frame_done[1])
  );

  // state of the two copies
  logic [DEPTH-1:0] same_entry;
  logic             same_state;
  logic             same_flag;

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    assign same_entry[position] = u_packer.g_lane_buffer[0].g_entry[position].entry_q
                                  == u_mutant.g_lane_buffer[0].g_entry[position].entry_q;
  end

  assign same_state = &same_entry
                      && u_packer.g_lane_buffer[0].bin_q == u_mutant.g_lane_buffer[0].bin_q
                      && u_packer.g_lane_buffer[0].staging_q == u_mutant.g_lane_buffer[0].staging_q
                      && u_packer.g_lane_buffer[0].write_select_q == u_mutant.g_lane_buffer[0].write_select_q
                      && u_packer.g_lane_buffer[0].read_select_q == u_mutant.g_lane_buffer[0].read_select_q
                      && u_packer.g_lane_buffer[0].count_q == u_mutant.g_lane_buffer[0].count_q
                      && u_packer.read_lane_q == u_mutant.read_lane_q
                      && u_packer.read_beat_q == u_mutant.read_beat_q
                      && u_packer.data_beat_q == u_mutant.data_beat_q
                      && u_packer.reserved_q == u_mutant.reserved_q
                      && u_packer.rpt_valid_q == u_mutant.rpt_valid_q
                      && u_packer.skid_valid_q == u_mutant.skid_valid_q
                      && u_packer.skid_last_q == u_mutant.skid_last_q
                      && u_packer.skid_data_q == u_mutant.skid_data_q
                      && u_packer.rpt_data == u_mutant.rpt_data
                      && u_packer.rpt_last == u_mutant.rpt_last
                      && u_packer.frame_done == u_mutant.frame_done;
  assign same_flag = u_packer.full_scale_q == u_mutant.full_scale_q;

  // both copies start alike, in reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!srst_n && same_state && same_flag);
    end
  end

  // proved by header_order
  always_comb begin
    if (!initial_cycle) begin
      assume (!readout_start || (!u_packer.rpt_valid_q && !u_packer.skid_valid_q));
    end
  end

  // outputs
  always_comb begin
    same_rpt_valid: assert (rpt_valid[0] == rpt_valid[1]);
    same_rpt_data: assert (rpt_data[0] == rpt_data[1]);
    same_rpt_last: assert (rpt_last[0] == rpt_last[1]);
    same_credit_ok: assert (credit_ok[0] == credit_ok[1]);
    same_frame_done: assert (frame_done[0] == frame_done[1]);
  end

  // lemmas
  // The mutant's flag moves while a beat is offered, the packer's only when
  // it is taken. A header in the output register stays a header until it is
  // taken, and its take clears both flags, so they may differ meanwhile.
  always_comb begin
    if (!initial_cycle) begin
      assert (same_state);
      if (!u_packer.rpt_valid_q) begin
        assert (same_flag);
      end else if (!u_packer.output_header && u_packer.output_full_scale) begin
        assert (same_flag || u_mutant.full_scale_q);
      end else if (!u_packer.output_header) begin
        assert (same_flag);
      end
    end
  end

endmodule
