source [file dirname [file normalize [info script]]]/../../constraints/pcs_top.func.sdc

# A setup uncertainty above the core_clk period leaves every core_clk path with negative slack.
set_clock_uncertainty -setup 900 [get_clocks core_clk]
