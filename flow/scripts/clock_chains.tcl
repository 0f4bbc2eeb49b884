# Clock arrivals are read at the first (slow) corner, midway between early and late.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [[lindex [sta::scenes] 0] name] -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Buffers go in one at a time between the pin's net and the pin, each read again, until the next
# one would overshoot the delay asked for.
proc unique_name {base} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${base}_$count] ne "NULL" || [$block findNet ${base}_${count}_net] ne "NULL"} { incr count }
  return ${base}_$count
}

proc delay_pin {iterm clock delay master tag} {
  set block [ord::get_db_block]
  set pin [$iterm getName]
  set start [clock_arrival $pin $clock]
  set added 0.0
  set count 0
  set location [[$iterm getInst] getLocation]
  if {[info exists ::delay_location]} { set location $::delay_location }
  while {1} {
    set name [unique_name clock_delay_$tag]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    estimate_parasitics -placement
    set now [expr {[clock_arrival $pin $clock] - $start}]
    incr count
    if {$now >= $delay || $count >= 40} {
      if {$now - $delay > $delay - $added} {
        # The last buffer overshot by more than the one before fell short, so it comes out again.
        $iterm disconnect
        $iterm connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr count -1
        set now $added
      }
      break
    }
    set added $now
  }
  estimate_parasitics -placement
  puts [format "%s: %d buffers, %.1f ps of %.1f ps asked" $pin $count $now $delay]
  return $now
}

# Delay buffers straight ahead of the pin come out one at a time while the delay left to take away
# is more than half of the next one's.
proc undelay_pin {iterm clock excess} {
  set block [ord::get_db_block]
  set pin [$iterm getName]
  set start [clock_arrival $pin $clock]
  set removed 0.0
  set now 0.0
  set count 0
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set upstream [[$driver findITerm A] getNet]
    set location [$driver getLocation]
    set master [$driver getMaster]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set now [expr {$start - [clock_arrival $pin $clock]}]
    incr count
    if {$now >= $excess - 4 || $now - $excess > $excess - $removed} {
      if {$now - $excess > $excess - $removed} {
        # The last buffer taken out goes back in where it stood.
        set buffer [odb::dbInst_create $block $master [unique_name clock_delay_trim]]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set back [odb::dbNet_create $block [$buffer getName]_net]
        $back setSigType CLOCK
        $iterm disconnect
        $iterm connect $back
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $back
        incr count -1
        set now $removed
      }
      break
    }
    set removed $now
  }
  estimate_parasitics -placement
  puts [format "%s: %d buffers out, %.1f ps of %.1f ps asked" $pin $count $now $excess]
  return $now
}

# A place for a buffer that drives a macro's pin: just outside the macro, level with the pin. Placed
# on the pin itself, the legalizer moved such buffers up to 250 um away.
proc pin_side_location {iterm} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set margin [ord::microns_to_dbu 3]
  if {([$pin xMin] + [$pin xMax]) / 2 - [$macro xMin] < ([$macro xMax] - [$macro xMin]) / 2} {
    return [list [expr {[$macro xMin] - $margin}] $y]
  }
  return [list [expr {[$macro xMax] + $margin}] $y]
}
