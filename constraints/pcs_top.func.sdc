set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_top.clocks.sdc

# MODE
# Functional mode: every clock mux passes its functional clock and scan flops take D.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture functional data.
set_case_analysis 0 [get_ports scan_en]

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/sram_derates.sdc
source $constraints/pcs_top.ports.sdc
source $constraints/pcs_top.crossings.sdc

# SCAN CLOCK
# scan_clk reaches only the partitions' shift-mode clock muxes and has no clock in this mode.
set_false_path -to [get_pins g_lane*/scan_clk]
