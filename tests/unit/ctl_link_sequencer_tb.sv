`timescale 1ns/1ps
// Link bring-up testbench: two sequencers facing each other and one lane without a cable.
module ctl_link_sequencer_tb;

  import pcs_pkg::*;

  localparam realtime CORE_HALF = 0.4444;
  localparam int LINK_DELAY = 40;      // core cycles from transmit start to signal detect
  localparam int ADAPT_DELAY = 120;    // core cycles from signal detect to adaptation done

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic grp_rst = 1'b1;
  logic cfg_mode_128 = 1'b0;
  logic [5:0] eq_setting = 6'h15;
  logic [2:0] retrain = '0;
  logic [2:0] owed_overflow = '0;
  logic [2:0] cable_cut = 3'b100;      // lane 2 has no cable
  logic [2:0] sig_det;
  logic [2:0] adapt_done;
  logic [2:0] grp_rst_req;
  logic [2:0] serdes_rate;
  logic [2:0][5:0] serdes_eq;
  logic [2:0] rx_rst_req;
  logic [2:0] tx_rst_req;
  logic [2:0] signal_detect;
  logic [2:0][3:0] state;

  int errors = 0;
  int cycle = 0;

  always #(CORE_HALF) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    link_sequencer u_sequencer (
      .clk, .rst, .grp_rst, .cfg_mode_128,
      .grp_rst_req(grp_rst_req[lane]),
      .serdes_rate(serdes_rate[lane]), .serdes_eq(serdes_eq[lane]),
      .serdes_sig_det(sig_det[lane]), .serdes_adapt_done(adapt_done[lane]),
      .eq_setting, .retrain(retrain[lane]), .owed_overflow(owed_overflow[lane]),
      .rx_rst_req(rx_rst_req[lane]), .tx_rst_req(tx_rst_req[lane]),
      .signal_detect(signal_detect[lane]), .state(state[lane])
    );
  end

  // SERDES AND CABLE
  // Lanes 0 and 1 face each other: each detects a signal once the other has transmitted for a while.
  int far_tx_count [3];
  int detect_count [3];
  logic [2:0] far_transmits;
  logic [2:0] los_force = '0;

  assign far_transmits = {1'b0, !tx_rst_req[0], !tx_rst_req[1]};

  always @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (!far_transmits[lane] || cable_cut[lane]) begin
        far_tx_count[lane] <= 0;
        detect_count[lane] <= 0;
      end else begin
        far_tx_count[lane] <= far_tx_count[lane] + 1;
        if (sig_det[lane]) begin
          detect_count[lane] <= detect_count[lane] + 1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      sig_det[lane] = far_tx_count[lane] >= LINK_DELAY && !los_force[lane];
      adapt_done[lane] = detect_count[lane] >= ADAPT_DELAY;
    end
  end

  // GROUP RESET GENERATOR
  // Group 0 of the top's register block with two lanes of its own, wired as in the top: each lane
  // retimes the group reset before its sequencer, and the sequencers' requests restart the count.
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic [1:0]  group_reset;
  logic [1:0]  group_mode_128;
  logic [1:0][7:0] group_marker_period;
  logic [1:0]  group_retrain = '0;
  logic [1:0]  group_overflow = '0;
  logic [1:0]  group_reset_req;
  logic [1:0]  group_reset_q;           // the lane's retimed copy

  top_regs u_regs (
    .clk, .rst,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .grp_aligned       (2'b00),
    .grp_align_fail    (2'b00),
    .lane_grp_rst_req  ({6'd0, group_reset_req}),
    .grp_rst           (group_reset),
    .cfg_mode_128      (group_mode_128),
    .cfg_marker_period (group_marker_period)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_group_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        group_reset_q[lane] <= 1'b1;
      end else begin
        group_reset_q[lane] <= group_reset[0];
      end
    end

    link_sequencer u_sequencer (
      .clk, .rst,
      .grp_rst           (group_reset_q[lane]),
      .cfg_mode_128      (group_mode_128[0]),
      .grp_rst_req       (group_reset_req[lane]),
      .serdes_rate       (),
      .serdes_eq         (),
      .serdes_sig_det    (1'b0),
      .serdes_adapt_done (1'b0),
      .eq_setting,
      .retrain           (group_retrain[lane]),
      .owed_overflow     (group_overflow[lane]),
      .rx_rst_req        (),
      .tx_rst_req        (),
      .signal_detect     (),
      .state             ()
    );
  end

  // TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // Returns the cycles until the tx reset request of lane 0 falls.
  task automatic measure_tx_release(output int cycles);
    cycles = 0;
    while (tx_rst_req[0] && cycles < 1000) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
  endtask

  // RETRAIN DURING A GROUP RESET
  // The group reset stays high for 64 cycles after the last event that raised it, so a retrain
  // that comes while it is high restarts the count. Each case raises the group reset of group 0
  // from an owed-turn overflow or a retrain of lane 0, or from a GROUP0_CTRL write, and retrains
  // lane 0 or lane 1 a number of cycles after the group reset rose. The retrain input is the
  // one-cycle pulse that a LANE_CTRL write with [8] = 1 gives.
  task automatic raise_group_event(input int source);
    @(posedge clk);
    #0.1;
    case (source)
      0: group_overflow[0] = 1'b1;
      1: begin
        reg_req = 1'b1;
        reg_wr = 1'b1;
        reg_addr = 8'h10;
        reg_wdata = 32'h0000_0500;       // 64GFC, M = 5
      end
      default: group_retrain[0] = 1'b1;
    endcase
    @(posedge clk);
    #0.1;
    group_overflow[0] = 1'b0;
    group_retrain[0] = 1'b0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    check(reg_err !== 1'b1, "GROUP0_CTRL write refused");
  endtask

  task automatic retrain_case(input int source, input int delay, input int lane);
    string what;
    int high_cycles;

    what = $sformatf("retrain of lane %0d %0d cycles after the group reset from %s rose", lane, delay,
                     source == 0 ? "an owed-turn overflow" : source == 1 ? "a GROUP0_CTRL write" : "a retrain");
    wait_cycles(20);
    check(group_reset[0] === 1'b0 && group_reset_req === 2'b00, {what, ": group 0 not idle before the case"});

    raise_group_event(source);
    while (group_reset[0] !== 1'b1) begin
      wait_cycles(1);
    end
    wait_cycles(delay - 1);
    group_retrain[lane] = 1'b1;
    wait_cycles(1);
    group_retrain[lane] = 1'b0;

    // count from the edge that took the retrain
    high_cycles = 0;
    while (group_reset[0] === 1'b1 && high_cycles < 200) begin
      wait_cycles(1);
      high_cycles++;
    end
    if (high_cycles < GROUP_RESET_CYCLES) begin
      $error("cycle %0d: %s: group reset fell %0d cycles after the retrain, expected high for %0d cycles after it",
             cycle, what, high_cycles, GROUP_RESET_CYCLES);
      errors++;
    end else if (high_cycles > GROUP_RESET_CYCLES + 8) begin
      $error("cycle %0d: %s: group reset still high %0d cycles after the retrain, expected it to end %0d cycles after it",
             cycle, what, high_cycles, GROUP_RESET_CYCLES);
      errors++;
    end

    wait_cycles(100);
    check(group_reset[0] === 1'b0, {what, ": a second group reset followed"});
  endtask

  task automatic retrain_sweep();
    int delays [9] = '{1, 2, 3, 5, 8, 10, 20, 40, 62};

    wait_cycles(5);
    rst = 1'b0;
    while (group_reset[0] !== 1'b0) begin
      wait_cycles(1);
    end
    for (int source = 0; source < 3; source++) begin
      foreach (delays[index]) begin
        retrain_case(source, delays[index], index % 2);
      end
    end
  endtask

  // BRING-UP
  task automatic bring_up_sequence();
    int cycles;

    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(10);
    check(rx_rst_req === 3'b111 && tx_rst_req === 3'b111, "resets not held in group reset");

    // bring-up after the group reset
    @(posedge clk);
    #0.1;
    grp_rst = 1'b0;
    measure_tx_release(cycles);
    $display("tx released %0d cycles after the group reset", cycles);
    check(cycles >= TX_SETTLE_CYCLES && cycles <= TX_SETTLE_CYCLES + 4, "tx release time");
    check(tx_rst_req === 3'b000, "tx of every lane released, with or without a cable");
    check(rx_rst_req === 3'b111, "rx released before signal detect");
    wait_cycles(LINK_DELAY + ADAPT_DELAY + 20);
    check(rx_rst_req === 3'b100, "link of lanes 0 and 1 did not come up, or the uncabled lane did");
    check(state[0] === 4'd3 && state[1] === 4'd3 && state[2] === 4'd2, "sequencer states");
    check(signal_detect === 3'b011, "synchronized signal detect");
    check(serdes_rate === 3'b000 && serdes_eq[0] === 6'h15 && serdes_eq[2] === 6'h15, "sideband outputs");

    // a short loss of signal is filtered
    los_force[1] = 1'b1;
    wait_cycles(LOS_FILTER_CYCLES - 6);
    los_force[1] = 1'b0;
    wait_cycles(10);
    check(rx_rst_req[1] === 1'b0, "a short loss of signal reset the rx domain");

    // a long loss puts only that lane's rx back in reset
    los_force[1] = 1'b1;
    wait_cycles(LOS_FILTER_CYCLES + 6);
    check(rx_rst_req === 3'b110, "loss of signal on lane 1");
    check(tx_rst_req === 3'b000, "loss of signal touched a tx domain");
    los_force[1] = 1'b0;
    wait_cycles(10);
    check(rx_rst_req === 3'b100, "lane 1 did not recover after the loss of signal");

    // retrain and owed-turn overflow ask for a group reset until it comes
    @(posedge clk);
    #0.1;
    retrain[0] = 1'b1;
    owed_overflow[2] = 1'b1;
    @(posedge clk);
    #0.1;
    retrain[0] = 1'b0;
    owed_overflow[2] = 1'b0;
    wait_cycles(20);
    check(grp_rst_req === 3'b101, "group reset requests not held");
    grp_rst = 1'b1;
    cfg_mode_128 = 1'b1;
    eq_setting = 6'h2A;
    wait_cycles(3);
    check(grp_rst_req === 3'b000, "group reset requests not dropped in the group reset");
    check(rx_rst_req === 3'b111 && tx_rst_req === 3'b111, "resets not raised by the group reset");
    check(serdes_rate === 3'b111 && serdes_eq[1] === 6'h2A, "sideband outputs after the mode change");
    wait_cycles(60);
    grp_rst = 1'b0;
    measure_tx_release(cycles);
    check(cycles >= TX_SETTLE_CYCLES && cycles <= TX_SETTLE_CYCLES + 4, "tx release time after the mode change");
    wait_cycles(LINK_DELAY + ADAPT_DELAY + 20);
    check(rx_rst_req === 3'b100, "link did not come up at 128GFC");

    // a core reset restarts the bring-up
    rst = 1'b1;
    wait_cycles(3);
    check(rx_rst_req === 3'b111 && tx_rst_req === 3'b111 && grp_rst_req === 3'b000, "core reset");
    rst = 1'b0;
    measure_tx_release(cycles);
    check(cycles >= TX_SETTLE_CYCLES && cycles <= TX_SETTLE_CYCLES + 4, "tx release time after core reset");
    wait_cycles(LINK_DELAY + ADAPT_DELAY + 20);
    check(rx_rst_req === 3'b100, "link did not come up after core reset");
  endtask

  string test = "bring_up";

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "retrain_in_group_reset") begin
      retrain_sweep();
    end else if (test == "bring_up") begin
      bring_up_sequence();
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
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
