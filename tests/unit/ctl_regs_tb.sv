`timescale 1ns/1ps
// Register path testbench: APB slave, register bus, top and lane registers.
module ctl_regs_tb;

  localparam realtime APB_HALF = 5.0;
  localparam realtime CORE_HALF = 0.4444;
  localparam realtime RX_HALF = 0.692;

  // CLOCKS AND RESETS
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  always #(APB_HALF) apb_clk = !apb_clk;
  always #(CORE_HALF) core_clk = !core_clk;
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
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
