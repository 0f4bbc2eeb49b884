`timescale 1ns/1ps
// Lane partition smoke testbench: reset, bring-up, register access and known control outputs.
module ctl_pcs_lane_tb;

  import pcs_pkg::*;

  localparam realtime CORE_HALF = 0.4444;
  localparam realtime RX_HALF = 0.692;
  localparam realtime TX_HALF = 0.692;
  localparam realtime SCAN_HALF = 2.5;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RX_HALF) rx_clk = !rx_clk;
  always #(TX_HALF) tx_clk = !tx_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        grp_rst = 1'b1;
  logic        serdes_sig_det = 1'b0;
  logic        serdes_adapt_done = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic [79:0] pma_tx_data;
  logic        serdes_rate;
  logic [5:0]  serdes_eq;
  logic        grp_rst_req;
  logic [1:0]  dsk_valid;
  logic [63:0] dsk_data0;
  logic [63:0] dsk_data1;
  logic        dsk_locked;
  logic        dsk_rst;
  logic        dly_wr_en;
  logic [7:0]  dly_wr_addr;
  logic [63:0] dly_wr_data;
  logic        dly_rd_en;
  logic [7:0]  dly_rd_addr;
  logic [65:0] client_rx_data;
  logic        client_rx_valid;
  logic        client_rx_last;
  logic        client_tx_ready;
  logic        client_tx_last;
  logic        enc_out_valid;
  logic [63:0] enc_out_data;
  logic [5:0]  txd_rd_ptr;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  int errors = 0;

  pcs_lane dut (
    .rx_clk, .rx_rst_n, .pma_rx_data(80'd0),
    .tx_clk, .tx_rst_n, .pma_tx_data,
    .serdes_rate, .serdes_eq, .serdes_sig_det, .serdes_adapt_done,
    .core_clk, .core_rst_n, .lane_id(3'd2), .cfg_mode_128(1'b0), .cfg_marker_period(8'd5),
    .grp_rst, .grp_rst_req,
    .dsk_valid, .dsk_data0, .dsk_data1, .dsk_locked, .dsk_rst,
    .dec_in_valid(1'b0), .dec_in_data(64'd0),
    .dly_wr_en, .dly_wr_addr, .dly_wr_data, .dly_rd_en, .dly_rd_addr, .dly_rd_data(64'd0),
    .client_rx_data, .client_rx_valid, .client_rx_last, .client_rx_ready(1'b1),
    .client_tx_data(66'd0), .client_tx_valid(1'b0), .client_tx_frame(1'b0),
    .client_tx_ready, .client_tx_last,
    .enc_out_valid, .enc_out_data, .enc_out_ready(1'b1),
    .txd_wr_en(1'b0), .txd_wr_addr(5'd0), .txd_wr_data(60'd0), .txd_wr_ptr(6'd0), .txd_rd_ptr,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .scan_clk, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic check_known(input string when);
    check(!$isunknown({serdes_rate, serdes_eq, grp_rst_req, dsk_valid, dsk_locked, dsk_rst}),
          {when, ": receive or sideband control unknown"});
    check(!$isunknown({dly_wr_en, dly_rd_en, client_rx_valid, client_rx_last}),
          {when, ": decoder or client receive control unknown"});
    check(!$isunknown({client_tx_ready, client_tx_last, enc_out_valid, txd_rd_ptr}),
          {when, ": transmit control unknown"});
    check(!$isunknown({reg_ack, reg_err, scan_out}), {when, ": register bus control unknown"});
  endtask

  task automatic lane_read(input logic [7:0] addr, output logic [31:0] rdata, output logic err);
    int cycles;
    @(posedge core_clk);
    #0.1;
    reg_req = 1'b1;
    reg_wr = 1'b0;
    reg_addr = addr;
    @(posedge core_clk);
    #0.1;
    reg_req = 1'b0;
    cycles = 1;
    while (!reg_ack && cycles < 4) begin
      @(posedge core_clk);
      #0.1;
      cycles++;
    end
    check(reg_ack === 1'b1, "register read not acknowledged within 4 cycles");
    rdata = reg_rdata;
    err = reg_err;
  endtask

  initial begin
    logic [31:0] rdata;
    logic err;

    #20;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #20;
    check_known("in group reset");
    check(dsk_rst === 1'b1, "rx domain not in reset during the group reset");
    grp_rst = 1'b0;

    // tx leaves reset after the settle time, rx once signal detect and adaptation are done
    #300;
    check_known("after the settle time");
    lane_read(8'h00, rdata, err);
    check(err === 1'b0 && rdata[2] === 1'b0 && rdata[1] === 1'b1, "lane status after the settle time");
    serdes_sig_det = 1'b1;
    serdes_adapt_done = 1'b1;
    #30;
    check(dsk_rst === 1'b0, "rx domain still in reset after signal detect");
    lane_read(8'h00, rdata, err);
    check(err === 1'b0 && rdata[3:0] === 4'b1000 && rdata[7:4] === 4'd3, "lane status with the link up");
    lane_read(8'h40, rdata, err);
    check(err === 1'b1 && rdata === 32'd0, "unmapped lane address");
    check_known("link up");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog");
    $finish;
  end

endmodule
