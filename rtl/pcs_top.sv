// Top level of the eight-lane PCS.
module pcs_top
  import pcs_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        rx_clk_0,
  input  logic        rx_rst_n_0,
  input  logic        rx_clk_1,
  input  logic        rx_rst_n_1,
  input  logic        rx_clk_2,
  input  logic        rx_rst_n_2,
  input  logic        rx_clk_3,
  input  logic        rx_rst_n_3,
  input  logic        rx_clk_4,
  input  logic        rx_rst_n_4,
  input  logic        rx_clk_5,
  input  logic        rx_rst_n_5,
  input  logic        rx_clk_6,
  input  logic        rx_rst_n_6,
  input  logic        rx_clk_7,
  input  logic        rx_rst_n_7,
  input  logic        tx_clk_0,
  input  logic        tx_rst_n_0,
  input  logic        tx_clk_1,
  input  logic        tx_rst_n_1,

  // PMA
  input  logic [79:0] pma_rx_data_0,
  output logic [79:0] pma_tx_data_0,
  input  logic [79:0] pma_rx_data_1,
  output logic [79:0] pma_tx_data_1,
  input  logic [79:0] pma_rx_data_2,
  output logic [79:0] pma_tx_data_2,
  input  logic [79:0] pma_rx_data_3,
  output logic [79:0] pma_tx_data_3,
  input  logic [79:0] pma_rx_data_4,
  output logic [79:0] pma_tx_data_4,
  input  logic [79:0] pma_rx_data_5,
  output logic [79:0] pma_tx_data_5,
  input  logic [79:0] pma_rx_data_6,
  output logic [79:0] pma_tx_data_6,
  input  logic [79:0] pma_rx_data_7,
  output logic [79:0] pma_tx_data_7,

  // SERDES SIDEBAND
  output logic        serdes_rate_0,
  output logic [5:0]  serdes_eq_0,
  input  logic        serdes_sig_det_0,
  input  logic        serdes_adapt_done_0,
  output logic        serdes_rate_1,
  output logic [5:0]  serdes_eq_1,
  input  logic        serdes_sig_det_1,
  input  logic        serdes_adapt_done_1,
  output logic        serdes_rate_2,
  output logic [5:0]  serdes_eq_2,
  input  logic        serdes_sig_det_2,
  input  logic        serdes_adapt_done_2,
  output logic        serdes_rate_3,
  output logic [5:0]  serdes_eq_3,
  input  logic        serdes_sig_det_3,
  input  logic        serdes_adapt_done_3,
  output logic        serdes_rate_4,
  output logic [5:0]  serdes_eq_4,
  input  logic        serdes_sig_det_4,
  input  logic        serdes_adapt_done_4,
  output logic        serdes_rate_5,
  output logic [5:0]  serdes_eq_5,
  input  logic        serdes_sig_det_5,
  input  logic        serdes_adapt_done_5,
  output logic        serdes_rate_6,
  output logic [5:0]  serdes_eq_6,
  input  logic        serdes_sig_det_6,
  input  logic        serdes_adapt_done_6,
  output logic        serdes_rate_7,
  output logic [5:0]  serdes_eq_7,
  input  logic        serdes_sig_det_7,
  input  logic        serdes_adapt_done_7,

  // CLIENT RECEIVE
  output logic [65:0] client_rx_data_0,
  output logic        client_rx_valid_0,
  output logic        client_rx_last_0,
  input  logic        client_rx_ready_0,
  output logic [65:0] client_rx_data_1,
  output logic        client_rx_valid_1,
  output logic        client_rx_last_1,
  input  logic        client_rx_ready_1,
  output logic [65:0] client_rx_data_2,
  output logic        client_rx_valid_2,
  output logic        client_rx_last_2,
  input  logic        client_rx_ready_2,
  output logic [65:0] client_rx_data_3,
  output logic        client_rx_valid_3,
  output logic        client_rx_last_3,
  input  logic        client_rx_ready_3,
  output logic [65:0] client_rx_data_4,
  output logic        client_rx_valid_4,
  output logic        client_rx_last_4,
  input  logic        client_rx_ready_4,
  output logic [65:0] client_rx_data_5,
  output logic        client_rx_valid_5,
  output logic        client_rx_last_5,
  input  logic        client_rx_ready_5,
  output logic [65:0] client_rx_data_6,
  output logic        client_rx_valid_6,
  output logic        client_rx_last_6,
  input  logic        client_rx_ready_6,
  output logic [65:0] client_rx_data_7,
  output logic        client_rx_valid_7,
  output logic        client_rx_last_7,
  input  logic        client_rx_ready_7,

  // CLIENT TRANSMIT
  input  logic [65:0] client_tx_data_0,
  input  logic        client_tx_valid_0,
  input  logic        client_tx_frame_0,
  output logic        client_tx_ready_0,
  output logic        client_tx_last_0,
  input  logic [65:0] client_tx_data_1,
  input  logic        client_tx_valid_1,
  input  logic        client_tx_frame_1,
  output logic        client_tx_ready_1,
  output logic        client_tx_last_1,
  input  logic [65:0] client_tx_data_2,
  input  logic        client_tx_valid_2,
  input  logic        client_tx_frame_2,
  output logic        client_tx_ready_2,
  output logic        client_tx_last_2,
  input  logic [65:0] client_tx_data_3,
  input  logic        client_tx_valid_3,
  input  logic        client_tx_frame_3,
  output logic        client_tx_ready_3,
  output logic        client_tx_last_3,
  input  logic [65:0] client_tx_data_4,
  input  logic        client_tx_valid_4,
  input  logic        client_tx_frame_4,
  output logic        client_tx_ready_4,
  output logic        client_tx_last_4,
  input  logic [65:0] client_tx_data_5,
  input  logic        client_tx_valid_5,
  input  logic        client_tx_frame_5,
  output logic        client_tx_ready_5,
  output logic        client_tx_last_5,
  input  logic [65:0] client_tx_data_6,
  input  logic        client_tx_valid_6,
  input  logic        client_tx_frame_6,
  output logic        client_tx_ready_6,
  output logic        client_tx_last_6,
  input  logic [65:0] client_tx_data_7,
  input  logic        client_tx_valid_7,
  input  logic        client_tx_frame_7,
  output logic        client_tx_ready_7,
  output logic        client_tx_last_7,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [52:0] scan_in,
  output logic [52:0] scan_out
);

  // CLOCK ROOTS AND RESETS
  logic                 core_clk_root;
  logic                 apb_clk_root;
  logic [1:0]           tx_clk_root;
  logic [1:0]           tx_rst_n_pin;
  logic                 core_rst;
  logic                 apb_rst;
  logic [1:0]           group_rst;          // core or group reset of the group's core-side units

  // PER LANE
  logic [7:0]           rx_clk_pin;
  logic [7:0]           rx_rst_n_pin;
  logic [7:0]           rx_clk_root;
  logic [7:0]           rx_rst;
  logic [7:0][79:0]     pma_rx_data;
  logic [7:0][79:0]     pma_tx_data;
  logic [7:0]           serdes_rate;
  logic [7:0][5:0]      serdes_eq;
  logic [7:0]           serdes_sig_det;
  logic [7:0]           serdes_adapt_done;
  logic [7:0]           grp_rst_req;

  logic [7:0][1:0]      dsk_valid;
  logic [7:0][63:0]     dsk_data0;
  logic [7:0][63:0]     dsk_data1;
  logic [7:0]           dsk_locked;
  logic [7:0]           dsk_rst;
  logic [7:0]           fifo_rd_en;
  logic [7:0][6:0]      fifo_rd_addr;
  logic [7:0][63:0]     fifo_rd_data;
  logic [7:0][7:0]      fifo_wr_ptr;
  logic [7:0][7:0]      fifo_free_ptr;
  logic [7:0]           fifo_locked;
  logic [7:0]           fifo_flush;

  logic [7:0]           dec_in_valid;
  logic [7:0][63:0]     dec_in_data;
  logic [7:0]           dly_wr_en;
  logic [7:0][7:0]      dly_wr_addr;
  logic [7:0][63:0]     dly_wr_data;
  logic [7:0]           dly_rd_en;
  logic [7:0][7:0]      dly_rd_addr;
  logic [7:0][63:0]     dly_rd_data;

  logic [7:0]           enc_out_valid;
  logic [7:0][63:0]     enc_out_data;
  logic [7:0]           enc_out_ready;
  logic [7:0]           txd_wr_en;
  logic [7:0][4:0]      txd_wr_addr;
  logic [7:0][59:0]     txd_wr_data;
  logic [7:0][5:0]      txd_wr_ptr;
  logic [7:0][5:0]      txd_rd_ptr;
  logic [7:0]           txd_hold;
  logic [7:0]           tx_port_rst;        // group reset, or the lane's transmit FIFO held

  logic [7:0][65:0]     client_rx_data;
  logic [7:0]           client_rx_valid;
  logic [7:0]           client_rx_last;
  logic [7:0]           client_rx_ready;
  logic [7:0][65:0]     client_tx_data;
  logic [7:0]           client_tx_valid;
  logic [7:0]           client_tx_frame;
  logic [7:0]           client_tx_ready;
  logic [7:0]           client_tx_last;

  logic [7:0][65:0]     client_rx_data_pin;
  logic [7:0]           client_rx_valid_pin;
  logic [7:0]           client_rx_last_pin;
  logic [7:0]           client_rx_ready_pin;
  logic [7:0][65:0]     client_tx_data_pin;
  logic [7:0]           client_tx_valid_pin;
  logic [7:0]           client_tx_frame_pin;
  logic [7:0]           client_tx_ready_pin;
  logic [7:0]           client_tx_last_pin;

  // REGISTER PATH
  logic                 core_hold;
  logic                 xfer_req_toggle;
  logic                 xfer_wr;
  logic [15:0]          xfer_addr;
  logic [31:0]          xfer_wdata;
  logic                 xfer_ack_toggle;
  logic                 xfer_err;
  logic [31:0]          xfer_rdata;
  logic                 top_req;
  logic [7:0]           lane_req;
  logic                 bus_wr;
  logic [7:0]           bus_addr;
  logic [31:0]          bus_wdata;
  logic                 top_ack;
  logic                 top_err;
  logic [31:0]          top_rdata;
  logic [7:0]           lane_ack;
  logic [7:0]           lane_err;
  logic [7:0][31:0]     lane_rdata;

  // GROUPS
  logic [1:0]           grp_rst;
  logic [1:0]           cfg_mode_128;
  logic [1:0][7:0]      cfg_marker_period;
  logic [1:0]           grp_aligned;
  logic [1:0]           grp_align_fail;

  // PIN MAPPING
  assign rx_clk_pin[0] = rx_clk_0;
  assign rx_clk_pin[1] = rx_clk_1;
  assign rx_clk_pin[2] = rx_clk_2;
  assign rx_clk_pin[3] = rx_clk_3;
  assign rx_clk_pin[4] = rx_clk_4;
  assign rx_clk_pin[5] = rx_clk_5;
  assign rx_clk_pin[6] = rx_clk_6;
  assign rx_clk_pin[7] = rx_clk_7;
  assign rx_rst_n_pin[0] = rx_rst_n_0;
  assign rx_rst_n_pin[1] = rx_rst_n_1;
  assign rx_rst_n_pin[2] = rx_rst_n_2;
  assign rx_rst_n_pin[3] = rx_rst_n_3;
  assign rx_rst_n_pin[4] = rx_rst_n_4;
  assign rx_rst_n_pin[5] = rx_rst_n_5;
  assign rx_rst_n_pin[6] = rx_rst_n_6;
  assign rx_rst_n_pin[7] = rx_rst_n_7;
  assign pma_rx_data[0] = pma_rx_data_0;
  assign pma_rx_data[1] = pma_rx_data_1;
  assign pma_rx_data[2] = pma_rx_data_2;
  assign pma_rx_data[3] = pma_rx_data_3;
  assign pma_rx_data[4] = pma_rx_data_4;
  assign pma_rx_data[5] = pma_rx_data_5;
  assign pma_rx_data[6] = pma_rx_data_6;
  assign pma_rx_data[7] = pma_rx_data_7;
  assign pma_tx_data_0 = pma_tx_data[0];
  assign pma_tx_data_1 = pma_tx_data[1];
  assign pma_tx_data_2 = pma_tx_data[2];
  assign pma_tx_data_3 = pma_tx_data[3];
  assign pma_tx_data_4 = pma_tx_data[4];
  assign pma_tx_data_5 = pma_tx_data[5];
  assign pma_tx_data_6 = pma_tx_data[6];
  assign pma_tx_data_7 = pma_tx_data[7];
  assign serdes_rate_0 = serdes_rate[0];
  assign serdes_rate_1 = serdes_rate[1];
  assign serdes_rate_2 = serdes_rate[2];
  assign serdes_rate_3 = serdes_rate[3];
  assign serdes_rate_4 = serdes_rate[4];
  assign serdes_rate_5 = serdes_rate[5];
  assign serdes_rate_6 = serdes_rate[6];
  assign serdes_rate_7 = serdes_rate[7];
  assign serdes_eq_0 = serdes_eq[0];
  assign serdes_eq_1 = serdes_eq[1];
  assign serdes_eq_2 = serdes_eq[2];
  assign serdes_eq_3 = serdes_eq[3];
  assign serdes_eq_4 = serdes_eq[4];
  assign serdes_eq_5 = serdes_eq[5];
  assign serdes_eq_6 = serdes_eq[6];
  assign serdes_eq_7 = serdes_eq[7];
  assign serdes_sig_det[0] = serdes_sig_det_0;
  assign serdes_sig_det[1] = serdes_sig_det_1;
  assign serdes_sig_det[2] = serdes_sig_det_2;
  assign serdes_sig_det[3] = serdes_sig_det_3;
  assign serdes_sig_det[4] = serdes_sig_det_4;
  assign serdes_sig_det[5] = serdes_sig_det_5;
  assign serdes_sig_det[6] = serdes_sig_det_6;
  assign serdes_sig_det[7] = serdes_sig_det_7;
  assign serdes_adapt_done[0] = serdes_adapt_done_0;
  assign serdes_adapt_done[1] = serdes_adapt_done_1;
  assign serdes_adapt_done[2] = serdes_adapt_done_2;
  assign serdes_adapt_done[3] = serdes_adapt_done_3;
  assign serdes_adapt_done[4] = serdes_adapt_done_4;
  assign serdes_adapt_done[5] = serdes_adapt_done_5;
  assign serdes_adapt_done[6] = serdes_adapt_done_6;
  assign serdes_adapt_done[7] = serdes_adapt_done_7;

  assign client_rx_data_0 = client_rx_data_pin[0];
  assign client_rx_data_1 = client_rx_data_pin[1];
  assign client_rx_data_2 = client_rx_data_pin[2];
  assign client_rx_data_3 = client_rx_data_pin[3];
  assign client_rx_data_4 = client_rx_data_pin[4];
  assign client_rx_data_5 = client_rx_data_pin[5];
  assign client_rx_data_6 = client_rx_data_pin[6];
  assign client_rx_data_7 = client_rx_data_pin[7];
  assign client_rx_valid_0 = client_rx_valid_pin[0];
  assign client_rx_valid_1 = client_rx_valid_pin[1];
  assign client_rx_valid_2 = client_rx_valid_pin[2];
  assign client_rx_valid_3 = client_rx_valid_pin[3];
  assign client_rx_valid_4 = client_rx_valid_pin[4];
  assign client_rx_valid_5 = client_rx_valid_pin[5];
  assign client_rx_valid_6 = client_rx_valid_pin[6];
  assign client_rx_valid_7 = client_rx_valid_pin[7];
  assign client_rx_last_0 = client_rx_last_pin[0];
  assign client_rx_last_1 = client_rx_last_pin[1];
  assign client_rx_last_2 = client_rx_last_pin[2];
  assign client_rx_last_3 = client_rx_last_pin[3];
  assign client_rx_last_4 = client_rx_last_pin[4];
  assign client_rx_last_5 = client_rx_last_pin[5];
  assign client_rx_last_6 = client_rx_last_pin[6];
  assign client_rx_last_7 = client_rx_last_pin[7];
  assign client_rx_ready_pin[0] = client_rx_ready_0;
  assign client_rx_ready_pin[1] = client_rx_ready_1;
  assign client_rx_ready_pin[2] = client_rx_ready_2;
  assign client_rx_ready_pin[3] = client_rx_ready_3;
  assign client_rx_ready_pin[4] = client_rx_ready_4;
  assign client_rx_ready_pin[5] = client_rx_ready_5;
  assign client_rx_ready_pin[6] = client_rx_ready_6;
  assign client_rx_ready_pin[7] = client_rx_ready_7;
  assign client_tx_data_pin[0] = client_tx_data_0;
  assign client_tx_data_pin[1] = client_tx_data_1;
  assign client_tx_data_pin[2] = client_tx_data_2;
  assign client_tx_data_pin[3] = client_tx_data_3;
  assign client_tx_data_pin[4] = client_tx_data_4;
  assign client_tx_data_pin[5] = client_tx_data_5;
  assign client_tx_data_pin[6] = client_tx_data_6;
  assign client_tx_data_pin[7] = client_tx_data_7;
  assign client_tx_valid_pin[0] = client_tx_valid_0;
  assign client_tx_valid_pin[1] = client_tx_valid_1;
  assign client_tx_valid_pin[2] = client_tx_valid_2;
  assign client_tx_valid_pin[3] = client_tx_valid_3;
  assign client_tx_valid_pin[4] = client_tx_valid_4;
  assign client_tx_valid_pin[5] = client_tx_valid_5;
  assign client_tx_valid_pin[6] = client_tx_valid_6;
  assign client_tx_valid_pin[7] = client_tx_valid_7;
  assign client_tx_frame_pin[0] = client_tx_frame_0;
  assign client_tx_frame_pin[1] = client_tx_frame_1;
  assign client_tx_frame_pin[2] = client_tx_frame_2;
  assign client_tx_frame_pin[3] = client_tx_frame_3;
  assign client_tx_frame_pin[4] = client_tx_frame_4;
  assign client_tx_frame_pin[5] = client_tx_frame_5;
  assign client_tx_frame_pin[6] = client_tx_frame_6;
  assign client_tx_frame_pin[7] = client_tx_frame_7;
  assign client_tx_ready_0 = client_tx_ready_pin[0];
  assign client_tx_ready_1 = client_tx_ready_pin[1];
  assign client_tx_ready_2 = client_tx_ready_pin[2];
  assign client_tx_ready_3 = client_tx_ready_pin[3];
  assign client_tx_ready_4 = client_tx_ready_pin[4];
  assign client_tx_ready_5 = client_tx_ready_pin[5];
  assign client_tx_ready_6 = client_tx_ready_pin[6];
  assign client_tx_ready_7 = client_tx_ready_pin[7];
  assign client_tx_last_0 = client_tx_last_pin[0];
  assign client_tx_last_1 = client_tx_last_pin[1];
  assign client_tx_last_2 = client_tx_last_pin[2];
  assign client_tx_last_3 = client_tx_last_pin[3];
  assign client_tx_last_4 = client_tx_last_pin[4];
  assign client_tx_last_5 = client_tx_last_pin[5];
  assign client_tx_last_6 = client_tx_last_pin[6];
  assign client_tx_last_7 = client_tx_last_pin[7];

  assign tx_rst_n_pin[0] = tx_rst_n_0;
  assign tx_rst_n_pin[1] = tx_rst_n_1;

  // CORE AND APB DOMAINS
  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux u_apb_clock_mux (
    .clk_func  (apb_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_root)
  );

  reset_sync u_core_reset (
    .clk       (core_clk_root),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk_root),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  assign group_rst[0] = core_rst || grp_rst[0];
  assign group_rst[1] = core_rst || grp_rst[1];

  // TRANSMIT CLOCKS
  // The top has no logic on the quad clocks, so they only pass a mux on their way to the lanes.
  clock_mux u_tx0_clock_mux (
    .clk_func  (tx_clk_0),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clk_root[0])
  );

  clock_mux u_tx1_clock_mux (
    .clk_func  (tx_clk_1),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clk_root[1])
  );

  // LANES
  for (genvar n = 0; n < 8; n++) begin : g_lane
    localparam int G = n / 4;

    clock_mux u_rx_clock_mux (
      .clk_func  (rx_clk_pin[n]),
      .clk_scan  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clk_root[n])
    );

    reset_sync u_rx_reset (
      .clk       (rx_clk_root[n]),
      .arst_n    (rx_rst_n_pin[n]),
      .test_mode (test_mode),
      .rst       (rx_rst[n])
    );

    pcs_lane u_lane (
      .rx_clk            (rx_clk_root[n]),
      .rx_rst_n          (rx_rst_n_pin[n]),
      .pma_rx_data       (pma_rx_data[n]),
      .tx_clk            (tx_clk_root[G]),
      .tx_rst_n          (tx_rst_n_pin[G]),
      .pma_tx_data       (pma_tx_data[n]),
      .serdes_rate       (serdes_rate[n]),
      .serdes_eq         (serdes_eq[n]),
      .serdes_sig_det    (serdes_sig_det[n]),
      .serdes_adapt_done (serdes_adapt_done[n]),
      .core_clk          (core_clk_root),
      .core_rst_n        (core_rst_n),
      .lane_id           (3'(n)),
      .cfg_mode_128      (cfg_mode_128[G]),
      .cfg_marker_period (cfg_marker_period[G]),
      .grp_rst           (grp_rst[G]),
      .grp_rst_req       (grp_rst_req[n]),
      .dsk_valid         (dsk_valid[n]),
      .dsk_data0         (dsk_data0[n]),
      .dsk_data1         (dsk_data1[n]),
      .dsk_locked        (dsk_locked[n]),
      .dsk_rst           (dsk_rst[n]),
      .dec_in_valid      (dec_in_valid[n]),
      .dec_in_data       (dec_in_data[n]),
      .dly_wr_en         (dly_wr_en[n]),
      .dly_wr_addr       (dly_wr_addr[n]),
      .dly_wr_data       (dly_wr_data[n]),
      .dly_rd_en         (dly_rd_en[n]),
      .dly_rd_addr       (dly_rd_addr[n]),
      .dly_rd_data       (dly_rd_data[n]),
      .client_rx_data    (client_rx_data[n]),
      .client_rx_valid   (client_rx_valid[n]),
      .client_rx_last    (client_rx_last[n]),
      .client_rx_ready   (client_rx_ready[n]),
      .client_tx_data    (client_tx_data[n]),
      .client_tx_valid   (client_tx_valid[n]),
      .client_tx_frame   (client_tx_frame[n]),
      .client_tx_ready   (client_tx_ready[n]),
      .client_tx_last    (client_tx_last[n]),
      .enc_out_valid     (enc_out_valid[n]),
      .enc_out_data      (enc_out_data[n]),
      .enc_out_ready     (enc_out_ready[n]),
      .txd_wr_en         (txd_wr_en[n]),
      .txd_wr_addr       (txd_wr_addr[n]),
      .txd_wr_data       (txd_wr_data[n]),
      .txd_wr_ptr        (txd_wr_ptr[n]),
      .txd_rd_ptr        (txd_rd_ptr[n]),
      .txd_hold          (txd_hold[n]),
      .reg_req           (lane_req[n]),
      .reg_wr            (bus_wr),
      .reg_addr          (bus_addr),
      .reg_wdata         (bus_wdata),
      .reg_ack           (lane_ack[n]),
      .reg_err           (lane_err[n]),
      .reg_rdata         (lane_rdata[n]),
      .scan_clk          (scan_clk),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[6*n +: 6]),
      .scan_out          (scan_out[6*n +: 6])
    );

    deskew_fifo u_deskew (
      .rx_clk     (rx_clk_root[n]),
      .rx_rst     (rx_rst[n]),
      .dsk_valid  (dsk_valid[n]),
      .dsk_data0  (dsk_data0[n]),
      .dsk_data1  (dsk_data1[n]),
      .dsk_locked (dsk_locked[n]),
      .dsk_rst    (dsk_rst[n]),
      .core_clk   (core_clk_root),
      .core_rst   (group_rst[G]),
      .mode_128   (cfg_mode_128[G]),
      .rd_en      (fifo_rd_en[n]),
      .rd_addr    (fifo_rd_addr[n]),
      .rd_data    (fifo_rd_data[n]),
      .free_ptr   (fifo_free_ptr[n]),
      .wr_ptr     (fifo_wr_ptr[n]),
      .locked     (fifo_locked[n]),
      .flush      (fifo_flush[n])
    );

    delay_buffer u_delay (
      .clk         (core_clk_root),
      .rst         (core_rst),
      .dly_wr_en   (dly_wr_en[n]),
      .dly_wr_addr (dly_wr_addr[n]),
      .dly_wr_data (dly_wr_data[n]),
      .dly_rd_en   (dly_rd_en[n]),
      .dly_rd_addr (dly_rd_addr[n]),
      .dly_rd_data (dly_rd_data[n])
    );

    client_port_rx u_client_rx (
      .clk        (core_clk_root),
      .rst        (group_rst[G]),
      .lane_data  (client_rx_data[n]),
      .lane_valid (client_rx_valid[n]),
      .lane_last  (client_rx_last[n]),
      .lane_ready (client_rx_ready[n]),
      .pin_data   (client_rx_data_pin[n]),
      .pin_valid  (client_rx_valid_pin[n]),
      .pin_last   (client_rx_last_pin[n]),
      .pin_ready  (client_rx_ready_pin[n])
    );

    // The transmit port closes as soon as the lane's FIFO is held, which is a cycle ahead of the
    // lane's own transmit units, so no slot reaches the pins while they are in reset.
    assign tx_port_rst[n] = group_rst[G] || txd_hold[n];

    client_port_tx u_client_tx (
      .clk        (core_clk_root),
      .rst        (tx_port_rst[n]),
      .lane_data  (client_tx_data[n]),
      .lane_valid (client_tx_valid[n]),
      .lane_frame (client_tx_frame[n]),
      .lane_ready (client_tx_ready[n]),
      .lane_last  (client_tx_last[n]),
      .pin_data   (client_tx_data_pin[n]),
      .pin_valid  (client_tx_valid_pin[n]),
      .pin_frame  (client_tx_frame_pin[n]),
      .pin_ready  (client_tx_ready_pin[n]),
      .pin_last   (client_tx_last_pin[n])
    );
  end

  // GROUPS
  for (genvar g = 0; g < 2; g++) begin : g_group
    lane_aligner u_aligner (
      .clk           (core_clk_root),
      .rst           (group_rst[g]),
      .mode_128      (cfg_mode_128[g]),
      .fifo_rd_en    (fifo_rd_en[4*g +: 4]),
      .fifo_rd_addr  (fifo_rd_addr[4*g +: 4]),
      .fifo_rd_data  (fifo_rd_data[4*g +: 4]),
      .fifo_wr_ptr   (fifo_wr_ptr[4*g +: 4]),
      .fifo_free_ptr (fifo_free_ptr[4*g +: 4]),
      .fifo_locked   (fifo_locked[4*g +: 4]),
      .fifo_flush    (fifo_flush[4*g +: 4]),
      .dec_in_valid  (dec_in_valid[4*g +: 4]),
      .dec_in_data   (dec_in_data[4*g +: 4]),
      .aligned       (grp_aligned[g]),
      .align_fail    (grp_align_fail[g])
    );

    tx_distributor u_distributor (
      .clk           (core_clk_root),
      .rst           (group_rst[g]),
      .mode_128      (cfg_mode_128[g]),
      .enc_out_valid (enc_out_valid[4*g +: 4]),
      .enc_out_data  (enc_out_data[4*g +: 4]),
      .enc_out_ready (enc_out_ready[4*g +: 4]),
      .txd_wr_en     (txd_wr_en[4*g +: 4]),
      .txd_wr_addr   (txd_wr_addr[4*g +: 4]),
      .txd_wr_data   (txd_wr_data[4*g +: 4]),
      .txd_wr_ptr    (txd_wr_ptr[4*g +: 4]),
      .txd_rd_ptr    (txd_rd_ptr[4*g +: 4]),
      .txd_hold      (txd_hold[4*g +: 4])
    );
  end

  // REGISTERS
  apb_slave u_apb (
    .apb_clk         (apb_clk_root),
    .apb_rst         (apb_rst),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .core_clk        (core_clk_root),
    .core_rst        (core_rst),
    .core_hold       (core_hold),
    .xfer_req_toggle (xfer_req_toggle),
    .xfer_wr         (xfer_wr),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack_toggle (xfer_ack_toggle),
    .xfer_err        (xfer_err),
    .xfer_rdata      (xfer_rdata)
  );

  reg_bus u_reg_bus (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .hold            (core_hold),
    .xfer_req_toggle (xfer_req_toggle),
    .xfer_wr         (xfer_wr),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack_toggle (xfer_ack_toggle),
    .xfer_err        (xfer_err),
    .xfer_rdata      (xfer_rdata),
    .top_req         (top_req),
    .lane_req        (lane_req),
    .bus_wr          (bus_wr),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .top_ack         (top_ack),
    .top_err         (top_err),
    .top_rdata       (top_rdata),
    .lane_ack        (lane_ack),
    .lane_err        (lane_err),
    .lane_rdata      (lane_rdata)
  );

  top_regs u_top_regs (
    .clk               (core_clk_root),
    .rst               (core_rst),
    .reg_req           (top_req),
    .reg_wr            (bus_wr),
    .reg_addr          (bus_addr),
    .reg_wdata         (bus_wdata),
    .reg_ack           (top_ack),
    .reg_err           (top_err),
    .reg_rdata         (top_rdata),
    .grp_aligned       (grp_aligned),
    .grp_align_fail    (grp_align_fail),
    .lane_grp_rst_req  (grp_rst_req),
    .grp_rst           (grp_rst),
    .cfg_mode_128      (cfg_mode_128),
    .cfg_marker_period (cfg_marker_period)
  );

  // SCAN
  // The top's own chains 48 to 52 are stitched after placement.
  assign scan_out[52:48] = '0;

endmodule
