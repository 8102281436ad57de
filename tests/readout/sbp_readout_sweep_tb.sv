`timescale 1ns / 1ps

module sbp_readout_sweep_tb;

  localparam int DATA_BEATS = 4096;
  localparam int GROUP_CYCLES = 16;
  localparam int BURSTS = 16;
  localparam int BURST_SPACING = 256;
  localparam int EVENT_GUARD = 64;
  localparam int STOP_BEAT = 1000;
  localparam int IDLE_WATCH = 1024;
  localparam int WATCH_MARKER = 400;
  localparam int REPORT_LIMIT = 33280;
  localparam int HEADER_LIMIT = 2000;
  localparam int ACQUIRE_LIMIT = 8000;
  localparam int COMMAND_LIMIT = 200;
  localparam int RESET_CYCLES = 10;
  localparam logic [7:0] TAG = 8'hD5;
  localparam logic [31:0] WRITE_MODE_CHAINS = 32'hA711_0000;
  localparam logic [31:0] START = 32'hA720_0000;
  localparam logic [31:0] STOP = 32'hA730_0000;

  // ports
  logic [3:0]  smp_clk = 4'd0;
  logic [3:0]  smp_rst_n;
  wire [63:0]  smp_data [4];
  wire [3:0]   smp_trn;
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

  // 941 ps and 1,136 ps, the sample clocks at offsets of their own
  initial begin
    #0.3;
    forever begin
      core_clk = 1'b1;
      #0.470;
      core_clk = 1'b0;
      #0.471;
    end
  end

  for (genvar chain = 0; chain < 4; chain++) begin : g_smp_clock
    initial begin
      #(0.1 + 0.23 * chain);
      forever begin
        smp_clk[chain] = 1'b1;
        #0.568;
        smp_clk[chain] = 1'b0;
        #0.568;
      end
    end
  end

  sbp_top dut (
    .smp0_clk   (smp_clk[0]),
    .smp0_rst_n (smp_rst_n[0]),
    .smp0_data  (smp_data[0]),
    .smp0_trn   (smp_trn[0]),
    .smp1_clk   (smp_clk[1]),
    .smp1_rst_n (smp_rst_n[1]),
    .smp1_data  (smp_data[1]),
    .smp1_trn   (smp_trn[1]),
    .smp2_clk   (smp_clk[2]),
    .smp2_rst_n (smp_rst_n[2]),
    .smp2_data  (smp_data[2]),
    .smp2_trn   (smp_trn[2]),
    .smp3_clk   (smp_clk[3]),
    .smp3_rst_n (smp_rst_n[3]),
    .smp3_data  (smp_data[3]),
    .smp3_trn   (smp_trn[3]),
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

  // case
  int    last_phase;
  int    mode;
  int    chains;
  string variant;
  string name;

  int    failures = 0;
  string first_failure = "";
  string bench_error = "";

  function automatic void fail(input string message);
    if (failures == 0)
      first_failure = message;
    failures++;
  endfunction

  function automatic void error(input string message);
    if (bench_error == "")
      bench_error = message;
  endfunction

  // sample players
  // every word carries small random samples, and a marker starts a burst on
  // the word that a request asks for
  int markers_pending [4] = '{0, 0, 0, 0};
  int marker_countdown [4] = '{0, 0, 0, 0};
  int marker_spacing [4] = '{0, 0, 0, 0};

  for (genvar chain = 0; chain < 4; chain++) begin : g_player
    logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) << 40);
    logic [63:0] data = 64'd0;
    logic        trn = 1'b0;

    assign smp_data[chain] = data;
    assign smp_trn[chain] = trn;

    always @(posedge smp_clk[chain]) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 7);
      noise = noise ^ (noise << 17);
      data <= noise & 64'h1F1F_1F1F_1F1F_1F1F;
      trn <= 1'b0;
      if (markers_pending[chain] > 0) begin
        if (marker_countdown[chain] == 0) begin
          trn <= 1'b1;
          markers_pending[chain]--;
          marker_countdown[chain] = marker_spacing[chain] - 1;
        end else begin
          marker_countdown[chain]--;
        end
      end
    end
  end

  task automatic order_markers(input logic [3:0] mask, input int count, input int delay, input int spacing);
    for (int chain = 0; chain < 4; chain++)
      if (mask[chain]) begin
        marker_countdown[chain] = delay;
        marker_spacing[chain] = spacing;
        markers_pending[chain] = count;
      end
  endtask

  function automatic bit markers_done();
    for (int chain = 0; chain < 4; chain++)
      if (markers_pending[chain] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // commands
  logic [31:0] command_queue [$];
  int          commands_taken = 0;

  function automatic logic [31:0] check_word(input logic [31:0] words [$]);
    logic [31:0] check;
    check = 32'hFFFF_FFFF;
    foreach (words[i])
      check = {check[30:0], check[31]} ^ words[i];
    return check;
  endfunction

  function automatic void queue_control(input logic [31:0] header);
    command_queue.push_back(header);
    command_queue.push_back(check_word('{header}));
  endfunction

  // scheduler phase
  // the phase counts core cycles modulo 16 from the core reset and a frame
  // enters READOUT at a group boundary (phase 15), so its header is first
  // offered at phase 1. Every header after the first is held to that.
  int     phase = -1;
  longint cycle = 0;

  // report state, shared by the driver and the monitor
  bit          header_expected = 1'b1;
  bit          header_offered = 1'b0;
  int          data_beats = 0;
  int          headers = 0;
  int          reports = 0;
  bit          report_due = 1'b0;
  int          frame_low = 0;
  int          frame_high = 0;
  int          last_frame = -1;
  int          expected_drops = 0;
  logic [1:0]  lanes = 2'd0;
  bit          full_scale_seen = 1'b0;
  bit          holding = 1'b0;
  bit          stopping = 1'b0;
  int          stop_delay = 0;
  bit          stop_header_queued = 1'b0;
  bit          stop_check_due = 1'b0;
  int          stop_check_count = -1;
  longint      stop_check_cycle = -1;
  longint      last_beat_cycle = -1;
  int          held_phase = -1;
  bit          rpt_seen = 1'b0;
  string       frames_seen = "";

  function automatic bit last_beat_due();
    return !header_expected && data_beats == DATA_BEATS - 1;
  endfunction

  // driver: everything is decided at the falling edge for the next rising edge
  always @(negedge core_clk) begin
    cycle++;
    if (!core_rst_n)
      phase = -1;
    else if (phase >= 0)
      phase = (phase + 1) % GROUP_CYCLES;
    else if (rpt_valid)
      phase = 1;

    if (core_rst_n && rpt_valid)
      rpt_seen = 1'b1;
    if (core_rst_n && rpt_valid && header_expected && !header_offered) begin
      header_offered = 1'b1;
      if (phase != 1)
        error($sformatf("header offered at phase %0d by the count from the first header", phase));
    end

    rpt_ready = 1'b1;
    if (holding && last_beat_due()) begin
      // the STOP header goes in while the last beat waits, so that its check
      // word can be taken with the beat or in the cycle after it
      if (stopping && rpt_valid && !stop_header_queued) begin
        command_queue.push_back(STOP);
        stop_header_queued = 1'b1;
      end
      rpt_ready = rpt_valid && phase == last_phase;
      if (stopping)
        rpt_ready = rpt_ready && stop_header_queued && command_queue.size() == 0;
      stop_check_due = rpt_ready && stopping && stop_delay == 0;
    end
    if (stop_check_due) begin
      command_queue.push_back(check_word('{STOP}));
      stop_check_count = commands_taken + 1;
      queue_control(START);
      stop_check_due = 1'b0;
    end

    if (command_queue.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = 32'd0;
    end
  end

  // monitor
  always @(posedge core_clk) begin
    if (core_rst_n && cmd_valid && cmd_ready) begin
      void'(command_queue.pop_front());
      commands_taken++;
      if (commands_taken == stop_check_count)
        stop_check_cycle = cycle;
    end
    if (core_rst_n && rpt_valid && rpt_ready)
      take_beat();
  end

  task automatic take_beat();
    if (header_expected) begin
      if (!report_due)
        fail($sformatf("header of frame %0d taken where no report was due", rpt_data[63:48]));
      report_due = 1'b0;
      if (rpt_data[7:0] != TAG)
        fail($sformatf("header TAG 0x%02h", rpt_data[7:0]));
      if (int'(rpt_data[63:48]) < frame_low || int'(rpt_data[63:48]) > frame_high)
        fail(frame_low == frame_high ? $sformatf("header FRAME %0d where %0d was due", rpt_data[63:48], frame_low)
             : $sformatf("header FRAME %0d where %0d to %0d was due", rpt_data[63:48], frame_low, frame_high));
      if (rpt_data[47:32] != 16'd0)
        fail($sformatf("header ERRORS %0d", rpt_data[47:32]));
      if (int'(rpt_data[31:16]) != expected_drops)
        fail($sformatf("header DROPS %0d where %0d markers fell outside acquisition", rpt_data[31:16],
                       expected_drops));
      if (rpt_data[15:12] != 4'(chains))
        fail($sformatf("header CHAINS 0x%0h with CHAIN_ENABLE 0x%0h", rpt_data[15:12], chains));
      if (rpt_data[11])
        fail("header bit 11 set");
      if (rpt_data[10] != full_scale_seen)
        fail($sformatf("header FULL_SCALE %b, the data beats taken give %b", rpt_data[10], full_scale_seen));
      if (rpt_data[9:8] == 2'd0 || (lanes != 2'd0 && rpt_data[9:8] != lanes))
        fail($sformatf("header LANES %0d", rpt_data[9:8]));
      if (rpt_last)
        fail("rpt_last high on a header");
      lanes = rpt_data[9:8];
      last_frame = int'(rpt_data[63:48]);
      frames_seen = {frames_seen, frames_seen == "" ? "" : " ", $sformatf("%0d", last_frame)};
      expected_drops = 0;
      full_scale_seen = 1'b0;
      header_expected = 1'b0;
      header_offered = 1'b0;
      data_beats = 0;
      headers++;
      return;
    end

    // column q = i / 4 comes from chain (q / 2) mod 4
    if (!chains[(data_beats / 8) % 4] && rpt_data != 64'd0)
      fail($sformatf("frame %0d data beat %0d is 0x%016h, chain %0d is not enabled", last_frame, data_beats,
                     rpt_data, (data_beats / 8) % 4));
    for (int field = 0; field < 4; field++)
      if (rpt_data[16*field +: 16] == 16'hFFFF)
        full_scale_seen = 1'b1;
    data_beats++;
    if (rpt_last != (data_beats == DATA_BEATS))
      fail($sformatf("frame %0d rpt_last %b on data beat %0d", last_frame, rpt_last, data_beats - 1));
    if (data_beats == DATA_BEATS) begin
      if (holding) begin
        held_phase = phase;
        last_beat_cycle = cycle;
        holding = 1'b0;
        stop_check_due = stopping && stop_delay == 1;
      end
      header_expected = 1'b1;
      reports++;
    end
  endtask

  // waits, in core cycles
  task automatic wait_headers(input int count, input int limit, output bit reached);
    for (int i = 0; i < limit && headers < count; i++)
      @(negedge core_clk);
    reached = headers >= count;
  endtask

  task automatic wait_reports(input int count, input int limit, output bit reached);
    for (int i = 0; i < limit && reports < count; i++)
      @(negedge core_clk);
    reached = reports >= count;
  endtask

  task automatic wait_commands(output bit reached);
    for (int i = 0; i < COMMAND_LIMIT && command_queue.size() > 0; i++)
      @(negedge core_clk);
    reached = command_queue.size() == 0;
    if (!reached)
      error("a command word was not taken");
  endtask

  task automatic wait_markers();
    while (!markers_done())
      @(negedge core_clk);
  endtask

  // IDLE is told from a frame left in ACQUIRE by a frame's bursts on every
  // enabled chain, which must give no report, and by one marker on every
  // other chain. IDLE counts them all as drops.
  task automatic watch_idle(output bit quiet);
    int enabled;
    report_due = 1'b0;
    rpt_seen = 1'b0;
    order_markers(4'(chains), BURSTS, EVENT_GUARD, BURST_SPACING);
    order_markers(~4'(chains), 1, WATCH_MARKER, 1);
    for (int i = 0; i < IDLE_WATCH || !markers_done(); i++)
      @(negedge core_clk);
    repeat (IDLE_WATCH) @(negedge core_clk);
    quiet = !rpt_seen;
    enabled = $countones(4'(chains));
    expected_drops += BURSTS * enabled + 4 - enabled;
  endtask

  // one frame's bursts on every enabled chain, the first marker clear of the frame start
  task automatic order_bursts();
    order_markers(4'(chains), BURSTS, EVENT_GUARD, BURST_SPACING);
  endtask

  function automatic int header_limit();
    return chains != 0 ? ACQUIRE_LIMIT : HEADER_LIMIT;
  endfunction

  // a report that is under way: STOP after its header in continuous mode, then every beat
  task automatic finish_report(input string frame, output bit complete);
    bit sent;
    complete = 1'b0;
    if (mode != 0) begin
      queue_control(STOP);
      wait_commands(sent);
      if (!sent)
        return;
    end
    wait_reports(reports + 1, REPORT_LIMIT, complete);
    if (!complete)
      fail($sformatf("%s sent its header and %0d of %0d data beats in %0d cycles", frame, data_beats, DATA_BEATS,
                     REPORT_LIMIT));
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    smp_rst_n = 4'h0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    smp_rst_n = 4'hF;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic finish_case();
    if (bench_error != "")
      $display("SWEEP ERROR %s: %s", name, bench_error);
    else if (failures != 0)
      $display("SWEEP FAIL %s: %s", name, first_failure);
    else
      $display("SWEEP PASS %s: last beat of frame 0 at phase %0d, frames %s whole, IDLE after each STOP", name,
               held_phase, frames_seen);
    $finish;
  endtask

  task automatic check_progress();
    if (failures != 0 || bench_error != "")
      finish_case();
  endtask

  initial begin
    #2_000_000;
    error("watchdog: 2 ms of simulated time");
    finish_case();
  end

  initial begin
    bit reached;
    bit quiet;
    logic [31:0] setup [$];

    if (!$value$plusargs("phase=%d", last_phase))
      last_phase = -1;
    if (!$value$plusargs("mode=%d", mode))
      mode = -1;
    if (!$value$plusargs("chains=%h", chains))
      chains = -1;
    if (!$value$plusargs("variant=%s", variant))
      variant = "";
    name = $sformatf("chains 0x%0h mode %0d %s phase %0d", chains, mode, variant, last_phase);
    if (last_phase < 0 || last_phase >= GROUP_CYCLES || mode < 0 || mode > 1 || chains < 0 || chains > 15
        || !(variant inside {"restart", "stop_during", "stop_beat", "stop_next"})) begin
      error("needs +phase=0..15 +mode=0|1 +chains=0..f +variant=restart|stop_during|stop_beat|stop_next");
      finish_case();
    end
    stopping = variant inside {"stop_beat", "stop_next"};
    stop_delay = variant == "stop_next";

    // the resets start high and fall after time zero, so that every
    // asynchronous reset flop sees a falling edge
    core_rst_n = 1'b1;
    smp_rst_n = 4'hF;
    #0.001;
    reset_core();

    // frame 0, last beat taken at the phase of the case
    setup = '{WRITE_MODE_CHAINS, 32'(mode), 32'(chains)};
    command_queue = setup;
    command_queue.push_back(check_word(setup));
    queue_control(START);
    report_due = 1'b1;
    wait_commands(reached);
    check_progress();
    if (chains != 0)
      order_bursts();
    holding = 1'b1;
    wait_headers(1, header_limit(), reached);
    if (!reached)
      fail($sformatf("frame 0 header not offered within %0d cycles of START", header_limit()));
    check_progress();

    // the next header can follow the last beat within four cycles
    report_due = (variant == "restart" && mode != 0) || stopping;
    frame_low = 1;
    frame_high = stopping ? 1 + mode : 1;
    if (variant == "stop_during") begin
      while (data_beats < STOP_BEAT && reports == 0)
        @(negedge core_clk);
      queue_control(STOP);
      wait_commands(reached);
    end
    wait_reports(1, REPORT_LIMIT, reached);
    if (!reached)
      fail($sformatf("frame 0 sent its header and %0d of %0d data beats", data_beats, DATA_BEATS));
    check_progress();

    // what follows the last beat
    if (variant == "restart" && mode != 0) begin
      if (chains != 0)
        order_bursts();
      wait_headers(2, header_limit(), reached);
      if (!reached)
        fail($sformatf("frame 1 header not offered within %0d cycles of the end of frame 0", header_limit()));
      check_progress();
      finish_report("frame 1", reached);
      check_progress();
    end else if (stopping) begin
      // the STOP may end frame 0 or stop the restarted frame 1, and the
      // START finds READOUT or IDLE, so the report may or may not come and
      // may carry frame 1 or 2
      for (int i = 0; i < 4 && stop_check_count < 0; i++)
        @(negedge core_clk);
      wait_commands(reached);
      if (stop_check_cycle - last_beat_cycle != longint'(stop_delay))
        error($sformatf("the STOP check word was taken %0d cycles after the last beat, not %0d",
                        stop_check_cycle - last_beat_cycle, stop_delay));
      check_progress();
      if (chains != 0)
        order_bursts();
      wait_markers();
      wait_headers(2, header_limit(), reached);
      if (reached)
        finish_report($sformatf("frame %0d", last_frame), reached);
      else
        for (int chain = 0; chain < 4; chain++)
          if (chains[chain])
            expected_drops += BURSTS;
      check_progress();
    end

    // IDLE, then START gives a whole report
    watch_idle(quiet);
    if (!quiet)
      fail($sformatf("a report beat was offered in the %0d cycles after frame %0d ended", IDLE_WATCH, last_frame));
    check_progress();
    frame_low = last_frame + 1;
    frame_high = last_frame + 1;
    report_due = 1'b1;
    queue_control(START);
    wait_commands(reached);
    check_progress();
    if (chains != 0)
      order_bursts();
    wait_headers(headers + 1, header_limit(), reached);
    if (!reached)
      fail($sformatf("no header within %0d cycles of the START after IDLE", header_limit()));
    check_progress();
    finish_report($sformatf("frame %0d", frame_low), reached);
    check_progress();
    watch_idle(quiet);
    if (!quiet)
      fail($sformatf("a report beat was offered in the %0d cycles after the last frame ended", IDLE_WATCH));
    finish_case();
  end

endmodule
