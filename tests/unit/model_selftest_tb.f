tb/model/rs_model_pkg.sv
tb/model/pcs_model_pkg.sv
tests/unit/model_selftest_tb.sv
