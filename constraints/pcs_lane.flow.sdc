set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_lane.clocks.sdc

# MODE
# test_mode and scan_en stay free here, so every flop also sees scan_clk through its domain mux.
# Repair then pads hold on the shift paths, those between flops of different functional domains
# too, which the functional clocks alone leave untimed. The shift mode checks them at scan_clk.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The domain muxes pass either the functional clocks or scan_clk, never both at once.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group {core_clk rx_clk tx_clk}

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/pcs_lane.ports.sdc
source $constraints/pcs_lane.crossings.sdc

# SCAN PORTS
# The chain ends are also timed against scan_clk, as the shift mode times them, so that repair pads
# their hold into the first flop and out of the last flop of each chain.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -add_delay -max 1500 [get_ports scan_in*]
set_input_delay {*}$scan -add_delay -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -add_delay -max 1500 [get_ports scan_out*]
set_output_delay {*}$scan -add_delay -min 0 [get_ports scan_out*]

# TEST MODE
# test_mode is static within a test. Timed against scan_clk like the chain ends, it constrains the
# test enables of the transmit FIFO's clock gates, which would otherwise be unconstrained endpoints.
set_input_delay {*}$scan -max 1500 [get_ports test_mode]
set_input_delay {*}$scan -min 0 [get_ports test_mode]

# SCAN ENABLE
set_input_delay {*}$core -max 250 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# In the flow scan_en only needs a buffer tree; its paths into the lane clocks' flops are bounded
# by one lane-clock period, since shift times them at scan_clk.
set_max_delay 1384 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {rx_clk tx_clk}]
