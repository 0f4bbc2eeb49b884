{
  "top": "pcs_top",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/apb_slave.sv",
    "rtl/client_port_rx.sv",
    "rtl/client_port_tx.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_buffer.sv",
    "rtl/deskew_fifo.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_regs.sv",
    "rtl/link_sequencer.sv",
    "rtl/pcs_lane.sv",
    "rtl/pcs_top.sv",
    "rtl/reg_bus.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_corrector.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_kes.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rx_frontend.sv",
    "rtl/rx_transcoder.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/top_regs.sv",
    "rtl/tx_distributor.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_marker_insert.sv",
    "rtl/tx_repack.sv",
    "rtl/tx_transcoder.sv",
    "rtl/xing_flush.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_top_tb",
    "files": [
      "tb/model/rs_model_pkg.sv",
      "tb/model/pcs_model_pkg.sv",
      "tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=skew128 +m=5 +seed=2",
      "+test=skew128 +m=6 +seed=3",
      "+test=uncorrectable +seed=4",
      "+test=core_reset +seed=5",
      "+test=domain_reset +seed=6",
      "+test=negotiate +seed=7",
      "+test=relock +seed=8",
      "+test=backpressure +seed=9",
      "+test=registers +seed=10",
      "+test=capture +seed=11",
      "+test=tx_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/pcs_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pcs_lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
