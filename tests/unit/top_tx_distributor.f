rtl/pcs_pkg.sv
rtl/tx_distributor.sv
tests/unit/top_tx_distributor_tb.sv
