set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_top.clocks.sdc

# MODE
# Functional clocks only. scan_en stays free here, so placement and repair also see the shift paths
# between flops of one domain and pad their hold; the shift mode checks them at scan_clk.
set_case_analysis 0 [get_ports test_mode]
# The scan clock is held low outside shift.
set_case_analysis 0 [get_ports scan_clk]

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/sram_derates.sdc
source $constraints/pcs_top.ports.sdc
source $constraints/pcs_top.crossings.sdc

# SCAN ENABLE
set_input_delay {*}$core -max 250 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
