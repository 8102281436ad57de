`timescale 1ns / 1ps

module sbp_tb;

  localparam real PS = 1ps;
  localparam int SMP_PERIOD_PS = 1136;
  localparam int PHASE_WORDS = 9;
  localparam int MIN_RESET_PS = 6200;
  localparam longint EDGE_CLEAR_PS = 20;
  localparam longint NUDGE_PS = 25;
  localparam int RELEASE_CYCLES = 3;
  localparam int ACCESS_CYCLES = 4;
  localparam int REPORT_LAST = 4096;
  localparam int MAX_PHASES = 1024;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_BEATS = 1 << 16;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] AT_PHASE_START = 32'h8000_0000;
  localparam logic [31:0] RANDOM_OFFSET = 32'hFFFF_FFFF;

  // ports
  logic [3:0] smp_clk;
  logic [3:0] smp_rst_n;
  wire [63:0] smp_data [0:3];
  wire [3:0] smp_trn;
  logic core_clk;
  logic core_rst_n;
  logic cmd_valid;
  logic [31:0] cmd_data;
  logic cmd_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic rpt_ready;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name;
  string case_dir;
  int seed;
  int backpressure;
  int stall;
  int gaps;
  bit figures;
  real period_ns;
  bit configured = 1'b0;

  // case memories, bit 32 or 65 marks an entry the file did not load
  logic [32:0] phase_mem [0:PHASE_WORDS*MAX_PHASES-1];
  logic [32:0] command_mem [0:MAX_COMMANDS-1];
  logic [65:0] chain0_mem [0:MAX_SAMPLES-1];
  logic [65:0] chain1_mem [0:MAX_SAMPLES-1];
  logic [65:0] chain2_mem [0:MAX_SAMPLES-1];
  logic [65:0] chain3_mem [0:MAX_SAMPLES-1];
  logic [65:0] expect_mem [0:MAX_BEATS-1];
  int phase_count;
  int total_commands;
  int total_samples;
  int total_beats;

  int errors;
  int current_phase;
  longint cycle;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL %0t phase %0d: %s", $realtime, current_phase, message);
  endfunction

  // random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  // clocks
  int core_period_ps;
  longint core_first_ps;
  longint smp_first_ps [0:3];
  int smp_period_ps = SMP_PERIOD_PS;
  longint smp_last_ps [0:3];
  longint smp_next_ps [0:3];

  initial begin
    core_clk = 1'b0;
    wait (configured);
    #(core_first_ps * PS);
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) * PS);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) * PS);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : smp_clock
    initial begin
      smp_clk[c] = 1'b0;
      wait (configured);
      #(smp_first_ps[c] * PS);
      forever begin
        int period;
        period = smp_period_ps;
        smp_last_ps[c] = now_ps();
        smp_next_ps[c] = smp_last_ps[c] + longint'(period);
        smp_clk[c] = 1'b1;
        #((period / 2) * PS);
        smp_clk[c] = 1'b0;
        #((period - period / 2) * PS);
      end
    end
  end

  function automatic longint now_ps();
    return longint'($realtime / PS);
  endfunction

  function automatic longint edge_distance(input longint t, input longint first, input longint period);
    longint r;
    r = (t - first) % period;
    if (r < 0)
      r = r + period;
    return (r < period - r) ? r : period - r;
  endfunction

  // the cycle under way keeps the period it started with
  function automatic longint smp_edge_distance(input int c, input longint t);
    if (t < smp_next_ps[c])
      return (t - smp_last_ps[c] < smp_next_ps[c] - t) ? t - smp_last_ps[c] : smp_next_ps[c] - t;
    return edge_distance(t, smp_next_ps[c], longint'(smp_period_ps));
  endfunction

  function automatic bit clear_of_edges(input longint t);
    if (edge_distance(t, core_first_ps, longint'(core_period_ps)) < EDGE_CLEAR_PS)
      return 1'b0;
    for (int c = 0; c < 4; c++)
      if (smp_edge_distance(c, t) < EDGE_CLEAR_PS)
        return 1'b0;
    return 1'b1;
  endfunction

  // case loading
  task automatic load_case();
    for (int i = 0; i < PHASE_WORDS * MAX_PHASES; i++)
      phase_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < MAX_COMMANDS; i++)
      command_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      chain0_mem[i] = {2'b10, 64'd0};
      chain1_mem[i] = {2'b10, 64'd0};
      chain2_mem[i] = {2'b10, 64'd0};
      chain3_mem[i] = {2'b10, 64'd0};
    end
    for (int i = 0; i < MAX_BEATS; i++)
      expect_mem[i] = {2'b10, 64'd0};

    $readmemh({case_dir, "/phases.hex"}, phase_mem);
    $readmemh({case_dir, "/commands.hex"}, command_mem);
    $readmemh({case_dir, "/chain0.hex"}, chain0_mem);
    $readmemh({case_dir, "/chain1.hex"}, chain1_mem);
    $readmemh({case_dir, "/chain2.hex"}, chain2_mem);
    $readmemh({case_dir, "/chain3.hex"}, chain3_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);

    phase_count = 0;
    total_commands = 0;
    total_samples = 0;
    total_beats = 0;
    while (phase_count < MAX_PHASES && !phase_mem[PHASE_WORDS * phase_count][32]) begin
      for (int w = 1; w < PHASE_WORDS; w++)
        if (phase_mem[PHASE_WORDS * phase_count + w][32])
          fail($sformatf("phase record %0d is short", phase_count));
      total_commands += int'(phase_mem[PHASE_WORDS * phase_count][31:0]);
      total_samples += int'(phase_mem[PHASE_WORDS * phase_count + 1][31:0]);
      total_beats += int'(phase_mem[PHASE_WORDS * phase_count + 2][31:0]);
      phase_count++;
    end

    if (phase_count == 0)
      fail($sformatf("no phases in %s/phases.hex", case_dir));
    if (total_commands > MAX_COMMANDS || total_samples > MAX_SAMPLES || total_beats > MAX_BEATS)
      fail("case is larger than the bench memories");
    check_length("commands.hex", total_commands, command_mem[total_commands - 1][32], command_mem[total_commands][32]);
    check_length("chain0.hex", total_samples, chain0_mem[total_samples - 1][65], chain0_mem[total_samples][65]);
    check_length("chain1.hex", total_samples, chain1_mem[total_samples - 1][65], chain1_mem[total_samples][65]);
    check_length("chain2.hex", total_samples, chain2_mem[total_samples - 1][65], chain2_mem[total_samples][65]);
    check_length("chain3.hex", total_samples, chain3_mem[total_samples - 1][65], chain3_mem[total_samples][65]);
    check_length("expect.hex", total_beats, expect_mem[total_beats - 1][65], expect_mem[total_beats][65]);
    $display("case %s: %0d phases, %0d command words, %0d sample words a chain, %0d report beats",
             case_dir, phase_count, total_commands, total_samples, total_beats);
  endtask

  task automatic check_length(input string file, input int count, input logic last_missing, input logic next_missing);
    if (count > 0 && last_missing)
      fail($sformatf("%s holds fewer than %0d entries", file, count));
    if (!next_missing)
      fail($sformatf("%s holds more than %0d entries", file, count));
  endtask

  function automatic logic [64:0] sample_word(input int chain, input int index);
    case (chain)
      0: return chain0_mem[index][64:0];
      1: return chain1_mem[index][64:0];
      2: return chain2_mem[index][64:0];
      default: return chain3_mem[index][64:0];
    endcase
  endfunction

  // sample players
  int chain_limit [0:3];
  int trigger_chain;
  int trigger_index;
  bit trigger_armed;
  bit trigger_hit;

  for (genvar c = 0; c < 4; c++) begin : player
    int index = 0;
    logic trn = 1'b0;
    logic [63:0] data = 64'd0;
    wire held = !(smp_rst_n[c] && core_rst_n);

    assign smp_trn[c] = trn;
    assign smp_data[c] = data;

    // the release puts the next word on the port at once, so that the
    // first edge after the release samples it
    always @(posedge smp_clk[c] or negedge held) begin
      logic [64:0] word;
      if (held || index >= chain_limit[c]) begin
        trn <= 1'b0;
        data <= 64'd0;
      end else if (trigger_armed && !trigger_hit && trigger_chain == c && trigger_index == index) begin
        trigger_hit = 1'b1;
        trn <= 1'b0;
        data <= 64'd0;
      end else begin
        word = sample_word(c, index);
        trn <= word[64];
        data <= word[63:0];
        index <= index + 1;
      end
    end
  end

  function automatic int chain_index(input int chain);
    case (chain)
      0: return player[0].index;
      1: return player[1].index;
      2: return player[2].index;
      default: return player[3].index;
    endcase
  endfunction

  // core reset tracking
  int since_release;
  bit core_reset_seen;
  bit reset_acted;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    reset_acted = 1'b1;
    #(1 * PS);
    if (cmd_ready !== 1'b0 || rpt_valid !== 1'b0)
      fail($sformatf("cmd_ready %b rpt_valid %b just after core_rst_n fell", cmd_ready, rpt_valid));
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cmd_ready !== 1'b0 || rpt_valid !== 1'b0) begin
      if (!core_rst_n)
        fail($sformatf("cmd_ready %b rpt_valid %b at an edge with core_rst_n low", cmd_ready, rpt_valid));
      else if (since_release < RELEASE_CYCLES)
        fail($sformatf("cmd_ready %b rpt_valid %b at edge %0d after core_rst_n rose", cmd_ready, rpt_valid,
                       since_release + 1));
    end
    if (reset_acted && core_rst_n && since_release >= RELEASE_CYCLES)
      if ((^{cmd_ready, rpt_valid}) === 1'bx || (rpt_valid && (^{rpt_last, rpt_data}) === 1'bx))
        fail($sformatf("unknown control output: cmd_ready %b rpt_valid %b rpt_last %b", cmd_ready, rpt_valid, rpt_last));
    if (!core_rst_n)
      since_release <= 0;
    else if (since_release < 1000)
      since_release <= since_release + 1;
  end

  // command driver
  int command_index;
  int command_limit;
  int command_gap;
  bit command_access;

  always @(posedge core_clk) begin
    int index;
    index = command_index;
    if (cmd_valid && cmd_ready) begin
      if (index >= command_limit)
        fail($sformatf("command word %0d taken beyond the phase", index));
      index++;
      command_gap = random_below(gaps + 1);
    end else if (command_gap > 0) begin
      command_gap--;
    end
    command_index <= index;

    if (index < command_limit && (command_gap == 0 || command_access)) begin
      if (gaps > 0 && cmd_valid && !cmd_ready && core_rst_n && since_release > 8 && random_below(8) == 0)
        cmd_valid <= 1'b0;
      else
        cmd_valid <= 1'b1;
      cmd_data <= command_mem[index][31:0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= 32'd0;
    end
  end

  // report monitor
  int beat_index;
  int beat_limit;
  int position;
  bit report_open;
  bit report_access;
  bit prev_pending;
  logic [64:0] prev_beat;
  logic [1:0] lanes;
  bit header_offered;
  longint header_cycle;
  bit ready_held;
  int frames_done;
  logic [15:0] header_frame;
  longint first_frame_cycles;
  bit first_frame_held;
  int stall_left;
  bit stall_level;

  always @(posedge core_clk) begin
    logic [64:0] beat;
    logic [64:0] expected;
    logic [64:0] mask;
    beat = {rpt_last, rpt_data};

    if (core_reset_seen) begin
      position = 0;
      report_open = 1'b0;
      header_offered = 1'b0;
      prev_pending = 1'b0;
    end else if (prev_pending && (!rpt_valid || beat !== prev_beat)) begin
      fail($sformatf("beat changed while held: rpt_valid %b, %h after %h", rpt_valid, beat, prev_beat));
    end
    core_reset_seen = 1'b0;

    if (rpt_valid && position == 0 && !header_offered) begin
      header_offered = 1'b1;
      header_cycle = cycle;
      ready_held = 1'b1;
    end
    if (header_offered && !rpt_ready)
      ready_held = 1'b0;

    if (rpt_valid && rpt_ready && core_rst_n) begin
      mask = '1;
      if (position == 0) begin
        mask[9:8] = 2'b00;
        if (rpt_data[7:0] !== 8'hD5)
          fail($sformatf("header TAG %h", rpt_data[7:0]));
        if (rpt_data[11:10] !== 2'b00)
          fail($sformatf("header reserved bits %b", rpt_data[11:10]));
        if (rpt_data[9:8] == 2'd0 || (lanes != 2'd0 && rpt_data[9:8] != lanes))
          fail($sformatf("header LANES %0d", rpt_data[9:8]));
        lanes = rpt_data[9:8];
        header_frame = rpt_data[63:48];
        report_open = 1'b1;
      end
      if (rpt_last !== (position == REPORT_LAST))
        fail($sformatf("rpt_last %b on beat %0d after the header", rpt_last, position));

      if (beat_index >= beat_limit) begin
        fail($sformatf("unexpected beat %h, report beat %0d", beat, position));
      end else begin
        expected = expect_mem[beat_index][64:0];
        if ((beat & mask) !== (expected & mask))
          fail($sformatf("beat %0d (report beat %0d): got %h expected %h", beat_index, position, beat, expected));
      end
      beat_index++;

      if (rpt_last) begin
        frames_done++;
        if (ready_held)
          $display("report %0d: frame %0d, %0d cycles from header offered to last beat taken", frames_done,
                   header_frame, cycle - header_cycle + 1);
        else
          $display("report %0d: frame %0d, %0d cycles from header offered to last beat taken, with back-pressure",
                   frames_done, header_frame, cycle - header_cycle + 1);
        if (frames_done == 1) begin
          first_frame_cycles = cycle - header_cycle + 1;
          first_frame_held = ready_held;
        end
        position = 0;
        report_open = 1'b0;
        header_offered = 1'b0;
      end else begin
        position++;
      end
    end

    prev_pending = rpt_valid && !rpt_ready && core_rst_n;
    prev_beat = beat;

    if (report_access || !core_rst_n)
      rpt_ready <= 1'b1;
    else if (beat_index < beat_limit) begin
      if (stall_left == 0) begin
        stall_level = (backpressure == 0) || (random_below(100) >= backpressure);
        stall_left = 1 + random_below(stall);
      end
      stall_left--;
      rpt_ready <= stall_level;
    end else
      rpt_ready <= !report_open;
  end

  // resets
  task automatic apply_resets(input logic [4:0] mask, input int length_ps, input logic [31:0] offset, input longint period,
                             input bit access);
    longint edge_time;
    longint assert_time;
    longint release_time;
    longint start;
    longint candidate;
    bit found;

    edge_time = now_ps();
    start = (offset == RANDOM_OFFSET) ? longint'(random_below(int'(period))) : longint'({32'd0, offset}) % period;
    found = 1'b0;
    assert_time = edge_time + start;
    for (int k = 0; k * NUDGE_PS < period && !found; k++) begin
      candidate = (start + k * NUDGE_PS) % period;
      if (candidate >= EDGE_CLEAR_PS && candidate <= period - EDGE_CLEAR_PS && clear_of_edges(edge_time + candidate)) begin
        assert_time = edge_time + candidate;
        found = 1'b1;
      end
    end
    if (!found)
      fail("no assertion time clear of the clock edges");
    if (length_ps == 0)
      length_ps = MIN_RESET_PS;
    if (length_ps < MIN_RESET_PS)
      fail($sformatf("reset length %0d ps is below the minimum", length_ps));
    if (length_ps < 3 * smp_period_ps)
      fail($sformatf("reset length %0d ps is shorter than three sample clock periods", length_ps));
    release_time = assert_time + longint'(length_ps);
    while (!clear_of_edges(release_time))
      release_time += NUDGE_PS;

    #((assert_time - now_ps()) * PS);
    if (mask[4])
      core_rst_n = 1'b0;
    for (int c = 0; c < 4; c++)
      if (mask[c])
        smp_rst_n[c] = 1'b0;
    if (access) begin
      command_access = 1'b1;
      report_access = 1'b1;
    end
    $display("reset %b asserted at %0d ps for %0d ps", mask, assert_time, release_time - assert_time);

    #((release_time - assert_time) * PS);
    if (mask[4])
      core_rst_n = 1'b1;
    for (int c = 0; c < 4; c++)
      if (mask[c])
        smp_rst_n[c] = 1'b1;
    if (access) begin
      repeat (ACCESS_CYCLES) @(posedge core_clk);
      command_access = 1'b0;
      report_access = 1'b0;
    end
  endtask

  // phase sequencer
  task automatic run_phase(input int p, input int command_base, input int sample_base, input int beat_base);
    int commands;
    int samples;
    int beats;
    int quiet;
    logic [4:0] reset_mask;
    logic [31:0] trigger;
    int length_ps;
    logic [31:0] offset;
    int period_ps;
    longint budget;
    longint phase_start;

    commands = int'(phase_mem[PHASE_WORDS * p][31:0]);
    samples = int'(phase_mem[PHASE_WORDS * p + 1][31:0]);
    beats = int'(phase_mem[PHASE_WORDS * p + 2][31:0]);
    quiet = int'(phase_mem[PHASE_WORDS * p + 3][31:0]);
    reset_mask = phase_mem[PHASE_WORDS * p + 4][4:0];
    trigger = phase_mem[PHASE_WORDS * p + 5][31:0];
    length_ps = int'(phase_mem[PHASE_WORDS * p + 6][31:0]);
    offset = phase_mem[PHASE_WORDS * p + 7][31:0];
    period_ps = int'(phase_mem[PHASE_WORDS * p + 8][31:0]);
    if (period_ps == 0)
      period_ps = SMP_PERIOD_PS;
    budget = 30000 + 4 * longint'(samples) * period_ps / SMP_PERIOD_PS + 8 * longint'(beats)
             + longint'(commands) * (4 * gaps + 40);

    if (period_ps != smp_period_ps)
      $display("phase %0d: smpN_clk %0d ps", p, period_ps);
    smp_period_ps = period_ps;
    @(posedge core_clk);
    phase_start = cycle;
    beat_limit = beat_base + beats;

    command_limit = command_base + commands;
    if (reset_mask != 5'd0 && trigger == AT_PHASE_START)
      apply_resets(reset_mask, length_ps, offset, longint'(core_period_ps), 1'b1);

    while (command_index < command_limit && cycle - phase_start < budget)
      @(posedge core_clk);

    if (reset_mask != 5'd0 && trigger != AT_PHASE_START) begin
      if (trigger[27:0] == 28'd0 || int'(trigger[27:0]) >= samples)
        fail($sformatf("trigger word %0d outside the phase", trigger[27:0]));
      trigger_chain = int'(trigger[29:28]);
      trigger_index = sample_base + int'(trigger[27:0]);
      trigger_hit = 1'b0;
      trigger_armed = 1'b1;
    end
    for (int c = 0; c < 4; c++)
      chain_limit[c] = sample_base + samples;

    if (trigger_armed) begin
      wait (trigger_hit || cycle - phase_start >= budget);
      trigger_armed = 1'b0;
      if (trigger_hit)
        apply_resets(reset_mask, length_ps, offset, longint'(smp_period_ps), 1'b0);
    end

    while (cycle - phase_start < budget &&
           (command_index < command_limit || beat_index < beat_limit ||
            chain_index(0) < chain_limit[0] || chain_index(1) < chain_limit[1] ||
            chain_index(2) < chain_limit[2] || chain_index(3) < chain_limit[3]))
      @(posedge core_clk);

    if (cycle - phase_start >= budget) begin
      fail($sformatf("phase not complete after %0d cycles: command word %0d of %0d, beat %0d of %0d, sample words %0d %0d %0d %0d of %0d",
                     budget, command_index - command_base, commands, beat_index - beat_base, beats,
                     chain_index(0) - sample_base, chain_index(1) - sample_base,
                     chain_index(2) - sample_base, chain_index(3) - sample_base, samples));
      finish_run();
    end

    repeat (quiet) @(posedge core_clk);
  endtask

  task automatic finish_run();
    if (figures) begin
      if (frames_done == 0)
        fail("no complete report to measure");
      else if (!first_frame_held)
        fail("rpt_ready was not held high during the measured report");
      $display("FIGURE frame_cycles %0d", first_frame_cycles);
      $display("FIGURE doppler_lanes %0d", lanes);
    end
    $display("%s: %0d reports, %0d beats, %0d core cycles, %0d errors", test_name, frames_done, beat_index, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    wait (configured);
    #(5_000_000 * 1ns);
    fail("watchdog: run exceeded 5 ms");
    finish_run();
  end

  initial begin
    int command_base;
    int sample_base;
    int beat_base;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "run";
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "";
      fail("no +case given");
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("backpressure=%d", backpressure))
      backpressure = 0;
    if (!$value$plusargs("stall=%d", stall))
      stall = 1;
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 0;
    figures = $test$plusargs("figures");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;

    random_state = 32'h9E37_79B9 ^ seed;
    void'(random_word());
    core_period_ps = int'(period_ns * 1000.0);
    core_first_ps = 1000 + longint'(random_below(core_period_ps));
    for (int c = 0; c < 4; c++) begin
      smp_first_ps[c] = 1000 + longint'(random_below(SMP_PERIOD_PS));
      smp_next_ps[c] = smp_first_ps[c];
      smp_last_ps[c] = smp_first_ps[c] - SMP_PERIOD_PS;
    end
    $display("%s: core_clk %0d ps, seed %0d, back-pressure %0d%% in runs of up to %0d cycles, command gaps up to %0d",
             test_name, core_period_ps, seed, backpressure, stall, gaps);

    // quiet inputs and reset asserted in the first picosecond. The resets
    // start high so that every asynchronous reset sees a falling edge: low
    // from time zero they gave none, and under random power-up values the
    // synchronizers then held theirs until the first clock edge, where the
    // read-latency assertion of the history read path fired (gate-level
    // simulation, seed 3)
    core_rst_n = 1'b1;
    smp_rst_n = 4'hF;
    #(1 * PS);
    core_rst_n = 1'b0;
    smp_rst_n = 4'h0;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    rpt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 24'd0;
    cycle = 0;
    errors = 0;
    current_phase = -1;
    command_index = 0;
    command_limit = 0;
    command_gap = 0;
    command_access = 1'b0;
    beat_index = 0;
    stall_left = 0;
    stall_level = 1'b1;
    beat_limit = 0;
    position = 0;
    report_open = 1'b0;
    report_access = 1'b0;
    prev_pending = 1'b0;
    lanes = 2'd0;
    header_offered = 1'b0;
    frames_done = 0;
    since_release = 0;
    core_reset_seen = 1'b1;
    reset_acted = 1'b1;
    trigger_armed = 1'b0;
    trigger_hit = 1'b0;
    for (int c = 0; c < 4; c++)
      chain_limit[c] = 0;

    load_case();
    configured = 1'b1;

    // initial reset, released clear of every clock edge
    #(20 * 1ns);
    while (!clear_of_edges(now_ps()))
      #(NUDGE_PS * PS);
    core_rst_n = 1'b1;
    smp_rst_n = 4'hF;
    repeat (8) @(posedge core_clk);

    command_base = 0;
    sample_base = 0;
    beat_base = 0;
    for (int p = 0; p < phase_count; p++) begin
      current_phase = p;
      run_phase(p, command_base, sample_base, beat_base);
      command_base += int'(phase_mem[PHASE_WORDS * p][31:0]);
      sample_base += int'(phase_mem[PHASE_WORDS * p + 1][31:0]);
      beat_base += int'(phase_mem[PHASE_WORDS * p + 2][31:0]);
    end
    finish_run();
  end

endmodule
