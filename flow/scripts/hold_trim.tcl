# HOLD CELLS TAKEN BACK ON THE ROUTED LAYOUT
# Hold is repaired at the clock-tree stage on placement estimates and again on the global routes,
# and both read hold worse than the routed layout does: on run pcs_top 17, read with the extracted
# routed wires in both modes and at both corners, one hold cell in ten sampled lay on paths that
# met hold by 30 to 60 ps (the mode of 729 samples was 40 to 50 ps), where the repair aims at 4 ps.
# At the clock-tree stage of run pcs_top 15, for instance, a client input (client_tx_data_3[17])
# read -53.3 ps against a register 59 ps later than its reference and got six cells; the routed
# layout put the two registers 32 ps apart and the input met by 67.4 ps with those cells.
# So each chain of hold cells is read here in every mode and corner loaded, and cells come out of
# it, the last first, while the paths through it keep HOLD_TRIM_KEEP ps of hold slack. Each chain
# is read after the chains before it were trimmed, so a path through two chains is not trimmed
# twice. The nets that changed are routed again, and the routed repair that follows mends what
# misses.
set keep $::env(HOLD_TRIM_KEEP)
if {![info exists ::env(FINISH_FILL_CELLS)] || $::env(FINISH_FILL_CELLS) eq ""} {
  error "hold_trim.tcl: FINISH_FILL_CELLS names no fill cells"
}
set block [ord::get_db_block]
set ::hold_trim_scenes [lmap scene [sta::scenes] { $scene name }]

proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The routed wires, extracted, as timing sees them
proc read_routed_parasitics {} {
  set spef [file join $::env(RESULTS_DIR) hold_trim.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# CHAINS
# A chain starts at a hold cell driven by anything else and runs on while a cell's only load is
# the next hold cell. A cell that drives a port or a cell that may not change stays.
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_hold_cell $driver]} continue
  set chain [list $inst]
  set cell $inst
  while {1} {
    set out [[$cell findITerm Y] getNet]
    set loads [net_loads $out]
    if {[llength [$out getBTerms]] || [$out isDoNotTouch] || [[[$cell findITerm A] getNet] isDoNotTouch]
        || [llength [lmap load $loads { expr {[[$load getInst] isDoNotTouch] ? 1 : [continue]} }]]} {
      # A cell that drives a port, or a cell or net that may not change, ends the chain before it.
      set chain [lrange $chain 0 end-1]
      break
    }
    if {[llength $loads] != 1 || ![is_hold_cell [[lindex $loads 0] getInst]]} break
    set cell [[lindex $loads 0] getInst]
    lappend chain $cell
  }
  if {[llength $chain]} { lappend chains $chain }
}

# Worst hold slack through a pin over every scene, and the path that sets it
proc worst_hold {pin} {
  set worst ""
  set worst_scene ""
  foreach scene $::hold_trim_scenes {
    with_output_to_variable text { report_checks -path_delay min -scene $scene -through [get_pins $pin] -format end }
    foreach {- slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_scene $scene
      }
    }
  }
  list $worst $worst_scene
}

# Delay that each hold cell adds on the worst path: its time less the time before it
proc chain_delays {pin scene} {
  with_output_to_variable text { report_checks -path_delay min -scene $scene -through [get_pins $pin] -digits 3 }
  set delays {}
  set previous ""
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time name]} continue
    if {[regexp {^(hold[0-9]+)/Y$} $name -> cell] && $previous ne ""} {
      dict set delays $cell [expr {$time - $previous}]
    }
    set previous $time
  }
  return $delays
}

proc remove_hold_cell {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $out] {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  set wire [$in getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

read_routed_parasitics
global_route -start_incremental
set removed 0
set unread 0
foreach chain $chains {
  set head "[[lindex $chain 0] getName]/Y"
  lassign [worst_hold $head] slack scene
  if {$slack eq ""} {
    incr unread [llength $chain]
    continue
  }
  set budget [expr {$slack - $keep}]
  if {$budget <= 0} continue
  set delays [chain_delays $head $scene]
  foreach cell [lreverse $chain] {
    set name [$cell getName]
    if {![dict exists $delays $name]} break
    set delay [dict get $delays $name]
    if {$delay > $budget} break
    set budget [expr {$budget - $delay}]
    remove_hold_cell $cell
    incr removed
  }
}
set kept [expr {[tcl::mathop::+ 0 {*}[lmap chain $chains {llength $chain}]] - $removed - $unread}]
puts "Hold trim: [llength $chains] chains, $removed cells taken out, $kept kept, $unread on no timed path (kept), at least $keep ps kept in hand"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
# The cells' places are filled again: a row with a gap breaks its n-well off the taps.
filler_placement $::env(FINISH_FILL_CELLS)
