# Hold repair of the place-and-route tool also pads, by default, ends that meet the hold margin but
# only narrowly ("keeps slack in hand"). At the top's clock-tree stage (run pcs_top 15's database
# before repair, fast corner, flow constraints) 530 scan inputs got hold cells, and 445 of them met
# hold by 10 to 20 ps before the repair; with -hold_missed_only the same repair put cells before
# the 34 scan inputs that missed and inserted 2,533 cells instead of 3,264. The ends that miss are
# still repaired to the margin (HOLD_SLACK_MARGIN).
# Setup and hold are repaired in two calls, so that the delay cells that the level lets hold repair
# alone use (HOLD_DELAY_CELLS, barred by the flow's don't-use list) are open to the second only.
# Sourced by the top's clock-tree hook and global-route settings; it wraps the flow's repair helper.
if {![llength [info procs repair_timing_helper_padded]]} {
  rename repair_timing_helper repair_timing_helper_padded
  proc repair_timing_helper {args} {
    repair_timing_helper_padded {*}$args -setup
    if {[info exists ::env(HOLD_DELAY_CELLS)]} { unset_dont_use $::env(HOLD_DELAY_CELLS) }
    repair_timing_helper_padded {*}$args -hold -hold_missed_only
    if {[info exists ::env(HOLD_DELAY_CELLS)]} { set_dont_use $::env(HOLD_DELAY_CELLS) }
  }
}
