source $::env(PNR_TOP_SETTINGS_TCL)
source [file join [file dirname [info script]] top_wire_rc.tcl]
source [file join [file dirname [info script]] partition_buffers.tcl]
