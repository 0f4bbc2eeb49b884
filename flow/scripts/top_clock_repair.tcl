source [file join [file dirname [info script]] top_wire_rc.tcl]
source $::env(PNR_HOLD_REPAIR_TCL)
source [file join [file dirname [info script]] clock_repair.tcl]
