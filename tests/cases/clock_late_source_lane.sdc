source [file dirname [file normalize [info script]]]/../../constraints/pcs_lane.func.sdc

# A 600 ps source latency on core_clk takes every core_clk sink past the 595 ps insertion limit,
# whatever the partition's own tree adds.
set_clock_latency -source 600 [get_clocks core_clk]
