# One corner per session, because a session with several corners writes the slow clock-to-output
# into every view.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ABSTRACT_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# PARASITICS AND CLOCKS
# A routed partition is extracted and timed on its built tree, so the views carry its clock
# insertion; a placed one is estimated with ideal clocks.
set routed [string match {[56]_*} [file tail $::env(ABSTRACT_ODB)]]
set ::clock_tree_built $routed
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  # Without -for_timing the timer keeps ideal wires until the extraction is written and read back.
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $::env(ABSTRACT_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN).lef
}
