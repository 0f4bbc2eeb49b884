source [file dirname [file normalize [info script]]]/../../constraints/pcs_lane.func.sdc

# A 200 ps source latency on core_clk takes every core_clk sink past the 595 ps insertion limit.
set_clock_latency -source 200 [get_clocks core_clk]
