// One PCS lane: receive front end, decoder, transcoders, transmit path and lane control.
module pcs_lane
  import pcs_pkg::*;
(
  // RECEIVE PMA
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [79:0]  pma_rx_data,

  // TRANSMIT PMA
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [79:0]  pma_tx_data,

  // SERDES SIDEBAND
  output logic         serdes_rate,
  output logic [5:0]   serdes_eq,
  input  logic         serdes_sig_det,
  input  logic         serdes_adapt_done,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   lane_id,
  input  logic         cfg_mode_128,
  input  logic [7:0]   cfg_marker_period,
  input  logic         grp_rst,
  output logic         grp_rst_req,

  // DESKEW WRITE
  output logic [1:0]   dsk_valid,
  output logic [63:0]  dsk_data0,
  output logic [63:0]  dsk_data1,
  output logic         dsk_locked,
  output logic         dsk_rst,

  // DECODER INPUT AND DELAY BUFFER
  input  logic         dec_in_valid,
  input  logic [63:0]  dec_in_data,
  output logic         dly_wr_en,
  output logic [7:0]   dly_wr_addr,
  output logic [63:0]  dly_wr_data,
  output logic         dly_rd_en,
  output logic [7:0]   dly_rd_addr,
  input  logic [63:0]  dly_rd_data,

  // CLIENT RECEIVE
  output logic [65:0]  client_rx_data,
  output logic         client_rx_valid,
  output logic         client_rx_last,
  input  logic         client_rx_ready,

  // CLIENT TRANSMIT
  input  logic [65:0]  client_tx_data,
  input  logic         client_tx_valid,
  input  logic         client_tx_frame,
  output logic         client_tx_ready,
  output logic         client_tx_last,

  // ENCODER OUTPUT AND TRANSMIT FIFO WRITE
  output logic         enc_out_valid,
  output logic [63:0]  enc_out_data,
  input  logic         enc_out_ready,
  input  logic         txd_wr_en,
  input  logic [4:0]   txd_wr_addr,
  input  logic [59:0]  txd_wr_data,
  input  logic [5:0]   txd_wr_ptr,
  output logic [5:0]   txd_rd_ptr,
  output logic         txd_hold,      // FIFO core half flushed, the writer restarts at 0

  // REGISTER BUS
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // CLOCK ROOTS
  logic core_clock;
  logic rx_clock;
  logic tx_clock;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  clock_mux u_tx_clock_mux (
    .clk_func  (tx_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  // RESETS
  // The sequencer's requests come from core_clk flops and hold the rx and tx domains in reset
  // asynchronously. Each domain releases through its own synchronizer.
  logic core_rst;
  logic rx_rst;
  logic tx_rst;
  logic rx_rst_req;
  logic tx_rst_req;
  logic grp_rst_q;
  logic unit_rst;
  logic tx_held_q;        // core half of the transmit FIFO held, retimed
  logic tx_unit_rst;

  reset_sync u_core_reset (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clock),
    .arst_n    (rx_rst_n && !rx_rst_req),
    .test_mode (test_mode),
    .rst       (rx_rst)
  );

  reset_sync u_tx_reset (
    .clk       (tx_clock),
    .arst_n    (tx_rst_n && !tx_rst_req),
    .test_mode (test_mode),
    .rst       (tx_rst)
  );

  // The group reset is retimed here before it fans out to the core-side units.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      grp_rst_q <= 1'b1;
    end else begin
      grp_rst_q <= grp_rst;
    end
  end

  assign unit_rst = core_rst || grp_rst_q;

  // The transmit units are also held in reset while the core half of the transmit FIFO is held,
  // so that a tx reset from the pin or from the sequencer restarts them at turn 0. The hold is
  // retimed before it fans out.
  always_ff @(posedge core_clock) begin
    tx_held_q <= txd_hold;
  end

  assign tx_unit_rst = unit_rst || tx_held_q;

  // LANE CONTROL
  logic       signal_detect;
  logic [3:0] sequencer_state;
  logic [5:0] eq_setting;
  logic       retrain;
  logic       owed_overflow;
  logic       lock_loss;
  logic       rx_in_reset;
  logic       tx_in_reset;
  logic       cw_corrected;
  logic       cw_uncorrectable;
  logic       cw_dropped;
  logic [4:0] symbols_corrected;

  link_sequencer u_sequencer (
    .clk               (core_clock),
    .rst               (core_rst),
    .grp_rst           (grp_rst_q),
    .cfg_mode_128      (cfg_mode_128),
    .grp_rst_req       (grp_rst_req),
    .serdes_rate       (serdes_rate),
    .serdes_eq         (serdes_eq),
    .serdes_sig_det    (serdes_sig_det),
    .serdes_adapt_done (serdes_adapt_done),
    .eq_setting        (eq_setting),
    .retrain           (retrain),
    .owed_overflow     (owed_overflow),
    .rx_rst_req        (rx_rst_req),
    .tx_rst_req        (tx_rst_req),
    .signal_detect     (signal_detect),
    .state             (sequencer_state)
  );

  sync_bit #(.WIDTH(2), .STAGES(2), .RESET_VALUE(2'b11)) u_domain_reset_sync (
    .clk (core_clock),
    .rst (core_rst),
    .d   ({tx_rst, rx_rst}),
    .q   ({tx_in_reset, rx_in_reset})
  );

  // REGISTER BUS INPUT STAGE
  // The top drives every lane's bus from one set of flops, up to 560 um away, so the bus is
  // registered at the pins before the register decode. An access is answered one cycle later.
  logic        bus_req_q;
  logic        bus_wr_q;
  logic [7:0]  bus_addr_q;
  logic [31:0] bus_wdata_q;

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      bus_req_q <= 1'b0;
    end else begin
      bus_req_q <= reg_req;
    end
  end

  always_ff @(posedge core_clock) begin
    bus_wr_q <= reg_wr;
    bus_addr_q <= reg_addr;
    bus_wdata_q <= reg_wdata;
  end

  lane_regs u_regs (
    .clk               (core_clock),
    .rst               (core_rst),
    .reg_req           (bus_req_q),
    .reg_wr            (bus_wr_q),
    .reg_addr          (bus_addr_q),
    .reg_wdata         (bus_wdata_q),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .rx_clk            (rx_clock),
    .rx_rst            (rx_rst),
    .rx_locked         (dsk_locked),
    .rx_lock_loss      (lock_loss),
    .rx_in_reset       (rx_in_reset),
    .tx_in_reset       (tx_in_reset),
    .signal_detect     (signal_detect),
    .sequencer_state   (sequencer_state),
    .cw_corrected      (cw_corrected),
    .cw_uncorrectable  (cw_uncorrectable),
    .cw_dropped        (cw_dropped),
    .symbols_corrected (symbols_corrected),
    .eq_setting        (eq_setting),
    .retrain           (retrain)
  );

  // RECEIVE
  rx_frontend u_rx_frontend (
    .rx_clk            (rx_clock),
    .rst               (rx_rst),
    .pma_rx_data       (pma_rx_data),
    .cfg_mode_128      (cfg_mode_128),
    .cfg_marker_period (cfg_marker_period),
    .lane_id           (lane_id[1:0]),
    .dsk_valid         (dsk_valid),
    .dsk_data0         (dsk_data0),
    .dsk_data1         (dsk_data1),
    .dsk_locked        (dsk_locked),
    .dsk_rst           (dsk_rst),
    .lock_loss         (lock_loss)
  );

  logic        corr_valid;
  logic [63:0] corr_data;
  logic        corr_status_valid;
  logic        corr_status_fail;
  logic [4:0]  corr_status_count;

  rs_decoder u_decoder (
    .core_clk          (core_clock),
    .rst               (unit_rst),
    .cfg_mode_128      (cfg_mode_128),
    .dec_in_valid      (dec_in_valid),
    .dec_in_data       (dec_in_data),
    .dly_wr_en         (dly_wr_en),
    .dly_wr_addr       (dly_wr_addr),
    .dly_wr_data       (dly_wr_data),
    .dly_rd_en         (dly_rd_en),
    .dly_rd_addr       (dly_rd_addr),
    .dly_rd_data       (dly_rd_data),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_status_valid (corr_status_valid),
    .corr_status_fail  (corr_status_fail),
    .corr_status_count (corr_status_count)
  );

  rx_transcoder u_rx_transcoder (
    .clk               (core_clock),
    .rst               (unit_rst),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_status_valid (corr_status_valid),
    .corr_status_fail  (corr_status_fail),
    .corr_status_count (corr_status_count),
    .client_rx_data    (client_rx_data),
    .client_rx_valid   (client_rx_valid),
    .client_rx_last    (client_rx_last),
    .client_rx_ready   (client_rx_ready),
    .cw_corrected      (cw_corrected),
    .cw_uncorrectable  (cw_uncorrectable),
    .cw_dropped        (cw_dropped),
    .symbols_corrected (symbols_corrected),
    .grp_rst_req       (owed_overflow)
  );

  // TRANSMIT
  logic        turn_marker;
  logic        turn_next;
  logic        txc_valid;
  logic        txc_ready;
  logic [63:0] txc_data;
  logic        msg_valid;
  logic        msg_ready;
  logic [63:0] msg_data;
  logic        cw_valid;
  logic        cw_ready;
  logic [63:0] cw_data;

  tx_transcoder u_tx_transcoder (
    .clk             (core_clock),
    .rst             (tx_unit_rst),
    .client_tx_data  (client_tx_data),
    .client_tx_valid (client_tx_valid),
    .client_tx_frame (client_tx_frame),
    .client_tx_ready (client_tx_ready),
    .client_tx_last  (client_tx_last),
    .turn_marker     (turn_marker),
    .turn_next       (turn_next),
    .txc_valid       (txc_valid),
    .txc_ready       (txc_ready),
    .txc_data        (txc_data)
  );

  tx_marker_insert u_marker_insert (
    .clk               (core_clock),
    .rst               (tx_unit_rst),
    .cfg_mode_128      (cfg_mode_128),
    .cfg_marker_period (cfg_marker_period),
    .lane_id           (lane_id),
    .turn_marker       (turn_marker),
    .turn_next         (turn_next),
    .txc_valid         (txc_valid),
    .txc_ready         (txc_ready),
    .txc_data          (txc_data),
    .msg_valid         (msg_valid),
    .msg_ready         (msg_ready),
    .msg_data          (msg_data)
  );

  rs_encoder u_encoder (
    .clk          (core_clock),
    .rst          (tx_unit_rst),
    .cfg_mode_128 (cfg_mode_128),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_data      (cw_data)
  );

  tx_repack u_repack (
    .clk           (core_clock),
    .rst           (tx_unit_rst),
    .cfg_mode_128  (cfg_mode_128),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .enc_out_valid (enc_out_valid),
    .enc_out_ready (enc_out_ready),
    .enc_out_data  (enc_out_data)
  );

  tx_fifo u_tx_fifo (
    .core_clk    (core_clock),
    .core_rst    (unit_rst),
    .cfg_mode_128 (cfg_mode_128),
    .txd_wr_en   (txd_wr_en),
    .txd_wr_addr (txd_wr_addr),
    .txd_wr_data (txd_wr_data),
    .txd_wr_ptr  (txd_wr_ptr),
    .txd_rd_ptr  (txd_rd_ptr),
    .core_hold   (txd_hold),
    .tx_clk      (tx_clock),
    .tx_rst      (tx_rst),
    .pma_tx_data (pma_tx_data),
    .test_mode   (test_mode)
  );

  // SCAN
  // Chains are stitched in layout, so the outputs are placeholders here.
  assign scan_out = '0;

endmodule
