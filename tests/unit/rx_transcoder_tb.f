rtl/pcs_pkg.sv
rtl/rx_transcoder.sv
tests/unit/rx_transcoder_tb.sv
