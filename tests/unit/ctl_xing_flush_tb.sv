`timescale 1ns/1ps
// Flush handshake testbench: resets of either side, of any width, and a stopped far clock.
module ctl_xing_flush_tb;

  // CLOCKS
  realtime a_half = 0.692;
  realtime b_half = 0.4444;
  logic a_run = 1'b1;
  logic b_run = 1'b1;
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;

  always begin
    #(a_half);
    if (a_run) clk_a = !clk_a;
  end

  always begin
    #(b_half);
    if (b_run) clk_b = !clk_b;
  end

  // RESETS
  // Each side gets either a synchronous reset of a chosen width or a pin reset through reset_sync.
  logic rst_a_direct = 1'b1;
  logic rst_b_direct = 1'b1;
  logic arst_a_n = 1'b1;
  logic arst_b_n = 1'b1;
  logic rst_a_pin;
  logic rst_b_pin;
  logic rst_a;
  logic rst_b;
  logic hold_a;
  logic hold_b;

  reset_sync u_a_reset (.clk(clk_a), .arst_n(arst_a_n), .test_mode(1'b0), .rst(rst_a_pin));
  reset_sync u_b_reset (.clk(clk_b), .arst_n(arst_b_n), .test_mode(1'b0), .rst(rst_b_pin));

  assign rst_a = rst_a_direct || rst_a_pin;
  assign rst_b = rst_b_direct || rst_b_pin;

  xing_flush dut (
    .clk_a, .rst_a, .hold_a,
    .clk_b, .rst_b, .hold_b
  );

  int errors = 0;
  int a_flushes = 0;
  int b_flushes = 0;

  // SAFETY
  // A side that leaves its own flush must find that the far side acknowledged its current
  // request after that request rose. A stale acknowledgement from an earlier request does not
  // count. When the request falls in the cycle the side resumes, the far side must still be held.
  logic a_own_flush = 1'b0;
  logic b_own_flush = 1'b0;
  logic a_hold_last = 1'b1;
  logic b_hold_last = 1'b1;
  logic a_req_fell;
  logic b_req_fell;
  logic a_req_last = 1'b0;
  logic b_req_last = 1'b0;
  logic a_ack_last = 1'b0;
  logic b_ack_last = 1'b0;
  realtime a_req_rise = 0;
  realtime b_req_rise = 0;
  realtime a_ack_rise = 0;
  realtime b_ack_rise = 0;
  logic [1:0] a_far_req = '0;    // far request sampled at the last two edges of this side
  logic [1:0] b_far_req = '0;

  always @(posedge clk_a) begin
    if (rst_a) begin
      a_own_flush = 1'b1;
    end
    #0.01;
    if (dut.a_req_q === 1'b1 && a_req_last !== 1'b1) begin
      a_req_rise = $realtime;
    end
    if (dut.a_ack_q === 1'b1 && a_ack_last !== 1'b1) begin
      a_ack_rise = $realtime;
    end
    a_req_fell = a_req_last === 1'b1 && dut.a_req_q === 1'b0;
    a_req_last = dut.a_req_q;
    a_ack_last = dut.a_ack_q;
    if (a_hold_last && !hold_a && a_own_flush) begin
      a_flushes++;
      a_own_flush = 1'b0;
      if (b_ack_rise <= a_req_rise || (a_req_fell && !b_hold_last)) begin
        $error("side a resumed before side b acknowledged its current request");
        errors++;
      end
    end
    // A far request that was high at both earlier edges must hold this side now.
    if (a_far_req == 2'b11 && hold_a !== 1'b1) begin
      $error("side a not held although side b has requested a flush for two cycles");
      errors++;
    end
    a_far_req = {a_far_req[0], dut.b_req_q === 1'b1};
    a_hold_last = hold_a;
  end

  always @(posedge clk_b) begin
    if (rst_b) begin
      b_own_flush = 1'b1;
    end
    #0.01;
    if (dut.b_req_q === 1'b1 && b_req_last !== 1'b1) begin
      b_req_rise = $realtime;
    end
    if (dut.b_ack_q === 1'b1 && b_ack_last !== 1'b1) begin
      b_ack_rise = $realtime;
    end
    b_req_fell = b_req_last === 1'b1 && dut.b_req_q === 1'b0;
    b_req_last = dut.b_req_q;
    b_ack_last = dut.b_ack_q;
    if (b_hold_last && !hold_b && b_own_flush) begin
      b_flushes++;
      b_own_flush = 1'b0;
      if (a_ack_rise <= b_req_rise || (b_req_fell && !a_hold_last)) begin
        $error("side b resumed before side a acknowledged its current request");
        errors++;
      end
    end
    if (b_far_req == 2'b11 && hold_b !== 1'b1) begin
      $error("side b not held although side a has requested a flush for two cycles");
      errors++;
    end
    b_far_req = {b_far_req[0], dut.a_req_q === 1'b1};
    b_hold_last = hold_b;
  end

  // STIMULUS
  task automatic reset_a_cycles(input int cycles);
    @(posedge clk_a);
    #0.05;
    rst_a_direct = 1'b1;
    repeat (cycles) @(posedge clk_a);
    #0.05;
    rst_a_direct = 1'b0;
  endtask

  task automatic reset_b_cycles(input int cycles);
    @(posedge clk_b);
    #0.05;
    rst_b_direct = 1'b1;
    repeat (cycles) @(posedge clk_b);
    #0.05;
    rst_b_direct = 1'b0;
  endtask

  task automatic pulse_a_pin(input realtime width);
    arst_a_n = 1'b0;
    #(width);
    arst_a_n = 1'b1;
  endtask

  task automatic pulse_b_pin(input realtime width);
    arst_b_n = 1'b0;
    #(width);
    arst_b_n = 1'b1;
  endtask

  task automatic expect_released(input string what);
    int cycles;
    cycles = 0;
    while ((hold_a || hold_b) && cycles < 400) begin
      #1;
      cycles++;
    end
    if (hold_a || hold_b) begin
      $error("%s: still held (a %b, b %b)", what, hold_a, hold_b);
      errors++;
    end
  endtask

  task automatic mixed_resets(input int count, input int seed);
    int unsigned draw;
    draw = $urandom(seed);
    repeat (count) begin
      draw = $urandom % 8;
      case (draw)
        0: reset_a_cycles(1);
        1: reset_b_cycles(1);
        2: reset_a_cycles(1 + $urandom % 20);
        3: reset_b_cycles(1 + $urandom % 20);
        4: pulse_a_pin(0.1);
        5: pulse_b_pin(0.1);
        6: fork
             reset_a_cycles(1 + $urandom % 4);
             reset_b_cycles(1 + $urandom % 4);
           join
        default: ;
      endcase
      #($urandom % 30);
    end
  endtask

  // POWER-UP
  // Flops without a reset come up at random. Each trial pulls both reset pins low, loads every
  // flop of the handshake with an arbitrary value, holds the pins for 20 to 40 cycles of the
  // slower clock and releases them in a random order up to six cycles apart. Every side must then
  // leave hold exactly once, within the flush time, and stay out of it while no reset is applied.
  logic watching = 1'b0;
  logic a_watch_last = 1'b1;
  logic b_watch_last = 1'b1;
  int a_drops;
  int b_drops;
  int a_rises;
  int b_rises;
  realtime a_drop_time;
  realtime b_drop_time;
  realtime a_rise_time;
  realtime b_rise_time;

  always @(posedge clk_a) begin
    #0.01;
    if (watching && a_watch_last === 1'b1 && hold_a === 1'b0) begin
      if (a_drops == 0) begin
        a_drop_time = $realtime;
      end
      a_drops++;
    end
    if (watching && a_watch_last === 1'b0 && hold_a !== 1'b0) begin
      if (a_rises == 0) begin
        a_rise_time = $realtime;
      end
      a_rises++;
    end
    a_watch_last = hold_a;
  end

  always @(posedge clk_b) begin
    #0.01;
    if (watching && b_watch_last === 1'b1 && hold_b === 1'b0) begin
      if (b_drops == 0) begin
        b_drop_time = $realtime;
      end
      b_drops++;
    end
    if (watching && b_watch_last === 1'b0 && hold_b !== 1'b0) begin
      if (b_rises == 0) begin
        b_rise_time = $realtime;
      end
      b_rises++;
    end
    b_watch_last = hold_b;
  end

  // The synchronizer stages are loaded too, so a stale request or acknowledgement can be in
  // flight at power-up. Each flop is forced for a moment and released, and keeps the value.
  logic [13:0] power_up_state;

  task automatic load_random_state();
    power_up_state = 14'($urandom);
    force dut.a_req_q = power_up_state[0];
    force dut.a_owed_q = power_up_state[1];
    force dut.a_ack_q = power_up_state[2];
    force dut.b_req_q = power_up_state[3];
    force dut.b_owed_q = power_up_state[4];
    force dut.b_ack_q = power_up_state[5];
    force dut.u_a_ack_sync.stage_q[0] = power_up_state[6];
    force dut.u_a_ack_sync.stage_q[1] = power_up_state[7];
    force dut.u_a_req_sync.stage_q[0] = power_up_state[8];
    force dut.u_a_req_sync.stage_q[1] = power_up_state[9];
    force dut.u_b_ack_sync.stage_q[0] = power_up_state[10];
    force dut.u_b_ack_sync.stage_q[1] = power_up_state[11];
    force dut.u_b_req_sync.stage_q[0] = power_up_state[12];
    force dut.u_b_req_sync.stage_q[1] = power_up_state[13];
    #0.001;
    release dut.a_req_q;
    release dut.a_owed_q;
    release dut.a_ack_q;
    release dut.b_req_q;
    release dut.b_owed_q;
    release dut.b_ack_q;
    release dut.u_a_ack_sync.stage_q[0];
    release dut.u_a_ack_sync.stage_q[1];
    release dut.u_a_req_sync.stage_q[0];
    release dut.u_a_req_sync.stage_q[1];
    release dut.u_b_ack_sync.stage_q[0];
    release dut.u_b_ack_sync.stage_q[1];
    release dut.u_b_req_sync.stage_q[0];
    release dut.u_b_req_sync.stage_q[1];

    // The safety monitor takes the loaded values as its last samples, so that it sees no edge here.
    a_req_last = dut.a_req_q;
    b_req_last = dut.b_req_q;
    a_ack_last = dut.a_ack_q;
    b_ack_last = dut.b_ack_q;
    a_req_rise = $realtime;
    b_req_rise = $realtime;
  endtask

  task automatic check_one_flush(input string side, input int drops, input int rises,
                                 input realtime drop_time, input realtime rise_time,
                                 input logic hold, input realtime release_time,
                                 input realtime flush_limit, input string trial);
    if (rises != 0) begin
      $error("%s: hold_%s rose again %0.3f ns after its flush ended, expected exactly one flush per side after the release",
             trial, side, rise_time - drop_time);
      errors++;
    end else if (drops != 1 || hold !== 1'b0) begin
      $error("%s: hold_%s left hold %0d times and ends at %b, expected exactly one flush per side after the release",
             trial, side, drops, hold);
      errors++;
    end else if (drop_time - release_time > flush_limit) begin
      $error("%s: hold_%s fell %0.3f ns after the later pin release, expected within 16 cycles of the slower clock (%0.3f ns)",
             trial, side, drop_time - release_time, flush_limit);
      errors++;
    end
  endtask

  task automatic power_up_trial(input int trial);
    realtime slow_period;
    realtime release_time;
    int width;
    int gap;
    logic a_first;
    string name;

    slow_period = 2.0 * (a_half > b_half ? a_half : b_half);
    width = 20 + $urandom % 21;
    gap = $urandom % 7;
    a_first = 1'($urandom);

    arst_a_n = 1'b0;
    arst_b_n = 1'b0;
    #0.01;
    load_random_state();
    name = $sformatf("power-up %0d (req/owed a %b%b b %b%b, %s released %0d cycles before the other)",
                     trial, dut.a_req_q, dut.a_owed_q, dut.b_req_q, dut.b_owed_q,
                     a_first ? "a" : "b", gap);

    #(width * slow_period + 0.001 * ($urandom % 1000));
    a_drops = 0;
    b_drops = 0;
    a_rises = 0;
    b_rises = 0;
    watching = 1'b1;

    // A request cannot fall while its side is in reset, so every request that is high now rose
    // with both sides in reset, and the far side was cleared after it. An acknowledgement that is
    // high now counts as its answer, although it may have been high since power-up.
    if (dut.a_ack_q === 1'b1) begin
      a_ack_rise = $realtime;
    end
    if (dut.b_ack_q === 1'b1) begin
      b_ack_rise = $realtime;
    end

    if (a_first) begin
      arst_a_n = 1'b1;
    end else begin
      arst_b_n = 1'b1;
    end
    #(gap * slow_period + 0.001 * ($urandom % 1000));
    arst_a_n = 1'b1;
    arst_b_n = 1'b1;
    release_time = $realtime;
    #(48 * slow_period);
    watching = 1'b0;

    check_one_flush("a", a_drops, a_rises, a_drop_time, a_rise_time, hold_a, release_time,
                    16 * slow_period, name);
    check_one_flush("b", b_drops, b_rises, b_drop_time, b_rise_time, hold_b, release_time,
                    16 * slow_period, name);
  endtask

  task automatic power_up_sweep(input int seed);
    void'($urandom(seed));
    #1;
    rst_a_direct = 1'b0;
    rst_b_direct = 1'b0;
    for (int trial = 0; trial < 100; trial++) begin
      power_up_trial(trial);
    end
    a_half = 5.0;
    for (int trial = 100; trial < 160; trial++) begin
      power_up_trial(trial);
    end
    a_half = 0.692;
  endtask

  // RESETS OF A RUNNING HANDSHAKE
  task automatic reset_sequence();
    #10;
    rst_a_direct = 1'b0;
    rst_b_direct = 1'b0;
    expect_released("power-on");

    // one-cycle and long resets of each side
    reset_a_cycles(1);
    expect_released("one-cycle reset of a");
    reset_b_cycles(1);
    expect_released("one-cycle reset of b");
    reset_a_cycles(37);
    expect_released("long reset of a");
    reset_b_cycles(50);
    expect_released("long reset of b");
    pulse_a_pin(0.05);
    expect_released("short pin reset of a");
    pulse_b_pin(0.05);
    expect_released("short pin reset of b");

    // a second reset just after the first flush ends, while the old acknowledgement is still high
    reset_a_cycles(1);
    wait (!hold_a);
    @(posedge clk_a);
    #0.05;
    rst_a_direct = 1'b1;
    @(posedge clk_a);
    #0.05;
    rst_a_direct = 1'b0;
    expect_released("back-to-back resets of a");
    reset_b_cycles(1);
    wait (!hold_b);
    @(posedge clk_b);
    #0.05;
    rst_b_direct = 1'b1;
    @(posedge clk_b);
    #0.05;
    rst_b_direct = 1'b0;
    expect_released("back-to-back resets of b");

    // far clock stopped: the reset side stays held until the far clock returns
    b_run = 1'b0;
    reset_a_cycles(2);
    #300;
    if (!hold_a) begin
      $error("side a released while clock b was stopped");
      errors++;
    end
    b_run = 1'b1;
    expect_released("reset of a with clock b stopped");
    a_run = 1'b0;
    reset_b_cycles(1);
    #300;
    if (!hold_b) begin
      $error("side b released while clock a was stopped");
      errors++;
    end
    a_run = 1'b1;
    expect_released("reset of b with clock a stopped");

    // F1: side b is reset again after it has dropped its request and before side a, on a slow
    // clock, has seen the request fall. Side b must wait for a new acknowledgement.
    a_half = 5.0;
    for (int delay = 0; delay < 24; delay++) begin
      reset_b_cycles(1);
      @(negedge dut.b_req_q);
      repeat (delay) @(posedge clk_b);
      #0.05;
      rst_b_direct = 1'b1;
      @(posedge clk_b);
      #0.05;
      rst_b_direct = 1'b0;
      expect_released($sformatf("F1, second reset %0d cycles after the request fell", delay));
    end

    // F3: side a is reset during the flush of a long reset of side b. After the release of a
    // the request of b is still high and must hold side a without a gap.
    for (int offset = 1; offset < 12; offset++) begin
      fork
        reset_b_cycles(120);
        begin
          repeat (offset) @(posedge clk_b);
          pulse_a_pin(0.3);
        end
      join
      expect_released($sformatf("F3, reset of a %0d cycles into the flush of b", offset));
    end
    a_half = 0.692;

    // random resets at two clock ratios
    mixed_resets(150, 1);
    expect_released("random resets, fast side a");
    a_half = 5.0;
    mixed_resets(60, 2);
    expect_released("random resets, slow side a");

    if (a_flushes < 20 || b_flushes < 20) begin
      $error("too few completed flushes: a %0d, b %0d", a_flushes, b_flushes);
      errors++;
    end
    $display("flushes completed: a %0d, b %0d", a_flushes, b_flushes);
  endtask

  string test = "resets";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (test == "power_up") begin
      power_up_sweep(seed);
    end else if (test == "resets") begin
      reset_sequence();
    end else begin
      $error("unknown test %s", test);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
