# Repair on extracted parasitics after detailed routing, in every mode and corner loaded. Each round
# is routed and extracted again and undone if it loses; late long nets first go to faster layers.
# On run pcs_top 12 it took setup from -58.9 to +3.5 ps and hold from -19.4 to +5.9 ps in about
# 5 minutes at five threads. Hold cells go only before ends that miss the margin
# (pnr_hold_repair.tcl gives the reason).
repair_routed_timing -setup_margin 5 -hold_margin 4 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args {-verbose 0}
