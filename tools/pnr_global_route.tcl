# Setup repair on the global routes gives long late nets wider wires from the third signal layer up.
# Buffered on the thin layers alone, the register bus took 695 ps for the 700 um to lane 7 and missed
# by 111 ps; with this the same placement met with 147 ps to spare.
set_opt_config -wide_late_nets 2
# Hold repair before ends that miss the margin only (pnr_hold_repair.tcl).
source [file join [file dirname [info script]] pnr_hold_repair.tcl]
