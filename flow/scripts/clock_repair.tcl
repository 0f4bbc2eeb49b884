# CONSTRAINTS ON THE BUILT TREE
# Port budgets follow the mean arrival of the built tree, so the constraints are read again
# before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}
if {[info exists ::env(CLOCK_OFFSET_TCL)]} {
  source $::env(CLOCK_OFFSET_TCL)
  # Port budgets count from the mean arrival, which the steps above moved.
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
