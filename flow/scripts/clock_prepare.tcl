# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so it is
# estimated on M5 to keep the builder from sizing for a wire three times too resistive.
set_wire_rc -clock -layer M5

# CLOCK MUXES AT THEIR PORTS
# The placer puts each root mux where its data pins pull it, tens of microns from the clock pin, and
# the tree then needs buffers before the mux. Each mux is moved next to its functional clock's pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} continue
    set bterm [$block findBTerm [get_full_name $source]]
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
      puts "clock root [$inst getName] moved to the pin of [get_full_name $source]"
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement

# SCHEDULED OFFSETS
# Each row of the offset table for this level becomes a latency on the matched clock pins, which
# the tree builder then builds as skew. A row that matches no pin stops the stage.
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
  puts "clock offset $offset ps on [llength $pins] pins of $clock: $pattern"
  set_clock_latency $offset $pins
}
close $table
