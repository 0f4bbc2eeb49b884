rtl/pcs_pkg.sv
rtl/sync_bit.sv
rtl/xing_flush.sv
rtl/clock_gate.sv
rtl/tx_fifo.sv
tests/unit/tx_fifo_tb.sv
