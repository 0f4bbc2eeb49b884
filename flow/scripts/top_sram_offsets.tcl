# SRAM CLOCK OFFSETS
# The tree builder balances the SRAM clock pins with the registers. Each pin named in the offset
# table is then moved to the core clock tree's net whose arrival comes nearest the registers' mean
# arrival plus the pin's offset, among the nets driven within reach of the pin.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 80]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The tree nets carry scan_clk too, so the core clock's own rising arrival is read, midway between
# early and late, at the first (slow) corner.
set ::offset_scene [[lindex [sta::scenes] 0] name]
proc arrival_at {iterm} {
  with_output_to_variable text [list report_arrival -scene $::offset_scene -digits 3 [get_pins [$iterm getName]]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [$iterm getName]"
  }
  expr {($early + $late) / 2}
}

# CANDIDATE NETS
# The nets of the core clock's tree, found by walking down from the root mux through the
# builder's buffers.
set candidates {}
set pending [list [clock_root_net [$block findBTerm core_clk]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [driver_of $net]
  if {$driver ne "" && ![catch {arrival_at $driver} arrival]} {
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
  } elseif {$driver ne ""} {
    puts "no arrival at [$driver getName]: $arrival"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[string match BUF* [[$inst getMaster] getName]] || $net eq [clock_root_net [$block findBTerm core_clk]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set arrivals [::clock_arrival::sinks core_clk]
set mean [::clock_arrival::mean [dict get $arrivals $::offset_scene]]
puts "core_clk register mean arrival [format %.1f $mean] ps, [llength $candidates] tree nets"

set table [open $::env(CLOCK_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] row_level clock pattern offset
  if {$row_level ne $::env(DESIGN_NAME) || $clock ne "core_clk"} continue
  set pins [get_pins -quiet $pattern]
  set target [expr {$mean + $offset}]
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set box [[$iterm getInst] getBBox]
    set px [expr {[$box xMin]}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      if {abs($x - $px) + abs($y - $py) > $reach} continue
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss] }
    }
    if {$best eq ""} { error "no clock net within reach of [get_full_name $pin]" }
    $iterm disconnect
    $iterm connect [lindex $best 0]
  }
}
close $table
estimate_parasitics -placement
