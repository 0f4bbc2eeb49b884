set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "REPORT FAIL: $message"
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "REPORT FAIL: missing input $path"
    exit 1
  }
}

set mode $::env(MODE)
set corner $::env(CORNER)
# The sign-off command names its extractions by the kit's corners.
set extraction [dict get {slow SS fast FF} $corner]
set top_out $::env(TOP_SIGNOFF)
set lane_out $::env(LANE_SIGNOFF)
set partition_master $::env(PARTITION_MASTER)
foreach path [list $top_out/layout/final.v $lane_out/layout/final.v $top_out/parasitics/$extraction.spef $lane_out/parasitics/$extraction.spef $::env(SDC_FILE) $::env(PARTITION_SDC_FILE)] {
  require_file $path
}

# LIBRARIES
# One corner a session. The register files have a typical view only, which the constraints derate.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  require_file $lef
  read_lef $lef
}
set libraries $::env([string toupper $corner]_LIBS)
if {[llength $libraries] == 0} {
  puts "REPORT FAIL: no libraries for the $corner corner"
  exit 1
}
foreach lib $libraries {
  require_file $lib
  read_liberty $lib
}

# NETLISTS
# The partition's netlist comes first, so that the top links its module rather than a black box.
read_verilog $lane_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design -hier $::env(DESIGN)
# Linking keeps the hierarchy and gives every copy after the first a module of its own
# (pcs_lane_NAME), so copies are found among the top's children by either name.
set partitions {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  set module [get_property $child ref_name]
  if {$module eq $partition_master || [string match "${partition_master}_*" $module]} { lappend partitions $child }
}
$children finish
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  fail "[llength $partitions] copies of $partition_master in the top, not $::env(PARTITION_COUNT)"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARTITION EXCEPTIONS
# The top's constraints see each copy as a block and hold nothing inside it. Every copy gets the
# exceptions of the partition's constraints of the same mode, by its instance path. The count must be
# the top's own plus the partition's for every copy, so an exception that matches nothing on one copy
# fails the run.
source [file join [file dirname [file normalize [info script]]] flat_exceptions.tcl]
if {[catch {
  set top_records [flat_exceptions::read_constraints $::env(SDC_FILE)]
  set lane_records [flat_exceptions::read_constraints $::env(PARTITION_SDC_FILE)]
  lassign [flat_exceptions::check_top $top_records] top_held top_problems
  lassign [flat_exceptions::carry_to_copies $lane_records $partitions] carried lane_problems
} message]} {
  puts "REPORT FAIL: partition exceptions not carried: $message"
  exit 1
}
foreach problem [concat $top_problems $lane_problems] {
  fail $problem
}
set top_count [llength [flat_exceptions::exceptions $top_records]]
set lane_count [llength [flat_exceptions::exceptions $lane_records]]
set expected [expr {$top_count + $::env(PARTITION_COUNT) * $lane_count}]
set held [expr {$top_held + $carried}]
puts "exceptions: $top_held of the top's $top_count held, $carried carried into [llength $partitions] copies ($lane_count each in [file tail $::env(PARTITION_SDC_FILE)])"
puts "left to the top's constraints: [flat_exceptions::left_to_top $lane_records]"
set verdict [expr {$held == $expected ? "PASS" : "FAIL"}]
puts [format "FIGURE flat_exceptions_%s_%s %d limit %d %s" $mode $corner $held $expected $verdict]
if {$verdict eq "FAIL"} {
  fail "$held exceptions in the flat design, not $expected"
}

# DOMAIN MUXES IN SHIFT
# In shift the top drives scan_clk into each copy's functional clock pins as well as into its scan_clk
# pin. The copy's domain mux is an OA222 with Y = (A1 | A2) & (B1 | B2) & (C1 | C2), where A2 and C1
# take scan_clk, B2 and C2 the functional clock, A1 the inverted test_mode and B1 test_mode. With
# test_mode at 1 that is Y = A2 & (C1 | C2), and since A2 and C1 are one net, the functional clock
# cannot change Y. The timer does not see that the two pins are one net and clocks the copy's
# registers through both inputs, so the functional inputs' arcs are disabled, on every copy.
if {$mode eq "shift"} {
  set disabled 0
  foreach partition $partitions {
    set copy [string map {[ \\[ ] \\]} [get_full_name $partition]]
    foreach port {core_clk rx_clk tx_clk} {
      set buffer_net [get_nets -quiet $copy/${port}_buffered]
      set muxes {}
      foreach pin [get_pins -quiet -of_objects $buffer_net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match OA222* [get_property $cell ref_name]]} continue
        set name [string map {[ \\[ ] \\]} [get_full_name $cell]]
        set scan_a [get_full_name [get_nets -of_objects [get_pins $name/A2]]]
        set scan_c [get_full_name [get_nets -of_objects [get_pins $name/C1]]]
        set func_b [get_full_name [get_nets -of_objects [get_pins $name/B2]]]
        set func_c [get_full_name [get_nets -of_objects [get_pins $name/C2]]]
        if {$scan_a ne $scan_c || $func_b ne $func_c} continue
        dict set muxes $name 1
      }
      if {[dict size $muxes] != 1} {
        fail "[dict size $muxes] domain muxes behind $copy/$port, not 1"
        continue
      }
      set mux [lindex [dict keys $muxes] 0]
      set_disable_timing -from B2 -to Y [get_cells $mux]
      set_disable_timing -from C2 -to Y [get_cells $mux]
      incr disabled
    }
  }
  puts "functional clock inputs disabled at $disabled domain muxes of [llength $partitions] copies"
}

# PARASITICS
read_spef $top_out/parasitics/$extraction.spef
source $::env(PARTITION_SPEF_READER)
foreach partition $partitions {
  read_partition_spef [get_full_name $partition] $lane_out/parasitics/$extraction.spef
}
puts "[llength $partitions] copies of $partition_master with [file tail $lane_out/parasitics/$extraction.spef], $mode mode, $corner corner"

# Drivers without parasitics are counted but not judged: outputs that drive no wire (the adders' CON)
# are among them.
report_parasitic_annotation

# SLACK
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst > 1e20} {
    fail "no $check check is timed in $mode at $corner"
    continue
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "FIGURE flat_%s_wns_ps_%s_%s %.1f limit 0 %s" $check $mode $corner $worst $verdict]
  puts [format "FIGURE flat_%s_tns_ps_%s_%s %.1f limit 0 %s" $check $mode $corner $total $verdict]
  if {$verdict eq "FAIL"} {
    fail [format "%s slack %.1f ps in %s at %s" $check $worst $mode $corner]
    report_checks -path_delay $side -group_path_count 3 -format end
    report_checks -path_delay $side -format full_clock_expanded -fields {cap slew} -digits 1
  }
}

if {[llength $failures]} {
  puts "REPORT FAIL: flat timing, $mode mode, $corner corner, [llength $failures] failures"
  exit 1
}
puts "REPORT PASS: flat timing, $mode mode, $corner corner"
