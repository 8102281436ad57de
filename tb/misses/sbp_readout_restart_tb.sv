`timescale 1ns / 1ps

module sbp_readout_restart_tb;

  localparam int DATA_BEATS = 4096;
  localparam int FRAME_CYCLES = 16640;
  localparam int REPORT_LIMIT = 2 * FRAME_CYCLES;
  localparam int IDLE_WATCH = 256;
  localparam int TRIGGER_PHASE = 13;
  localparam int RESET_CYCLES = 10;
  localparam logic [7:0] TAG = 8'hD5;
  localparam logic [31:0] WRITE_MODE_CHAINS = 32'hA711_0000;
  localparam logic [31:0] START = 32'hA720_0000;
  localparam logic [31:0] STOP = 32'hA730_0000;

  // ports
  logic [3:0]  smp_clk = 4'd0;
  logic [3:0]  smp_rst_n;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  logic        cmd_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        rpt_ready = 1'b1;
  logic [23:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  for (genvar chain = 0; chain < 4; chain++) begin : g_smp_clock
    always #0.568 smp_clk[chain] = ~smp_clk[chain];
  end

  sbp_top dut (
    .smp0_clk   (smp_clk[0]),
    .smp0_rst_n (smp_rst_n[0]),
    .smp0_data  (64'd0),
    .smp0_trn   (1'b0),
    .smp1_clk   (smp_clk[1]),
    .smp1_rst_n (smp_rst_n[1]),
    .smp1_data  (64'd0),
    .smp1_trn   (1'b0),
    .smp2_clk   (smp_clk[2]),
    .smp2_rst_n (smp_rst_n[2]),
    .smp2_data  (64'd0),
    .smp2_trn   (1'b0),
    .smp3_clk   (smp_clk[3]),
    .smp3_rst_n (smp_rst_n[3]),
    .smp3_data  (64'd0),
    .smp3_trn   (1'b0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .rpt_ready  (rpt_ready),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // run options
  int last_phase;
  bit ready_high;

  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    $display("check failed: %s", message);
    if (failures == 0)
      first_failure = message;
    failures++;
  endfunction

  // commands
  logic [31:0] check;

  task automatic send_word(input logic [31:0] word);
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    while (!cmd_ready)
      @(negedge core_clk);
    check = {check[30:0], check[31]} ^ word;
  endtask

  task automatic end_packet();
    send_word(check);
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
  endtask

  task automatic send_control(input logic [31:0] header);
    check = 32'hFFFF_FFFF;
    send_word(header);
    end_packet();
  endtask

  // report monitor
  // every decision is made at the falling edge, where the outputs are
  // settled, for the beat that the next rising edge takes
  longint cycle = 0;
  int     phase = -1;
  bit     hold_last;
  bit     header_expected = 1'b1;
  int     headers = 0;
  int     reports = 0;
  int     data_beats = 0;
  int     expected_frame = 0;
  int     taken_phase = -1;
  int     scheduler_phase = -1;
  longint report_end_cycle = 0;

  always @(negedge core_clk) begin
    cycle++;

    // scheduler phase
    // the header of a frame with no chains enabled is offered from phase 1,
    // because its READOUT is entered at the group boundary (phase 15)
    if (!core_rst_n)
      phase = -1;
    else if (phase >= 0)
      phase = (phase + 1) % 16;
    else if (rpt_valid)
      phase = 1;

    rpt_ready = 1'b1;
    if (hold_last && rpt_valid && rpt_last)
      rpt_ready = phase == last_phase;

    if (core_rst_n && rpt_valid && rpt_ready)
      take_beat();
  end

  task automatic take_beat();
    if (header_expected) begin
      if (rpt_data[7:0] != TAG)
        fail($sformatf("header TAG 0x%02h", rpt_data[7:0]));
      if (rpt_data[63:48] != 16'(expected_frame))
        fail($sformatf("header FRAME %0d where %0d was due", rpt_data[63:48], expected_frame));
      if (rpt_data[15:12] != 4'd0)
        fail($sformatf("header CHAINS 0x%0h with CHAIN_ENABLE 0", rpt_data[15:12]));
      if (rpt_data[11] || rpt_data[10])
        fail($sformatf("header bit 11 %b FULL_SCALE %b with every bin zero", rpt_data[11], rpt_data[10]));
      if (rpt_data[9:8] == 2'd0)
        fail("header LANES 0");
      if (rpt_last)
        fail("rpt_last high on a header");
      header_expected = 1'b0;
      data_beats = 0;
      headers++;
      expected_frame++;
      return;
    end

    if (rpt_data != 64'd0)
      fail($sformatf("frame %0d data beat %0d is 0x%016h, a disabled chain reads zero", expected_frame - 1,
                     data_beats, rpt_data));
    data_beats++;
    if (rpt_last != (data_beats == DATA_BEATS))
      fail($sformatf("frame %0d rpt_last %b on data beat %0d", expected_frame - 1, rpt_last, data_beats - 1));
    if (rpt_last) begin
      if (taken_phase < 0) begin
        taken_phase = phase;
        scheduler_phase = int'(dut.u_spine.u_scheduler.phase_q);
      end
      hold_last = 1'b0;
      header_expected = 1'b1;
      report_end_cycle = cycle;
      reports++;
    end
  endtask

  // waits
  task automatic wait_headers(input int count, input int limit, output bit reached);
    for (int i = 0; i < limit && headers < count; i++)
      @(posedge core_clk);
    reached = headers >= count;
  endtask

  task automatic wait_reports(input int count, input int limit, output bit reached);
    for (int i = 0; i < limit && reports < count; i++)
      @(posedge core_clk);
    reached = reports >= count;
  endtask

  task automatic watch_idle(output bit quiet);
    quiet = 1'b1;
    repeat (IDLE_WATCH) begin
      @(negedge core_clk);
      if (rpt_valid)
        quiet = 1'b0;
    end
  endtask

  // reset and set-up
  task automatic reset_core();
    core_rst_n = 1'b0;
    smp_rst_n = 4'h0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    smp_rst_n = 4'hF;
    header_expected = 1'b1;
    expected_frame = 0;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic configure();
    check = 32'hFFFF_FFFF;
    send_word(WRITE_MODE_CHAINS);
    send_word(32'd1);
    send_word(32'd0);
    end_packet();
    send_control(START);
  endtask

  initial begin
    bit reached;
    bit quiet;
    longint hold_start;
    int column;

    if (!$value$plusargs("phase=%d", last_phase))
      last_phase = TRIGGER_PHASE;
    ready_high = $test$plusargs("ready_high");
    hold_last = !ready_high;
    if (last_phase < 0 || last_phase > 15) begin
      $display("UNIT FAIL +phase=%0d is not a phase of 0 to 15", last_phase);
      $finish;
    end

    // the resets start high and fall after time zero, so that every
    // asynchronous reset flop sees a falling edge
    core_rst_n = 1'b1;
    smp_rst_n = 4'hF;
    #0.001;
    reset_core();
    configure();

    // frame 0, last beat held for the chosen phase
    wait_reports(1, REPORT_LIMIT, reached);
    if (!reached) begin
      $display("UNIT FAIL frame 0 did not complete in %0d cycles (%0d headers, %0d data beats)", REPORT_LIMIT,
               headers, data_beats);
      $finish;
    end
    hold_start = report_end_cycle;
    if (taken_phase != scheduler_phase) begin
      $display("UNIT FAIL bench phase %0d differs from scheduler phase %0d", taken_phase, scheduler_phase);
      $finish;
    end
    if (ready_high)
      $display("note: frame 0 last beat taken at cycle %0d, scheduler phase %0d, rpt_ready held high", report_end_cycle,
               taken_phase);
    else
      $display("note: frame 0 last beat taken at cycle %0d, scheduler phase %0d, rpt_ready low until that phase",
               report_end_cycle, taken_phase);

    // frame 1 restarts by itself, a STOP ends it
    wait_headers(2, IDLE_WATCH, reached);
    if (!reached)
      fail($sformatf("frame 1 header not offered within %0d cycles of the end of frame 0 with MODE 1", IDLE_WATCH));
    column = int'(dut.u_spine.u_scheduler.column_q);
    $display("note: frame 1 header taken at cycle %0d, scheduler column count %0d", cycle, column);
    send_control(STOP);

    wait_reports(2, REPORT_LIMIT, reached);
    if (!reached) begin
      fail($sformatf("frame 1 sent its header and %0d of %0d data beats in %0d cycles after frame 0 ended",
                     data_beats, DATA_BEATS, cycle - hold_start));

      // still in READOUT, so START has no effect
      send_control(START);
      watch_idle(quiet);
      if (quiet)
        fail($sformatf("no beat in %0d cycles after STOP and START, so the block stays in READOUT", IDLE_WATCH));

      // a core reset frees it
      reset_core();
      hold_last = 1'b0;
      reports = 0;
      configure();
      wait_reports(1, REPORT_LIMIT, reached);
      if (reached)
        $display("note: after a core reset frame 0 was reported in full");
      else
        fail("frame 0 did not complete after a core reset");
    end else begin
      $display("note: frame 1 complete at cycle %0d with %0d data beats", report_end_cycle, DATA_BEATS);

      // IDLE after the STOP, then START gives frame 2
      watch_idle(quiet);
      if (!quiet)
        fail("a beat was offered after STOP ended frame 1");
      send_control(START);
      wait_headers(3, IDLE_WATCH, reached);
      if (!reached)
        fail($sformatf("frame 2 header not offered within %0d cycles of START", IDLE_WATCH));
      send_control(STOP);
      wait_reports(3, REPORT_LIMIT, reached);
      if (!reached)
        fail($sformatf("frame 2 sent its header and %0d of %0d data beats", data_beats, DATA_BEATS));
      watch_idle(quiet);
      if (!quiet)
        fail("a beat was offered after STOP ended frame 2");
    end

    if (failures == 0)
      $display("UNIT PASS last beat of frame 0 at phase %0d, frames 1 and 2 reported in full, IDLE after each STOP",
               taken_phase);
    else
      $display("UNIT FAIL last beat of frame 0 at phase %0d: %s", taken_phase, first_failure);
    $finish;
  end

endmodule
