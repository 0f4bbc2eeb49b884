// Four-state run of the top in which no control output may be unknown once every reset is released.
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 0.4444;          // 1.125 GHz
  localparam real LANE_HALF = 0.692;           // rx_clk and tx_clk at 64GFC
  localparam real APB_HALF = 5.0;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 400.0;           // 40 apb_clk cycles, 450 core_clk cycles
  localparam int CHECK_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;
  localparam int PREADY_LIMIT = 300;

  // DUT SIGNALS
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic apb_clk = 1'b0;
  logic apb_rst_n;
  logic rx_clk [8];
  logic rx_rst_n [8];
  logic tx_clk [2];
  logic tx_rst_n [2];
  logic [79:0] pma_rx_data [8];
  wire [79:0] pma_tx_data [8];
  wire serdes_rate [8];
  wire [5:0] serdes_eq [8];
  logic serdes_sig_det [8];
  logic serdes_adapt_done [8];
  wire [65:0] client_rx_data [8];
  wire client_rx_valid [8];
  wire client_rx_last [8];
  logic client_rx_ready [8];
  logic [65:0] client_tx_data [8];
  logic client_tx_valid [8];
  logic client_tx_frame [8];
  wire client_tx_ready [8];
  wire client_tx_last [8];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [52:0] scan_in = '0;
  wire [52:0] scan_out;

  pcs_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk (apb_clk),
    .apb_rst_n (apb_rst_n),
    .rx_clk_0 (rx_clk[0]),
    .rx_rst_n_0 (rx_rst_n[0]),
    .rx_clk_1 (rx_clk[1]),
    .rx_rst_n_1 (rx_rst_n[1]),
    .rx_clk_2 (rx_clk[2]),
    .rx_rst_n_2 (rx_rst_n[2]),
    .rx_clk_3 (rx_clk[3]),
    .rx_rst_n_3 (rx_rst_n[3]),
    .rx_clk_4 (rx_clk[4]),
    .rx_rst_n_4 (rx_rst_n[4]),
    .rx_clk_5 (rx_clk[5]),
    .rx_rst_n_5 (rx_rst_n[5]),
    .rx_clk_6 (rx_clk[6]),
    .rx_rst_n_6 (rx_rst_n[6]),
    .rx_clk_7 (rx_clk[7]),
    .rx_rst_n_7 (rx_rst_n[7]),
    .tx_clk_0 (tx_clk[0]),
    .tx_rst_n_0 (tx_rst_n[0]),
    .tx_clk_1 (tx_clk[1]),
    .tx_rst_n_1 (tx_rst_n[1]),
    .pma_rx_data_0 (pma_rx_data[0]),
    .pma_tx_data_0 (pma_tx_data[0]),
    .pma_rx_data_1 (pma_rx_data[1]),
    .pma_tx_data_1 (pma_tx_data[1]),
    .pma_rx_data_2 (pma_rx_data[2]),
    .pma_tx_data_2 (pma_tx_data[2]),
    .pma_rx_data_3 (pma_rx_data[3]),
    .pma_tx_data_3 (pma_tx_data[3]),
    .pma_rx_data_4 (pma_rx_data[4]),
    .pma_tx_data_4 (pma_tx_data[4]),
    .pma_rx_data_5 (pma_rx_data[5]),
    .pma_tx_data_5 (pma_tx_data[5]),
    .pma_rx_data_6 (pma_rx_data[6]),
    .pma_tx_data_6 (pma_tx_data[6]),
    .pma_rx_data_7 (pma_rx_data[7]),
    .pma_tx_data_7 (pma_tx_data[7]),
    .serdes_rate_0 (serdes_rate[0]),
    .serdes_eq_0 (serdes_eq[0]),
    .serdes_sig_det_0 (serdes_sig_det[0]),
    .serdes_adapt_done_0 (serdes_adapt_done[0]),
    .serdes_rate_1 (serdes_rate[1]),
    .serdes_eq_1 (serdes_eq[1]),
    .serdes_sig_det_1 (serdes_sig_det[1]),
    .serdes_adapt_done_1 (serdes_adapt_done[1]),
    .serdes_rate_2 (serdes_rate[2]),
    .serdes_eq_2 (serdes_eq[2]),
    .serdes_sig_det_2 (serdes_sig_det[2]),
    .serdes_adapt_done_2 (serdes_adapt_done[2]),
    .serdes_rate_3 (serdes_rate[3]),
    .serdes_eq_3 (serdes_eq[3]),
    .serdes_sig_det_3 (serdes_sig_det[3]),
    .serdes_adapt_done_3 (serdes_adapt_done[3]),
    .serdes_rate_4 (serdes_rate[4]),
    .serdes_eq_4 (serdes_eq[4]),
    .serdes_sig_det_4 (serdes_sig_det[4]),
    .serdes_adapt_done_4 (serdes_adapt_done[4]),
    .serdes_rate_5 (serdes_rate[5]),
    .serdes_eq_5 (serdes_eq[5]),
    .serdes_sig_det_5 (serdes_sig_det[5]),
    .serdes_adapt_done_5 (serdes_adapt_done[5]),
    .serdes_rate_6 (serdes_rate[6]),
    .serdes_eq_6 (serdes_eq[6]),
    .serdes_sig_det_6 (serdes_sig_det[6]),
    .serdes_adapt_done_6 (serdes_adapt_done[6]),
    .serdes_rate_7 (serdes_rate[7]),
    .serdes_eq_7 (serdes_eq[7]),
    .serdes_sig_det_7 (serdes_sig_det[7]),
    .serdes_adapt_done_7 (serdes_adapt_done[7]),
    .client_rx_data_0 (client_rx_data[0]),
    .client_rx_valid_0 (client_rx_valid[0]),
    .client_rx_last_0 (client_rx_last[0]),
    .client_rx_ready_0 (client_rx_ready[0]),
    .client_rx_data_1 (client_rx_data[1]),
    .client_rx_valid_1 (client_rx_valid[1]),
    .client_rx_last_1 (client_rx_last[1]),
    .client_rx_ready_1 (client_rx_ready[1]),
    .client_rx_data_2 (client_rx_data[2]),
    .client_rx_valid_2 (client_rx_valid[2]),
    .client_rx_last_2 (client_rx_last[2]),
    .client_rx_ready_2 (client_rx_ready[2]),
    .client_rx_data_3 (client_rx_data[3]),
    .client_rx_valid_3 (client_rx_valid[3]),
    .client_rx_last_3 (client_rx_last[3]),
    .client_rx_ready_3 (client_rx_ready[3]),
    .client_rx_data_4 (client_rx_data[4]),
    .client_rx_valid_4 (client_rx_valid[4]),
    .client_rx_last_4 (client_rx_last[4]),
    .client_rx_ready_4 (client_rx_ready[4]),
    .client_rx_data_5 (client_rx_data[5]),
    .client_rx_valid_5 (client_rx_valid[5]),
    .client_rx_last_5 (client_rx_last[5]),
    .client_rx_ready_5 (client_rx_ready[5]),
    .client_rx_data_6 (client_rx_data[6]),
    .client_rx_valid_6 (client_rx_valid[6]),
    .client_rx_last_6 (client_rx_last[6]),
    .client_rx_ready_6 (client_rx_ready[6]),
    .client_rx_data_7 (client_rx_data[7]),
    .client_rx_valid_7 (client_rx_valid[7]),
    .client_rx_last_7 (client_rx_last[7]),
    .client_rx_ready_7 (client_rx_ready[7]),
    .client_tx_data_0 (client_tx_data[0]),
    .client_tx_valid_0 (client_tx_valid[0]),
    .client_tx_frame_0 (client_tx_frame[0]),
    .client_tx_ready_0 (client_tx_ready[0]),
    .client_tx_last_0 (client_tx_last[0]),
    .client_tx_data_1 (client_tx_data[1]),
    .client_tx_valid_1 (client_tx_valid[1]),
    .client_tx_frame_1 (client_tx_frame[1]),
    .client_tx_ready_1 (client_tx_ready[1]),
    .client_tx_last_1 (client_tx_last[1]),
    .client_tx_data_2 (client_tx_data[2]),
    .client_tx_valid_2 (client_tx_valid[2]),
    .client_tx_frame_2 (client_tx_frame[2]),
    .client_tx_ready_2 (client_tx_ready[2]),
    .client_tx_last_2 (client_tx_last[2]),
    .client_tx_data_3 (client_tx_data[3]),
    .client_tx_valid_3 (client_tx_valid[3]),
    .client_tx_frame_3 (client_tx_frame[3]),
    .client_tx_ready_3 (client_tx_ready[3]),
    .client_tx_last_3 (client_tx_last[3]),
    .client_tx_data_4 (client_tx_data[4]),
    .client_tx_valid_4 (client_tx_valid[4]),
    .client_tx_frame_4 (client_tx_frame[4]),
    .client_tx_ready_4 (client_tx_ready[4]),
    .client_tx_last_4 (client_tx_last[4]),
    .client_tx_data_5 (client_tx_data[5]),
    .client_tx_valid_5 (client_tx_valid[5]),
    .client_tx_frame_5 (client_tx_frame[5]),
    .client_tx_ready_5 (client_tx_ready[5]),
    .client_tx_last_5 (client_tx_last[5]),
    .client_tx_data_6 (client_tx_data[6]),
    .client_tx_valid_6 (client_tx_valid[6]),
    .client_tx_frame_6 (client_tx_frame[6]),
    .client_tx_ready_6 (client_tx_ready[6]),
    .client_tx_last_6 (client_tx_last[6]),
    .client_tx_data_7 (client_tx_data[7]),
    .client_tx_valid_7 (client_tx_valid[7]),
    .client_tx_frame_7 (client_tx_frame[7]),
    .client_tx_ready_7 (client_tx_ready[7]),
    .client_tx_last_7 (client_tx_last[7]),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk (scan_clk),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // CLOCKS
  // Offsets keep the edges of the asynchronous clocks apart.
  initial #0.1 forever #CORE_HALF core_clk = ~core_clk;
  initial #1.37 forever #APB_HALF apb_clk = ~apb_clk;

  for (genvar q = 0; q < 2; q++) begin : g_tx_clock
    initial begin
      tx_clk[q] = 1'b0;
      #(0.21 + 0.29 * q);
      forever #LANE_HALF tx_clk[q] = ~tx_clk[q];
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_rx_clock
    initial begin
      rx_clk[n] = 1'b0;
      #(0.3 + 0.07 * n);
      forever #LANE_HALF rx_clk[n] = ~rx_clk[n];
    end

    always @(posedge rx_clk[n]) pma_rx_data[n] <= {$urandom, $urandom, $urandom};
  end

  // INPUTS
  initial begin
    for (int n = 0; n < 8; n++) begin
      pma_rx_data[n] = '0;
      serdes_sig_det[n] = 1'b1;
      serdes_adapt_done[n] = 1'b1;
      client_rx_ready[n] = 1'b1;
      client_tx_data[n] = '0;
      client_tx_valid[n] = 1'b0;
      client_tx_frame[n] = 1'b0;
    end
  end

  // RESETS
  // +undriven=PORT leaves that reset port floating for the whole run, so the check can be shown
  // to fail.
  string undriven;
  int errors;

  function automatic logic reset_level(string port, logic level);
    return port == undriven ? 1'bz : level;
  endfunction

  task automatic drive_resets(logic level);
    core_rst_n = reset_level("core_rst_n", level);
    apb_rst_n = reset_level("apb_rst_n", level);
    for (int n = 0; n < 8; n++) rx_rst_n[n] = reset_level($sformatf("rx_rst_n_%0d", n), level);
    for (int q = 0; q < 2; q++) tx_rst_n[q] = reset_level($sformatf("tx_rst_n_%0d", q), level);
  endtask

  function automatic bit known_reset(string port);
    if (port == "core_rst_n" || port == "apb_rst_n") return 1;
    for (int n = 0; n < 8; n++) if (port == $sformatf("rx_rst_n_%0d", n)) return 1;
    for (int q = 0; q < 2; q++) if (port == $sformatf("tx_rst_n_%0d", q)) return 1;
    return 0;
  endfunction

  // CONTROL OUTPUTS
  // Every output but the data buses (pma_tx_data_N, client_rx_data_N, and apb_prdata outside a
  // completed read).
  function automatic string unknown_controls();
    string found = "";
    for (int n = 0; n < 8; n++) begin
      if ($isunknown(serdes_rate[n])) found = {found, $sformatf(" serdes_rate_%0d", n)};
      if ($isunknown(serdes_eq[n])) found = {found, $sformatf(" serdes_eq_%0d", n)};
      if ($isunknown(client_rx_valid[n])) found = {found, $sformatf(" client_rx_valid_%0d", n)};
      if ($isunknown(client_rx_last[n])) found = {found, $sformatf(" client_rx_last_%0d", n)};
      if ($isunknown(client_tx_ready[n])) found = {found, $sformatf(" client_tx_ready_%0d", n)};
      if ($isunknown(client_tx_last[n])) found = {found, $sformatf(" client_tx_last_%0d", n)};
    end
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(scan_out)) found = {found, " scan_out"};
    return found;
  endfunction

  // APB READS
  int reads;

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < PREADY_LIMIT);
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $display("XPROP read of 0x%04h: no pready after %0d cycles", address, PREADY_LIMIT);
      errors++;
    end else begin
      $display("XPROP read of 0x%04h: prdata %h pslverr %b", address, apb_prdata, apb_pslverr);
      if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    reads++;
  endtask

  // Top registers, the status and control of every lane, and one unmapped address.
  task automatic read_registers();
    logic [31:0] data;
    apb_read(16'h0000, data);
    if (data !== 32'h4B50_0100) begin
      $display("XPROP ID reads %h", data);
      errors++;
    end
    for (int offset = 'h04; offset <= 'h1C; offset += 4) apb_read(offset, data);
    for (int n = 0; n < 8; n++) begin
      apb_read(16'h1000 + 16'h0100 * n, data);
      apb_read(16'h1004 + 16'h0100 * n, data);
    end
    apb_read(16'h0100, data);
  endtask

  // RUN
  int cycles;
  int unknown_cycles;
  bit reading;

  initial begin
    if (!$value$plusargs("undriven=%s", undriven)) undriven = "";
    if (undriven != "" && !known_reset(undriven)) $fatal(1, "XPROP no reset port %s", undriven);
    errors = 0;
    drive_resets(1'b0);
    #RESET_NS;
    drive_resets(1'b1);
    #SETTLE_NS;

    reading = 1'b1;
    fork
      begin
        read_registers();
        reading = 1'b0;
      end
      while (reading || cycles < CHECK_CYCLES) begin
        string found;
        @(posedge core_clk);
        cycles++;
        found = unknown_controls();
        if (found != "") begin
          unknown_cycles++;
          if (unknown_cycles <= REPORT_LIMIT) $display("XPROP %t unknown:%s", $realtime, found);
        end
      end
    join

    $display("XPROP %0d core_clk cycles checked, %0d with an unknown control output, %0d reads",
             cycles, unknown_cycles, reads);
    if (unknown_cycles == 0 && errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
