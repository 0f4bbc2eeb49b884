{
  "top": "pcs_lane",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/lane_regs.sv",
    "rtl/link_sequencer.sv",
    "rtl/pcs_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_corrector.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_kes.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rx_frontend.sv",
    "rtl/rx_transcoder.sv",
    "rtl/sync_bit.sv",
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
      "port": "rx_clk",
      "period_ns": 1.384,
      "target_ns": 1.384
    },
    {
      "port": "tx_clk",
      "period_ns": 1.384,
      "target_ns": 1.384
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_lane_tb",
    "files": [
      "tb/model/rs_model_pkg.sv",
      "tb/model/pcs_model_pkg.sv",
      "tb/pcs_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=rate128 +seed=2",
      "+test=lock +seed=3",
      "+test=registers +seed=4",
      "+test=resets +seed=5",
      "+test=shift +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/pcs_model_pkg.sv",
  "macros": [],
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
