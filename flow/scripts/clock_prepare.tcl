# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and up, so it is
# estimated on M5 to keep the builder from sizing for a wire three times too resistive.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Port buffering in placement leaves out clock ports and inputs under case analysis. Each input
# that still meets logic directly gets a buffer at its pin here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc at_pin {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
  return [list $x $y]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength [lmap iterm $loads { expr {[is_buffer [$iterm getInst]] ? [continue] : $iterm} }]] == 0} continue
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $::port_buffer port_buffer_$name]
  $buffer setLocation {*}[at_pin $bterm]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $buffered setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  # Repair would otherwise remove a buffer whose port it can drive directly.
  $buffer setDoNotTouch 1
  puts "port buffer on [$bterm getName]"
}

# CLOCK MUXES AT THEIR PORTS
# The placer puts each root mux where its data pins pull it, tens of microns from the clock pin, and
# the tree then needs buffers before the mux. Each mux is moved next to its functional clock's pin.
proc clock_root_net {bterm} {
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
    set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
  }
  return $net
}

foreach clock [all_clocks] {
  if {[get_name $clock] eq "scan_clk"} continue
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} continue
    set bterm [$block findBTerm [get_full_name $source]]
    foreach iterm [[clock_root_net $bterm] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      puts "clock root [$inst getName] moved to the pin of [get_full_name $source]"
      $inst setLocation {*}[at_pin $bterm]
      $inst setPlacementStatus FIRM
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
detailed_placement

# SCHEDULED OFFSETS
# Each row of the offset table for this level becomes a latency on the matched register clock
# pins, which the tree builder then builds as skew. Macro clock pins are left to the step after the
# tree (CLOCK_OFFSET_TCL). A row that matches no pin stops the stage.
set level $::env(DESIGN_NAME)
set table [open $::env(CLOCK_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] row_level clock pattern offset
  if {$row_level ne $level} continue
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "clock offset $pattern matches no pin"
  }
  set registers [lmap pin $pins { expr {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock] ? [continue] : $pin} }]
  if {[llength $registers] == 0} continue
  puts "clock offset $offset ps on [llength $registers] pins of $clock: $pattern"
  set_clock_latency $offset $registers
}
close $table
