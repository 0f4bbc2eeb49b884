rtl/pcs_pkg.sv
rtl/gf_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/xing_flush.sv
rtl/link_sequencer.sv
rtl/lane_regs.sv
rtl/rx_frontend.sv
rtl/rs_syndrome.sv
rtl/rs_kes.sv
rtl/rs_chien_forney.sv
rtl/rs_corrector.sv
rtl/rs_decoder.sv
rtl/tx_transcoder.sv
rtl/tx_marker_insert.sv
rtl/rs_encoder.sv
rtl/tx_repack.sv
rtl/clock_gate.sv
rtl/tx_fifo.sv
rtl/rx_transcoder.sv
rtl/pcs_lane.sv
tests/unit/ctl_pcs_lane_tb.sv
