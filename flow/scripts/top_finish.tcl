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
# The sign-off command read the client inputs' hold in shift below this session by 20 to 38 ps on
# runs pcs_top 12 and 13 and by 3.9 ps on run pcs_top 14, once the partitions' pins were aligned in
# shift. The repair took those inputs 10 ps earlier until the layout of commit 1c12e7a, where the
# sign-off command read them 23 ps above this session (+49.6 ps at the fast corner) and four client
# inputs, held back by that margin, 2.6 ps short of setup in func. The hold margin of the repair
# (ROUTED_HOLD_MARGIN) now covers them alone.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -min 0 [get_ports {client_rx_ready_* client_tx_data_* client_tx_valid_* client_tx_frame_*}]
set_mode func
# The client inputs count from the mean core_clk arrival, which the sign-off command's extraction
# puts later than this session's (long clock wires, case C12 of the design review). On the layout of
# commit da85a7c four client_rx_ready paths read +10.4 ps here and -1.7 ps there, so the repair takes
# those inputs 12 ps later in func.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 412 [get_ports {client_rx_ready_* client_tx_data_* client_tx_valid_* client_tx_frame_*}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# DON'T-USE CELLS
# The flow bars its don't-use cells in its own stages, but not in this one, so the repairs below
# would take weak cells as buffers. The delay cells stay open to them for hold (HOLD_DELAY_CELLS).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)

# SCHEDULED OFFSETS
# The offset pins are trimmed on the routed layout by threshold voltage alone (offset_trim.tcl).
source [file join [file dirname [info script]] offset_trim.tcl]

# HOLD CELLS TAKEN BACK
# The earlier stages' hold cells that the routed layout does not need come out first
# (hold_trim.tcl); the routed repair below mends any path that then misses.
source [file join [file dirname [info script]] hold_trim.tcl]

# ROUTED REPAIR
# Setup, hold and slew are repaired on the extracted layout; each round is routed again and
# places its own fillers.
source $::env(PNR_ROUTED_REPAIR_TCL)

# FILL
# The routed repair's rounds take cells out and put others in; every gap it leaves is filled, since a
# row with a gap breaks its n-well off the taps (run pcs_top 22: 59 n-wells without a tap at LVS).
filler_placement $::env(FINISH_FILL_CELLS)
