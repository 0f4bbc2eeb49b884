rtl/pcs_pkg.sv
rtl/sync_bit.sv
rtl/xing_flush.sv
models/fakeregfile_64x64.sv
rtl/sram_64x64.sv
rtl/deskew_fifo.sv
rtl/lane_aligner.sv
tests/unit/top_lane_aligner_tb.sv
