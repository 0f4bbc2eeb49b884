source [file join [file dirname [info script]] top_wire_rc.tcl]
source [file join [file dirname [info script]] place_repair.tcl]
