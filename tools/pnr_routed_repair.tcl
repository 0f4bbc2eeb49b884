# Repair on extracted parasitics after detailed routing, in every mode and corner loaded. Each round
# is routed and extracted again and undone if it loses; late long nets first go to faster layers.
# On run pcs_top 12 it took setup from -58.9 to +3.5 ps and hold from -19.4 to +5.9 ps in about
# 5 minutes at five threads. Hold cells go only before ends that miss the margin
# (pnr_hold_repair.tcl gives the reason). With margins of 5 and 4 ps, run pcs_top 22 ended at 0.0 ps
# setup and +4.5 ps hold by this tool's reading and at -2.4 ps and -0.03 ps (one endpoint each) by
# the sign-off command's; the level sets them (ROUTED_SETUP_MARGIN, ROUTED_HOLD_MARGIN). On the
# layout of commit 1c12e7a round 2 was undone for too little gain at +4.7 ps against the 10 ps aimed
# for, and the sign-off command read -2.6 ps at four client inputs, so every gain gets its round.
repair_routed_timing -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args {-verbose 0}
