set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_lane.clocks.sdc

# MODE
# Functional clocks only. scan_en stays free here, so placement and repair also see the shift paths
# between flops of one domain and pad their hold; the shift mode checks them at scan_clk.
set_case_analysis 0 [get_ports test_mode]
# The scan clock is held low outside shift.
set_case_analysis 0 [get_ports scan_clk]

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/pcs_lane.ports.sdc
source $constraints/pcs_lane.crossings.sdc

# SCAN ENABLE
set_input_delay {*}$core -max 250 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# In the flow scan_en only needs a buffer tree; its paths into the lane clocks' flops are bounded
# by one lane-clock period, since shift times them at scan_clk.
set_max_delay 1384 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {rx_clk tx_clk}]
