rtl/pcs_pkg.sv
rtl/rx_frontend.sv
tests/unit/rx_frontend_tb.sv
