# Gate for CI on a saved stage: every check that fails is counted and the run exits 1.
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "CHECK FAIL: $message"
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/$stage.odb
write_def $results/$stage.def
set block [ord::get_db_block]

# CONSTRAINTS
# Every query of the SDC must find something; -quiet queries are left to the SDC's own logic.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $::unmatched {
  fail "[file tail $::env(SDC_FILE)]: $query matches nothing"
}

# TIMING SETUP
source $platform/setRC.tcl
estimate_parasitics -placement
# The flow constraints clock every register with both its functional clock and scan_clk, through the
# domain muxes, on purpose; only the modes of sign-off are held to one clock a register.
set clock_checks [expr {[string match *.flow.sdc $::env(SDC_FILE)] ? {-no_clock} : {-no_clock -multiple_clock}}]
set setup_report [sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints {*}$clock_checks -loops -generated_clocks}]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} { fail "[file tail $::env(SDC_FILE)]: check_setup: $line" }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" ; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# CELLS
# Before detailed placement only the macros can be judged.
if {[string match 3_place* $stage] || [string index $stage 0] > 3} {
  if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
}

# FIGURES
foreach corner {slow fast} {
  puts [format "FIGURE %s setup_wns %.1f tns %.1f hold_wns %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
puts [format "FIGURE cells %d area_um2 %.0f utilization %.3f slvt_share %.3f" $cells $area [expr {$area / $core_area}] [expr {double($slvt) / $cells}]]
if {$slvt > 0.35 * $cells} { fail "SLVT cells are [expr {100 * $slvt / $cells}]% of the cells" }

if {[llength $failures]} {
  puts "CHECK: [llength $failures] failures"
  exit 1
}
puts "CHECK PASS: $stage with [file tail $::env(SDC_FILE)]"
