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
# The sign-off command finds the shift mode's mean scan arrival among the lockup latches too, and read
# the client inputs' hold 20 to 38 ps below this session (run pcs_top 12: -21.9 ps at the fast corner
# against +5.9 ps here; with 30 ps taken off here, -9.5 ps against +0.6 ps). The repair takes those
# inputs 45 ps earlier.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -min -45 [get_ports {client_rx_ready_* client_tx_data_* client_tx_valid_* client_tx_frame_*}]
set_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# ROUTED REPAIR
# Setup, hold and slew are repaired on the extracted layout; each round is routed again and
# places its own fillers.
source $::env(PNR_ROUTED_REPAIR_TCL)
