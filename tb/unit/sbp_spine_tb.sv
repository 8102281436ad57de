`timescale 1ns / 1ps

module sbp_spine_tb #(
  parameter int LANES = 2,
  parameter int RESPONSE_DELAY = 5
);

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready = 1'b0;
  logic [3:0]   scan_out;
  logic [3:0]   hist_req_valid;
  logic [43:0]  hist_req_addr;
  logic [3:0]   hist_rsp_valid;
  logic [255:0] hist_rsp_data;
  logic [3:0]   cfg_acquire;
  logic [3:0]   cfg_release;
  logic [3:0]   cfg_clear;
  logic [31:0]  cfg_offset;
  logic [11:0]  cfg_clutter_k;
  logic [3:0]   sts_full;
  logic [7:0]   sts_drops;

  always #0.5 clk = ~clk;

  sbp_spine #(
    .DOPPLER_LANES (LANES)
  ) dut (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .hist_req_valid (hist_req_valid),
    .hist_req_addr  (hist_req_addr),
    .hist_rsp_valid (hist_rsp_valid),
    .hist_rsp_data  (hist_rsp_data),
    .cfg_acquire    (cfg_acquire),
    .cfg_release    (cfg_release),
    .cfg_clear      (cfg_clear),
    .cfg_offset     (cfg_offset),
    .cfg_clutter_k  (cfg_clutter_k),
    .sts_full       (sts_full),
    .sts_drops      (sts_drops)
  );

  int failures = 0;

  task automatic fail(input string message);
    $display("UNIT FAIL %s", message);
    failures++;
  endtask

  // history contents
  function automatic logic [63:0] history_word(input int partition, input logic [10:0] address);
    logic [63:0] word;
    word = {partition[1:0], address, partition[1:0], address, 5'd0, address, partition[1:0], address, 9'd0};
    word = word ^ (word << 13) ^ 64'h9E37_79B9_7F4A_7C15;
    word = word ^ (word >> 7) ^ {address, 53'd0};
    word = word ^ (word << 17);
    return word;
  endfunction

  // partition stubs, response register at edge 5
  int acquire_cycles = 200;
  logic [3:0] drop_enable = 4'd0;
  int drops_sent = 0;

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic        valid_pipe [8];
    logic [10:0] address_pipe [8];
    int          acquired;

    always_ff @(posedge clk) begin
      valid_pipe[1] <= hist_req_valid[partition];
      address_pipe[1] <= hist_req_addr[11*partition +: 11];
      for (int stage = 2; stage < 8; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage - 1];
        address_pipe[stage] <= address_pipe[stage - 1];
      end
    end

    assign hist_rsp_valid[partition] = valid_pipe[RESPONSE_DELAY];
    assign hist_rsp_data[64*partition +: 64] = valid_pipe[RESPONSE_DELAY] ? history_word(partition, address_pipe[RESPONSE_DELAY]) : 64'hDEAD_BEEF_DEAD_BEEF;

    always_ff @(posedge clk) begin
      if (cfg_release[partition]) begin
        acquired <= 0;
        sts_full[partition] <= 1'b0;
      end else if (cfg_acquire[partition]) begin
        acquired <= acquired + 1;
        sts_full[partition] <= acquired >= acquire_cycles;
      end
      if (drop_enable[partition] && cfg_acquire[partition] && (acquired < acquire_cycles - 20) && ($urandom_range(15) == 0)) begin
        sts_drops[2*partition +: 2] <= 2'($urandom_range(3, 1));
      end else begin
        sts_drops[2*partition +: 2] <= 2'd0;
      end
    end
  end

  always @(negedge clk) begin
    drops_sent += int'(sts_drops[1:0]) + int'(sts_drops[3:2]) + int'(sts_drops[5:4]) + int'(sts_drops[7:6]);
  end

  // Doppler reference
  function automatic longint isqrt(input longint value);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = longint'(1) << 44;
    while (bit_value > value) begin
      bit_value >>= 2;
    end
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  function automatic void rotate(input int quarter_turns, inout longint re, inout longint im);
    longint held;
    for (int i = 0; i < quarter_turns % 4; i++) begin
      held = re;
      re = im;
      im = -held;
    end
  endfunction

  function automatic void magnitudes(input longint xr [16], input longint xi [16], input int shift, output logic [15:0] bin_magnitude [16]);
    longint cosine [10];
    longint sine [10];
    longint zr [4][4];
    longint zi [4][4];
    cosine = '{16384, 15137, 11585, 6270, 0, 0, -11585, 0, 0, -15137};
    sine = '{0, 6270, 11585, 15137, 16384, 0, 11585, 0, 0, -6270};
    for (int k1 = 0; k1 < 4; k1++) begin
      for (int n2 = 0; n2 < 4; n2++) begin
        longint yr;
        longint yi;
        yr = 0;
        yi = 0;
        for (int n1 = 0; n1 < 4; n1++) begin
          longint tr;
          longint ti;
          tr = xr[4*n1 + n2];
          ti = xi[4*n1 + n2];
          rotate(n1 * k1, tr, ti);
          yr += tr;
          yi += ti;
        end
        zr[k1][n2] = (yr * cosine[n2*k1] + yi * sine[n2*k1] + 8192) >>> 14;
        zi[k1][n2] = (yi * cosine[n2*k1] - yr * sine[n2*k1] + 8192) >>> 14;
      end
    end
    for (int k1 = 0; k1 < 4; k1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        longint sum_r;
        longint sum_i;
        longint magnitude;
        sum_r = 0;
        sum_i = 0;
        for (int n2 = 0; n2 < 4; n2++) begin
          longint tr;
          longint ti;
          tr = zr[k1][n2];
          ti = zi[k1][n2];
          rotate(n2 * k2, tr, ti);
          sum_r += tr;
          sum_i += ti;
        end
        magnitude = isqrt(sum_r * sum_r + sum_i * sum_i) >> shift;
        bin_magnitude[k1 + 4*k2] = (magnitude > 65535) ? 16'hFFFF : 16'(magnitude);
      end
    end
  endfunction

  // expected data beat of the report
  logic [3:0] frame_chains;
  int         frame_shift;

  function automatic logic [63:0] column_beat(input int beat);
    int column;
    int pair;
    int beam;
    int partition;
    longint xr [16];
    longint xi [16];
    logic [15:0] bin_magnitude [16];
    int quarter;
    column = beat / 4;
    quarter = beat % 4;
    pair = column / 32;
    beam = (column / 2) % 16;
    partition = beam % 4;
    for (int slot = 0; slot < 16; slot++) begin
      logic [63:0] word;
      logic [31:0] tap;
      word = frame_chains[partition] ? history_word(partition, {4'(slot), 2'(beam / 4), 5'(pair)}) : 64'd0;
      tap = (column % 2 == 1) ? word[63:32] : word[31:0];
      xr[slot] = longint'($signed(tap[15:0]));
      xi[slot] = longint'($signed(tap[31:16]));
    end
    magnitudes(xr, xi, frame_shift, bin_magnitude);
    return {bin_magnitude[4*quarter + 3], bin_magnitude[4*quarter + 2], bin_magnitude[4*quarter + 1], bin_magnitude[4*quarter]};
  endfunction

  // read order
  // every group of L columns reads slot s of its words in the s-th cycle of
  // the group, and groups start on 16-cycle boundaries
  int   first_request_cycle = -1;
  int   next_group = 0;
  int   group_start = -1;
  int   group_column = 0;
  int   first_group_start = 0;
  int   pending_start = -1;
  int   pending_column = 0;
  int   cycle = 0;

  function automatic logic [3:0] expected_valid(input int column_base);
    logic [3:0] valid;
    valid = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      int column;
      column = column_base + lane;
      if (column < 1024) begin
        valid[(column / 2) % 4] = frame_chains[(column / 2) % 4];
      end
    end
    return valid;
  endfunction

  function automatic logic [10:0] expected_address(input int column_base, input int partition, input int slot);
    for (int lane = 0; lane < LANES; lane++) begin
      int column;
      column = column_base + lane;
      if (column < 1024 && (column / 2) % 4 == partition) begin
        return {4'(slot), 2'(((column / 2) % 16) / 4), 5'(column / 32)};
      end
    end
    return 11'd0;
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    logic [3:0] valid;
    if (dut.readout_enter) begin
      group_start = -1;
      pending_start = -1;
      next_group = 0;
      first_request_cycle = -1;
    end
    if (pending_start >= 0 && cycle >= pending_start) begin
      group_start = pending_start;
      group_column = pending_column;
      pending_start = -1;
    end
    if (dut.u_scheduler.group_issue) begin
      pending_start = cycle + 2;
      pending_column = next_group * LANES;
      if (next_group == 0) begin
        first_group_start = pending_start;
      end else if ((pending_start - first_group_start) % 16 != 0) begin
        fail($sformatf("group %0d off the 16-cycle boundary", next_group));
      end
      next_group++;
    end
    valid = 4'd0;
    if (group_start >= 0 && cycle >= group_start && cycle < group_start + 16) begin
      valid = expected_valid(group_column);
    end
    if (hist_req_valid != 4'd0 && !dut.readout) begin
      fail($sformatf("history request outside readout at cycle %0d", cycle));
    end
    if (hist_req_valid != valid) begin
      fail($sformatf("group %0d cycle %0d requests %b, expected %b", next_group - 1, cycle - group_start, hist_req_valid, valid));
    end
    if (hist_req_valid != 4'd0 && first_request_cycle < 0) begin
      first_request_cycle = cycle;
    end
    for (int partition = 0; partition < 4; partition++) begin
      if (valid[partition] && hist_req_addr[11*partition +: 11] != expected_address(group_column, partition, cycle - group_start)) begin
        fail($sformatf("group %0d slot %0d partition %0d address %h", next_group - 1, cycle - group_start, partition, hist_req_addr[11*partition +: 11]));
      end
    end
  end

  // report monitor
  int         beats = 0;
  int         frames_seen = 0;
  int         header_cycle = -1;
  int         frame_cycles = 0;
  logic [63:0] expected_header;
  int         ready_percent = 100;

  // rpt_ready changes at the falling edge, so a beat offered there with
  // rpt_ready high is taken at the next rising edge
  logic [64:0] held_beat;
  logic        beat_waiting = 1'b0;

  always @(negedge clk) begin
    if (beat_waiting && (!rpt_valid || {rpt_last, rpt_data} != held_beat)) begin
      fail("report beat changed before it was taken");
    end
    rpt_ready = ($urandom_range(99) < ready_percent);
    beat_waiting = rpt_valid && !rpt_ready;
    held_beat = {rpt_last, rpt_data};
    if (dut.readout_start) begin
      header_cycle = -1;
    end
    if (core_rst_n && rpt_valid && beats == 0 && header_cycle < 0) begin
      header_cycle = cycle;
    end
    if (core_rst_n && rpt_valid && rpt_ready) begin
      if (beats == 0) begin
        if (rpt_data != {expected_header[63:32], 16'(drops_at_header - drops_before), expected_header[15:0]}) begin
          fail($sformatf("header %h, expected %h with %0d drops", rpt_data, expected_header, drops_at_header - drops_before));
        end
      end else if (rpt_data != column_beat(beats - 1)) begin
        fail($sformatf("beat %0d is %h, expected %h", beats - 1, rpt_data, column_beat(beats - 1)));
      end
      if (rpt_last != (beats == 4096)) begin
        fail($sformatf("rpt_last %b on beat %0d", rpt_last, beats));
      end
      if (beats == 4096) begin
        frame_cycles = cycle - header_cycle;
        frames_seen++;
        beats = 0;
      end else begin
        beats++;
      end
    end
    if (first_request_cycle >= 0 && header_cycle >= 0 && first_request_cycle < header_cycle) begin
      fail("history read before the header is offered");
    end
  end

  // command packets
  function automatic logic [31:0] check_of(input logic [31:0] words [$]);
    logic [31:0] check;
    check = '1;
    foreach (words[i]) begin
      check = {check[30:0], check[31]} ^ words[i];
    end
    return check;
  endfunction

  // command inputs change at the falling edge, where the handshake of the
  // next rising edge is already known
  task automatic send_word(input logic [31:0] word);
    logic taken;
    taken = 1'b0;
    while (!taken) begin
      cmd_valid = 1'b1;
      cmd_data = word;
      taken = cmd_ready;
      @(negedge clk);
    end
    cmd_valid = 1'b0;
  endtask

  task automatic send(input logic [31:0] words [$]);
    words.push_back(check_of(words));
    foreach (words[i]) begin
      send_word(words[i]);
    end
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    send('{{8'hA7, 4'h1, 5'd1, 7'd0, 8'(address)}, value});
  endtask

  task automatic command(input int opcode);
    send('{{8'hA7, 4'(opcode), 5'd0, 15'd0}});
  endtask

  // frame bookkeeping
  int frame_number = 0;
  int drops_at_header = 0;
  int drops_before = 0;
  int errors_pending = 0;

  task automatic expect_frame(input logic [3:0] chains, input int shift);
    frame_chains = chains;
    frame_shift = shift;
    expected_header = {16'(frame_number), 16'(errors_pending), 16'(drops_sent - drops_at_header), chains, 2'b00, 2'(LANES), 8'hD5};
  endtask

  task automatic wait_report(input string name);
    int frames_before;
    int timeout;
    frames_before = frames_seen;
    timeout = 0;
    while (frames_seen == frames_before && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (frames_seen == frames_before) begin
      fail($sformatf("%s: no report", name));
    end
  endtask

  // drops counted up to each header
  always @(negedge clk) begin
    if (dut.readout_start) begin
      drops_before = drops_at_header;
      drops_at_header = drops_sent;
    end
  end

  task automatic run_frame(input string name, input logic [3:0] chains, input int shift, input int ready);
    ready_percent = ready;
    expect_frame(chains, shift);
    command(2);
    wait_report(name);
    frame_number++;
    errors_pending = 0;
    if (next_group != (1024 + LANES - 1) / LANES) begin
      fail($sformatf("%s: %0d groups issued", name, next_group));
    end
    repeat (20) @(negedge clk);
    if (dut.readout) begin
      fail($sformatf("%s: still in readout", name));
    end
  endtask

  initial begin
    int limit;

    // reset
    repeat (4) @(negedge clk);
    if (cmd_ready || rpt_valid) begin
      fail("cmd_ready or rpt_valid high in reset");
    end
    core_rst_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if (cmd_ready || rpt_valid) begin
        fail($sformatf("cmd_ready or rpt_valid high %0d cycles after reset", i));
      end
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (scan_out != 4'd0 || cfg_offset != 32'd0 || cfg_clutter_k != {4{3'd3}}) begin
      fail("reset values at the partition ports");
    end

    // first frame, rpt_ready held high
    run_frame("frame 0", 4'hF, 5, 100);
    limit = 16640 / LANES;
    $display("frame cycles %0d, limit %0d", frame_cycles, limit);
    if (frame_cycles > limit) begin
      fail($sformatf("frame took %0d cycles, limit %0d", frame_cycles, limit));
    end

    // staged registers, chain mask and back-pressure
    write_register(1, 32'hA);
    write_register(2, 32'd100);
    write_register(3, 32'd6);
    write_register(4, 32'd3);
    send_word(32'h1234_5678);
    send_word(32'hA7FF_0000);
    errors_pending = 2;
    drop_enable = 4'hF;
    run_frame("masked chains", 4'hA, 3, 60);
    drop_enable = 4'h0;
    if (cfg_offset != {4{8'd100}} || cfg_clutter_k != {4{3'd6}}) begin
      fail("cfg_offset or cfg_clutter_k not taken at the frame start");
    end

    // long stalls
    write_register(1, 32'h5);
    write_register(4, 32'd0);
    run_frame("stalls", 4'h5, 0, 15);

    // no chain
    write_register(1, 32'h0);
    write_register(4, 32'd7);
    run_frame("no chain", 4'h0, 7, 80);

    // stop in acquisition
    write_register(1, 32'hF);
    write_register(4, 32'd5);
    acquire_cycles = 100000;
    command(2);
    repeat (50) @(negedge clk);
    if (cfg_acquire != 4'hF) begin
      fail("cfg_acquire not high in acquisition");
    end
    fork
      command(3);
      begin
        while (cfg_release == 4'd0) begin
          @(negedge clk);
        end
      end
    join
    @(negedge clk);
    if (cfg_acquire != 4'd0 || dut.readout) begin
      fail("stop in acquisition");
    end
    frame_number++;
    acquire_cycles = 200;

    // clear waits for the frame start
    command(4);
    repeat (10) @(negedge clk);
    fork
      run_frame("clear", 4'hF, 5, 90);
      begin
        while (cfg_release == 4'd0) begin
          @(negedge clk);
          if (cfg_clear != 4'd0 && cfg_release == 4'd0) begin
            fail("cfg_clear before the frame start");
          end
        end
        if (cfg_clear != 4'hF) begin
          fail("cfg_clear missing at the frame start");
        end
      end
    join

    // continuous mode, then stop in readout
    write_register(0, 32'h1);
    run_frame("continuous 1", 4'hF, 5, 100);
    expect_frame(4'hF, 5);
    wait_report("continuous 2");
    frame_number++;
    fork
      begin
        expect_frame(4'hF, 5);
        wait_report("continuous 3");
        frame_number++;
      end
      begin
        repeat (100) @(negedge clk);
        while (!dut.readout) begin
          @(negedge clk);
        end
        repeat (100) @(negedge clk);
        command(3);
      end
    join
    repeat (400) @(negedge clk);
    if (dut.readout || cfg_acquire != 4'd0) begin
      fail("frame after a stop in readout");
    end
    write_register(0, 32'h0);
    write_register(1, 32'h3);
    run_frame("after stop", 4'h3, 5, 95);

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #3_000_000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
