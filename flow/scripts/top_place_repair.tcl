source [file join [file dirname [info script]] top_wire_rc.tcl]
# The flow bars its don't-use cells in its own stages, but not in this hook's stage. Without the bar
# the setup repair here took 7,300 small delay cells (HB1xp67) and other weak cells as buffers
# (run pcs_top 20; 3,800 of them were left at the end), which the hold report counts with the hold
# cells.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] place_repair.tcl]
