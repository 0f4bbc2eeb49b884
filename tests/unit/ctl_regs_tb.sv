`timescale 1ns/1ps
// Register path testbench: APB slave, register bus, top and lane registers.
module ctl_regs_tb;

  localparam realtime APB_HALF = 5.0;
  localparam realtime CORE_HALF = 0.4444;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam realtime RX_HALF = 0.692;

  // CLOCKS AND RESETS
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  always #(APB_HALF) apb_clk = !apb_clk;
  // The core clock is slowed in some reset cases, so that a toggle can sit in its synchronizer
  // across an APB edge.
  realtime core_half = CORE_HALF;
  always #(core_half) core_clk = !core_clk;
  always #(RX_HALF) rx_clk = !rx_clk;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // LANE EVENTS
  logic [7:0]  cw_corrected = '0;
  logic [7:0]  lock_loss = '0;

  logic        apb_rst;
  logic        core_rst;
  logic        rx_rst;
  logic        core_hold;
  logic        xfer_req_toggle;
  logic        xfer_wr;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack_toggle;
  logic        xfer_err;
  logic [31:0] xfer_rdata;
  logic        top_req;
  logic [7:0]  lane_req;
  logic        bus_wr;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        top_ack;
  logic        top_err;
  logic [31:0] top_rdata;
  logic [7:0]  lane_ack;
  logic [7:0]  lane_err;
  logic [7:0][31:0] lane_rdata;
  logic [1:0]  grp_rst;
  logic [1:0]  cfg_mode_128;
  logic [1:0][7:0] cfg_marker_period;
  logic [7:0][5:0] eq_setting;
  logic [7:0]  retrain;

  int errors = 0;

  // DESIGN
  reset_sync u_apb_reset (.clk(apb_clk), .arst_n(apb_rst_n), .test_mode(1'b0), .rst(apb_rst));
  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_rst_n), .test_mode(1'b0), .rst(core_rst));
  reset_sync u_rx_reset (.clk(rx_clk), .arst_n(rx_rst_n), .test_mode(1'b0), .rst(rx_rst));

  apb_slave u_apb (
    .apb_clk, .apb_rst, .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
    .core_clk, .core_rst, .core_hold,
    .xfer_req_toggle, .xfer_wr, .xfer_addr, .xfer_wdata, .xfer_ack_toggle, .xfer_err, .xfer_rdata
  );

  reg_bus u_bus (
    .clk(core_clk), .rst(core_rst), .hold(core_hold),
    .xfer_req_toggle, .xfer_wr, .xfer_addr, .xfer_wdata, .xfer_ack_toggle, .xfer_err, .xfer_rdata,
    .top_req, .lane_req, .bus_wr, .bus_addr, .bus_wdata,
    .top_ack, .top_err, .top_rdata, .lane_ack, .lane_err, .lane_rdata
  );

  top_regs u_top (
    .clk(core_clk), .rst(core_rst),
    .reg_req(top_req), .reg_wr(bus_wr), .reg_addr(bus_addr), .reg_wdata(bus_wdata),
    .reg_ack(top_ack), .reg_err(top_err), .reg_rdata(top_rdata),
    .grp_aligned(2'b10), .grp_align_fail(2'b00), .lane_grp_rst_req(retrain),
    .grp_rst, .cfg_mode_128, .cfg_marker_period
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lane_regs u_lane (
      .clk(core_clk), .rst(core_rst),
      .reg_req(lane_req[lane]), .reg_wr(bus_wr), .reg_addr(bus_addr), .reg_wdata(bus_wdata),
      .reg_ack(lane_ack[lane]), .reg_err(lane_err[lane]), .reg_rdata(lane_rdata[lane]),
      .rx_clk, .rx_rst, .rx_locked(1'b1), .rx_lock_loss(lock_loss[lane]),
      .rx_in_reset(1'b0), .tx_in_reset(1'b1), .signal_detect(1'b1), .sequencer_state(4'd3),
      .cw_corrected(cw_corrected[lane]), .cw_uncorrectable(1'b0), .cw_dropped(1'b0),
      .symbols_corrected(5'd0),
      .eq_setting(eq_setting[lane]), .retrain(retrain[lane])
    );
  end

  // APB MASTER
  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int wait_cycles;
    @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      #1;
      wait_cycles++;
    end while (!pready && wait_cycles < 200);
    if (!pready) begin
      $error("APB access to %h never completed", addr);
      errors++;
    end
    rdata = prdata;
    err = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic err_expected);
    logic [31:0] rdata;
    logic err;
    apb_access(1'b0, addr, '0, rdata, err);
    if (err !== err_expected || rdata !== value) begin
      $error("read %h: got %h err %b, expected %h err %b", addr, rdata, err, value, err_expected);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic err_expected);
    logic [31:0] rdata;
    logic err;
    apb_access(1'b1, addr, value, rdata, err);
    if (err !== err_expected) begin
      $error("write %h: got err %b, expected %b", addr, err, err_expected);
      errors++;
    end
  endtask

  // Retries until the register path answers without error, to step over a flush.
  task automatic read_after_flush(input logic [15:0] addr, output logic [31:0] rdata);
    logic err;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, addr, '0, rdata, err);
      tries++;
    end while (err && tries < 20);
    if (err) begin
      $error("register path still in error after a reset");
      errors++;
    end
  endtask

  task automatic pulse_corrected(input int lane, input int count);
    repeat (count) begin
      @(posedge core_clk);
      #0.1;
      cw_corrected[lane] = 1'b1;
      @(posedge core_clk);
      #0.1;
      cw_corrected[lane] = 1'b0;
    end
  endtask

  // A write is started, and the core reset is pulsed before the core clock has taken the
  // request, so the write must end with pslverr.
  task automatic write_under_core_reset(input logic [15:0] addr, input logic [31:0] value);
    int wait_cycles;
    @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = value;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    @(posedge apb_clk);
    #0.1;
    core_rst_n = 1'b0;
    #0.2;
    core_rst_n = 1'b1;
    wait_cycles = 0;
    while (!pready && wait_cycles < 200) begin
      @(posedge apb_clk);
      #0.9;
      wait_cycles++;
    end
    if (!pready) begin
      $error("write under core reset never completed");
      errors++;
    end else if (!pslverr) begin
      $error("write under core reset ended without pslverr");
      errors++;
    end
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask


  // EXECUTION MONITOR
  // Each reset case issues one write of a watched value to SCRATCH. Every register bus request
  // while it is watched counts as a run of that write, and in a fields check a request with any
  // other fields is an error. A write that has ended with pslverr may still run while the flush
  // that ended it lasts, never after.
  logic        watch_on = 1'b0;
  logic [31:0] watch_value = '0;
  int          watch_execs = 0;
  int          watch_late = 0;
  logic        watch_failed = 1'b0;
  logic        fields_on = 1'b0;

  always @(posedge core_clk) begin
    if (watch_on && (top_req || lane_req != '0)) begin
      watch_execs++;
      if (watch_failed && !u_apb.apb_hold) begin
        watch_late++;
      end
    end
    if (fields_on && (top_req || lane_req != '0)
        && !(bus_wr && bus_addr == SCRATCH[7:0] && bus_wdata == watch_value)) begin
      $error("core executed fields wr %b addr %h data %h, not the access issued", bus_wr, bus_addr, bus_wdata);
      errors++;
    end
  end

  task automatic watch(input logic [31:0] value);
    watch_value = value;
    watch_execs = 0;
    watch_late = 0;
    watch_failed = 1'b0;
    watch_on = 1'b1;
  endtask

  // An access that ended without pslverr ran exactly once, and one that ended with pslverr never
  // runs after it ended.
  task automatic check_watched(input string name, input logic err, input realtime ended);
    #300;
    if (!err && watch_execs != 1) begin
      $error("%s: write ended without error and ran %0d times", name, watch_execs);
      errors++;
    end
    if (watch_late > 0) begin
      $error("%s: write ended with pslverr at %0t and ran after the flush", name, ended);
      errors++;
    end
    if (watch_execs > 1) begin
      $error("%s: write ran %0d times", name, watch_execs);
      errors++;
    end
    watch_on = 1'b0;
  endtask

  task automatic apb_setup(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
  endtask

  task automatic apb_complete(output logic [31:0] rdata, output logic err, output realtime ended);
    int wait_cycles;
    wait_cycles = 0;
    while (!pready && wait_cycles < 200) begin
      @(posedge apb_clk);
      #1;
      wait_cycles++;
    end
    if (!pready) begin
      $error("APB access to %h never completed", paddr);
      errors++;
    end
    rdata = prdata;
    err = pslverr;
    ended = $realtime;
    watch_failed = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic pulse_apb_reset(input realtime width);
    apb_rst_n = 1'b0;
    #(width);
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input realtime width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic settle();
    logic [31:0] rdata;
    #400;
    read_after_flush(16'h0000, rdata);
  endtask

  // F1: a second core reset after the core has dropped its flush request, before the APB side
  // has seen it fall. The APB side leaves hold for a moment and starts a write, which must not
  // run after it has ended with pslverr.
  task automatic case_f1(input int delay);
    logic [31:0] rdata;
    logic err;
    realtime ended;
    watch(32'hF1F1_0000 + delay);
    apb_setup(1'b1, SCRATCH, watch_value);
    fork
      begin
        pulse_core_reset(0.3);
        @(negedge u_apb.u_flush.b_req_q);
        repeat (delay) @(posedge core_clk);
        #0.1;
        pulse_core_reset(0.3);
      end
      begin
        @(posedge u_apb.apb_hold);
        do begin
          @(posedge apb_clk);
          #0.1;
        end while (u_apb.apb_hold);
        penable = 1'b1;
        #0.9;
        apb_complete(rdata, err, ended);
      end
    join
    check_watched($sformatf("F1 delay %0d", delay), err, ended);
    settle();
  endtask

  // F2: an APB reset one or two APB cycles after a write launched its toggle, while the
  // acknowledgement of the previous APB flush is still seen high.
  task automatic case_f2(input int delay);
    logic [31:0] rdata;
    logic err;
    realtime ended;
    watch(32'hF2F2_0000 + delay);
    apb_setup(1'b1, SCRATCH, watch_value);
    pulse_apb_reset(0.3);
    do begin
      @(posedge apb_clk);
      #0.1;
    end while (u_apb.apb_hold);
    penable = 1'b1;
    @(posedge apb_clk);
    repeat (delay - 1) @(posedge apb_clk);
    #0.1;
    fork
      pulse_apb_reset(30.0);
      begin
        #0.9;
        apb_complete(rdata, err, ended);
      end
    join
    check_watched($sformatf("F2 delay %0d", delay), err, ended);
    settle();
  endtask

  // F3: an APB reset during the flush of a core reset. The core request is still high at the
  // APB release, and a write is presented in the first APB cycle after it.
  task automatic case_f3(input realtime offset);
    logic [31:0] rdata;
    logic err;
    realtime ended;
    watch(32'hF3F3_0000 + int'(offset));
    core_rst_n = 1'b0;
    #(offset);
    pulse_apb_reset(0.3);
    @(negedge apb_rst);
    #0.5;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = SCRATCH;
    pwdata = watch_value;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    fork
      begin
        #60;
        core_rst_n = 1'b1;
      end
      apb_complete(rdata, err, ended);
    join
    if (!err) begin
      $error("F3: write during a core reset ended without pslverr");
      errors++;
    end
    check_watched("F3", err, ended);
    settle();
    read_after_flush(SCRATCH, rdata);
    if (rdata !== 32'h0) begin
      $error("F3: scratch is %h after the flush, the failed write ran", rdata);
      errors++;
    end
  endtask

  // F4: an APB reset while the toggle of a write is still in the core synchronizer. The core
  // runs at a quarter of the APB rate here, so it takes the toggle after the next APB edge.
  task automatic case_f4(input realtime half, input realtime offset);
    logic [31:0] rdata;
    logic err;
    realtime ended;
    core_half = half;
    #100;
    watch(32'hF4F4_0000 + int'(half * 10.0));
    apb_setup(1'b1, SCRATCH, watch_value);
    @(posedge apb_clk);
    #(offset);
    penable = 1'b1;
    @(u_apb.xfer_req_toggle);
    fields_on = 1'b1;
    #0.1;
    fork
      pulse_apb_reset(0.3);
      begin
        #0.9;
        apb_complete(rdata, err, ended);
      end
    join
    #300;
    fields_on = 1'b0;
    check_watched($sformatf("F4 core half period %0.1f", half), err, ended);
    core_half = CORE_HALF;
    settle();
  endtask

  // F5: a core reset just after the core has answered a read. With a slow core the reset lands
  // one to three core cycles after the answer, and with the normal core it lands after the APB
  // side has seen the acknowledgement.
  task automatic case_f5(input realtime half, input int cycles);
    logic [31:0] rdata;
    logic err;
    realtime ended;
    logic [31:0] value;
    core_half = half;
    #100;
    value = 32'hF5F5_0000 + cycles;
    expect_write(SCRATCH, value, 1'b0);
    apb_setup(1'b0, SCRATCH, '0);
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    fork
      begin
        if (cycles > 0) begin
          @(xfer_ack_toggle);
          repeat (cycles - 1) @(posedge core_clk);
          #0.1;
        end else begin
          do begin
            @(posedge apb_clk);
            #0.1;
          end while (!(u_apb.busy_q && u_apb.ack_sync != u_apb.ack_seen_q));
        end
        pulse_core_reset(0.3);
      end
      apb_complete(rdata, err, ended);
    join
    if (!err && rdata !== value) begin
      $error("F5 (core half period %0.1f, %0d cycles): read ended with data %h and no pslverr, expected %h",
             half, cycles, rdata, value);
      errors++;
    end
    core_half = CORE_HALF;
    settle();
  endtask

  // CHECKS
  initial begin
    logic [31:0] rdata;
    logic err;

    #50;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #100;

    // plain accesses
    expect_read(16'h0000, 32'h4B50_0100, 1'b0);
    expect_write(16'h0004, 32'hA5A5_0F0F, 1'b0);
    expect_read(16'h0004, 32'hA5A5_0F0F, 1'b0);
    expect_read(16'h0010, 32'h0000_0500, 1'b0);

    // errors
    expect_write(16'h0000, 32'h1, 1'b1);
    expect_read(16'h0000, 32'h4B50_0100, 1'b0);
    expect_read(16'h0020, 32'h0, 1'b1);
    expect_read(16'h0100, 32'h0, 1'b1);
    expect_read(16'h0800, 32'h0, 1'b1);
    expect_read(16'h1800, 32'h0, 1'b1);
    expect_read(16'hF000, 32'h0, 1'b1);
    expect_write(16'h1300, 32'h0, 1'b1);
    expect_read(16'h1320, 32'h0, 1'b1);
    expect_write(16'h0018, 32'h0, 1'b1);

    // group control checks: mode 1 with M under 5, and M = 0, change nothing
    expect_write(16'h0010, 32'h0000_0401, 1'b1);
    expect_write(16'h0014, 32'h0000_0000, 1'b1);
    expect_read(16'h0010, 32'h0000_0500, 1'b0);
    expect_read(16'h0014, 32'h0000_0500, 1'b0);
    expect_read(16'h0018, 32'h0000_0002, 1'b0);

    // a valid write starts the group reset, and the mode changes inside it
    expect_write(16'h0010, 32'h0000_0701, 1'b0);
    if (grp_rst !== 2'b01) begin
      $error("group 0 reset not raised by its control write");
      errors++;
    end
    if (cfg_mode_128 !== 2'b01 || cfg_marker_period[0] !== 8'd7 || cfg_marker_period[1] !== 8'd5) begin
      $error("group configuration not applied: mode %b period %h", cfg_mode_128, cfg_marker_period);
      errors++;
    end
    #200;
    if (grp_rst !== 2'b00) begin
      $error("group reset still high");
      errors++;
    end
    expect_write(16'h0014, 32'h0000_0100, 1'b0);
    expect_read(16'h0014, 32'h0000_0100, 1'b0);

    // lane registers
    expect_write(16'h1304, 32'h0000_002A, 1'b0);
    expect_read(16'h1304, 32'h0000_002A, 1'b0);
    if (eq_setting[3] !== 6'h2A) begin
      $error("lane 3 equalizer setting not driven");
      errors++;
    end
    expect_read(16'h1300, 32'h0000_003D, 1'b0);
    expect_write(16'h1300, 32'h0, 1'b1);
    expect_write(16'h1308, 32'h0, 1'b1);
    pulse_corrected(2, 3);
    expect_read(16'h1208, 32'd3, 1'b0);
    expect_read(16'h1208, 32'd0, 1'b0);
    expect_read(16'h1708, 32'd0, 1'b0);
    @(posedge rx_clk);
    #0.1;
    lock_loss[6] = 1'b1;
    @(posedge rx_clk);
    #0.1;
    lock_loss[6] = 1'b0;
    #20;
    expect_read(16'h1618, 32'd1, 1'b0);
    expect_read(16'h1618, 32'd0, 1'b0);

    // retrain request starts a group reset of its own group only
    expect_write(16'h1504, 32'h0000_0100, 1'b0);
    if (grp_rst !== 2'b10) begin
      $error("retrain of lane 5 gave group resets %b", grp_rst);
      errors++;
    end
    expect_read(16'h1504, 32'h0000_0000, 1'b0);
    #200;

    // odd number of accesses, a write, and a core reset before the core clock acts
    expect_write(16'h0004, 32'h1111_1111, 1'b0);
    expect_read(16'h0004, 32'h1111_1111, 1'b0);
    expect_read(16'h0004, 32'h1111_1111, 1'b0);
    write_under_core_reset(16'h0004, 32'h2222_2222);

    // the first access after the reset: an error while the flush lasts, never a stale answer
    apb_access(1'b0, 16'h0004, '0, rdata, err);
    if (!err && rdata !== 32'h0) begin
      $error("first read after core reset returned %h", rdata);
      errors++;
    end
    read_after_flush(16'h0004, rdata);
    if (rdata !== 32'h0) begin
      $error("scratch after core reset is %h: an old write was replayed", rdata);
      errors++;
    end
    expect_read(16'h0010, 32'h0000_0500, 1'b0);

    // the same with an even number of accesses before the write
    expect_write(16'h0004, 32'h3333_3333, 1'b0);
    write_under_core_reset(16'h0004, 32'h4444_4444);
    read_after_flush(16'h0004, rdata);
    if (rdata !== 32'h0) begin
      $error("scratch after second core reset is %h", rdata);
      errors++;
    end

    // a core reset while the core is answering, and one with the APB idle
    expect_write(16'h0004, 32'h5555_5555, 1'b0);
    fork
      apb_access(1'b0, 16'h0004, '0, rdata, err);
      begin
        #25;
        core_rst_n = 1'b0;
        #3;
        core_rst_n = 1'b1;
      end
    join
    if (!err && rdata !== 32'h5555_5555) begin
      $error("read across a core reset returned %h without error", rdata);
      errors++;
    end
    read_after_flush(16'h0004, rdata);
    if (rdata !== 32'h0) begin
      $error("scratch after third core reset is %h", rdata);
      errors++;
    end

    // an APB reset in the middle of an access
    expect_write(16'h0004, 32'h6666_6666, 1'b0);
    fork
      apb_access(1'b1, 16'h0004, 32'h7777_7777, rdata, err);
      begin
        #15;
        apb_rst_n = 1'b0;
        #0.3;
        apb_rst_n = 1'b1;
      end
    join
    if (!err) begin
      $error("write across an APB reset ended without pslverr");
      errors++;
    end
    read_after_flush(16'h0004, rdata);
    if (rdata !== 32'h6666_6666 && rdata !== 32'h7777_7777) begin
      $error("scratch after APB reset is %h", rdata);
      errors++;
    end
    expect_write(16'h0004, 32'h8888_8888, 1'b0);
    expect_read(16'h0004, 32'h8888_8888, 1'b0);

    // counterexamples of the flush handshake model
    for (int delay = 0; delay < 21; delay++) begin
      case_f1(delay);
    end
    case_f2(1);
    case_f2(2);
    case_f3(5.0);
    case_f3(25.0);
    case_f4(2.0, 1.0);
    case_f4(2.0, 3.0);
    case_f4(1.5, 2.0);
    case_f5(CORE_HALF, 0);
    case_f5(6.0, 1);
    case_f5(6.0, 2);
    case_f5(6.0, 3);
    expect_write(SCRATCH, 32'h9999_9999, 1'b0);
    expect_read(SCRATCH, 32'h9999_9999, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // pready is never high without an access, and each access ends once
  always @(posedge apb_clk) begin
    if (pready && !(psel && penable)) begin
      $error("pready without an access");
      errors++;
    end
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule
