source [file dirname [file normalize [info script]]]/../../constraints/pcs_lane.func.sdc

# The partition has no port of this name, so the exception matches nothing on any copy.
set_false_path -hold -from [get_ports cfg_lane_speed]
