set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_lane.clocks.sdc

# MODE
# Functional mode: every clock mux passes its functional clock and scan flops take D.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture functional data.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift. Left free, it would give the view clock-gating checks at
# the domain muxes, which the top could only meet by clocking its scan_clk port in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# No driving cells here: the timing model would add the clock port's driver to every arc.
source $constraints/derates.sdc
source $constraints/pcs_lane.ports.sdc
source $constraints/pcs_lane.crossings.sdc

# ASYNCHRONOUS INPUTS
# The view carries no check on the raw resets and SerDes status. A check there has no clocked
# arrival at the top, where it counts as an unconstrained endpoint, so the top bounds its wire to
# these pins with a maximum delay instead, and this level bounds the rest.
set_false_path -from [get_ports {core_rst_n rx_rst_n tx_rst_n serdes_sig_det serdes_adapt_done}]
