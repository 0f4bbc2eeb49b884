source [file join [file dirname [info script]] top_layer_rc.tcl]

# SIGN-OFF MODES
# The routed repair below times the layout as sign-off does: each mode's own constraints, each at
# the slow and the fast corner. The flow's constraints are dropped with the default mode.
set constraints [file normalize [file join [file dirname [info script]] ../../constraints]]
set ::clock_tree_built 1
set_mode func
read_sdc $constraints/pcs_top.func.sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $constraints/pcs_top.shift.sdc
set_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# ROUTED REPAIR
# Setup, hold and slew are repaired on the extracted layout; each round is routed again and
# places its own fillers.
source $::env(PNR_ROUTED_REPAIR_TCL)
