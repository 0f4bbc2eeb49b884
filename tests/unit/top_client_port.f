rtl/client_port_rx.sv
rtl/client_port_tx.sv
tests/unit/top_client_port_tb.sv
