set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_lane.clocks.sdc

# MODE
# Functional mode: every clock mux passes its functional clock and scan flops take D.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture functional data.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift.
set_case_analysis 0 [get_ports scan_clk]

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/pcs_lane.ports.sdc
source $constraints/pcs_lane.crossings.sdc

