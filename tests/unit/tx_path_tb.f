rtl/pcs_pkg.sv
rtl/gf_pkg.sv
rtl/sync_bit.sv
rtl/xing_flush.sv
rtl/tx_transcoder.sv
rtl/tx_marker_insert.sv
rtl/rs_encoder.sv
rtl/tx_repack.sv
rtl/clock_gate.sv
rtl/tx_fifo.sv
tests/unit/tx_path_tb.sv
