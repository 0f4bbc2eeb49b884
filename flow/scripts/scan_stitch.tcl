# Scan chains by location. Flops are grouped by the clock tree that reaches them, a flop that
# feeds only the next flop of a shift chain (a synchronizer, say) is kept just ahead of it, and each
# domain is walked row by row in a serpentine. A chain that enters another clock tree gets a
# lockup latch on the launching clock. The scan flop has only QN, so each link inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set band [ord::microns_to_dbu 5.4]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# CLOCK TREES
# Walk back from a clock pin through buffers, inverters and clock gates to the mux or port at the
# root of its domain.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
      set through [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set root [clock_root [[$driver findITerm $through] getNet]]
    } else {
      set root [$driver getName]
    }
  }
  set clock_roots($net) $root
  return $root
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops $inst
}

# SHIFT LINKS
foreach flop $flops {
  set qn [[$flop findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  set sinks [input_sinks $qn]
  if {[llength $sinks] != 1} continue
  set sink [lindex $sinks 0]
  set cell [$sink getInst]
  if {![is_scan_flop $cell]} {
    set outputs [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    set sinks [input_sinks [[lindex $outputs 0] getNet]]
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set cell [$sink getInst]
  }
  if {![is_scan_flop $cell] || [[$sink getMTerm] getName] ne "D" || $cell eq $flop} continue
  if {$domain($cell) ne $domain($flop) || [info exists previous($cell)]} continue
  set next($flop) $cell
  set previous($cell) $flop
}

# UNITS
set units {}
foreach flop $flops {
  if {[info exists previous($flop)] || [info exists taken($flop)]} continue
  set unit {}
  for {set member $flop} {$member ne "" && ![info exists taken($member)]} {set member [expr {[info exists next($member)] ? $next($member) : ""}]} {
    lappend unit $member
    set taken($member) 1
  }
  lappend units $unit
}
foreach flop $flops {
  if {![info exists taken($flop)]} {
    lappend units [list $flop]
    set taken($flop) 1
  }
}

# ORDER
# Each domain is walked in a serpentine. The largest domain (core_clk) is cut into pieces that
# stand between the others, so that every change of domain along a chain joins core_clk to another
# clock. Those are the pairs that the crossing constraints bound in functional mode, where the
# scan links are still timed.
set keyed {}
foreach unit $units {
  set head [lindex $unit 0]
  lassign [$head getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $domain($head) $row $along $unit]
}
set sorted [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]]
foreach entry $sorted {
  lappend by_domain([lindex $entry 0]) $entry
}
set largest ""
foreach name [array names by_domain] {
  if {$largest eq "" || [llength $by_domain($name)] > [llength $by_domain($largest)]} { set largest $name }
}
set others [lsort [lmap name [array names by_domain] {expr {$name eq $largest ? [continue] : $name}}]]
set pieces [expr {[llength $others] + 1}]
set size [expr {([llength $by_domain($largest)] + $pieces - 1) / $pieces}]
set ordered {}
for {set k 0} {$k < $pieces} {incr k} {
  lappend ordered {*}[lrange $by_domain($largest) [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
  if {$k < [llength $others]} { lappend ordered {*}$by_domain([lindex $others $k]) }
}

# CHAINS
# A chain opens and closes on flops of the largest domain, so that its head and tail, which meet
# the scan ports, are timed on core_clk. It closes between two such flops once it has its share,
# or earlier where the next place to close lies beyond the limit.
set total [llength $flops]
set target [expr {($total + $chain_count - 1) / $chain_count}]
if {$target > $chain_limit} {
  utl::error FLW 1 "Scan: $total flops need more than $chain_count chains of $chain_limit"
}
set count [llength $ordered]
set breaks {}
for {set i 0} {$i < $count - 1} {incr i} {
  if {[lindex $ordered $i 0] eq $largest && [lindex $ordered [expr {$i + 1}] 0] eq $largest} {
    lappend breaks $i
  }
}
lappend breaks [expr {$count - 1}]
set sizes [lmap entry $ordered {llength [lindex $entry 3]}]

set chains [lrepeat $chain_count {}]
set index 0
set filled 0
set next_break 0
for {set i 0} {$i < $count} {incr i} {
  lset chains $index [concat [lindex $chains $index] [lindex $ordered $i 3]]
  incr filled [lindex $sizes $i]
  if {$i != [lindex $breaks $next_break] || $index == $chain_count - 1} {
    if {$i == [lindex $breaks $next_break]} { incr next_break }
    continue
  }
  incr next_break
  if {$i == $count - 1} break
  set following [lindex $breaks $next_break]
  set ahead [tcl::mathop::+ 0 {*}[lrange $sizes [expr {$i + 1}] $following]]
  if {$filled >= $target * ($index + 1) || [llength [lindex $chains $index]] + $ahead > $chain_limit} {
    incr index
  }
}

# STITCH
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set port [expr {$first_port + $k}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set feed [$scan_in getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $feed
  }
  set last ""
  foreach flop $chain {
    if {$last ne "" && $domain($last) ne $domain($flop)} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set feed [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $feed
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $feed
    set feed [[$flop findITerm QN] getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $feed
    }
    set last $flop
  }

  # Scan outputs are tied low in the RTL; the tie gives way to a buffer from the chain's end.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  set out_net [odb::dbNet_create $block "scan_out_$port"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Scan chain %d: %d flops, from %s to %s" $k [llength $chain] [[lindex $chain 0] getName] [$last getName]]
}
puts "Scan: [llength $flops] flops in $chain_count chains, [llength $units] units, $lockups lockup latches"
foreach name [lsort [array names by_domain]] {
  puts "Scan domain $name: [llength $by_domain($name)] units"
}

# SUPPLY
global_connect
