# Run as: gatesyn tools/synth/synth.tcl TOP OUT_DIR SDC SOURCES..
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
# Slow corner, three thresholds; RVT first so that it sets the units and wins ties.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
# Hardened partitions are read as cells from their own timing views.
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# The small-drive cells crowd the pins and the platform bars them in layout too. DFFHQx4 and
# DFFLQx4 have no scan twin with the same output, and scan flops, lockups and the larger clock
# gates are placed by the flow alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# REGISTERS
# Registers keep their source names and polarity, so the sign-off RTL check and the scan swap see
# every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

# DESIGN
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# BUILD
synthesize -effort medium -stages $out/stages -removed $out/removed.txt
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
