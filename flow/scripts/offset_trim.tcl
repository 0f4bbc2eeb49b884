# SCHEDULED OFFSETS TRIMMED ON THE ROUTED LAYOUT
# The offset pins are trimmed after global routing, against the mean as the global routes read it.
# On the routed layout their rows then came out with worst pins 11 to 21 ps late (runs pcs_top 16 to
# 26) or, aimed 5 ps early, 12 to 24 ps early (run pcs_top 27), against 20 ps allowed. So each
# offset driver's chain is read here again with the extracted routed wires, against the mean arrival
# of every sink without an offset as the offset report takes it, and its buffers change threshold
# voltage, one at a time, until its pins lie within 4 ps of their target on average: RVT to LVT to
# SLVT where they are late, back where they are early. The cells keep their footprints, so nothing
# moves and no wire changes.
source [file join [file dirname [info script]] clock_chains.tcl]
set block [ord::get_db_block]
set tolerance 4.0

proc offset_parasitics {} {
  set spef [file join $::env(RESULTS_DIR) offset_trim.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Partition figures from the partition's clock report
set ::offset_trim_insertion {}
set ::offset_trim_sinks {}
set summary [open $::env(PARTITION_CLOCKS)]
while {[gets $summary line] >= 0} {
  if {[llength $line] % 2 || [lindex $line 0] ne "clock"} { error "unread line in $::env(PARTITION_CLOCKS): $line" }
  dict set ::offset_trim_insertion [lindex $line 1] [dict get [lrange $line 2 end] unscheduled_mean_ps]
  dict set ::offset_trim_sinks [lindex $line 1] [dict get [lrange $line 2 end] unscheduled_sinks]
}
close $summary

# OFFSET PINS
set rows {}
set ::offset_trim_names {}
set table [open $::env(CLOCK_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] row_level clock pattern offset
  if {$row_level ne $::env(DESIGN_NAME)} continue
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { error "clock offset $pattern matches no pin" }
  lappend rows [list $clock $offset $pins]
  foreach pin $pins { dict set ::offset_trim_names [get_full_name $pin] 1 }
}
close $table

# Late arrival of the rising edge at the slow corner, as the offset report reads it
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene [[lindex [sta::scenes] 0] name] -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin"
  }
  return $late
}

# Mean arrival of every sink without an offset: the level's registers and, for each partition
# clock pin, the partition's own sinks at the pin's arrival plus their mean insertion.
proc offset_mean {clock} {
  set total 0.0
  set count 0
  set scene [[lindex [sta::scenes] 0] name]
  dict for {pin -} [dict get [::clock_arrival::sinks $clock] $scene] {
    set name [get_full_name $pin]
    if {[dict exists $::offset_trim_names $name]} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set total [expr {$total + [late_arrival $name $clock]}]
    incr count
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {![dict exists $::offset_trim_insertion $port]} continue
      if {[catch {late_arrival [$iterm getName] $clock} arrival]} continue
      set sinks [dict get $::offset_trim_sinks $port]
      set total [expr {$total + $sinks * ($arrival + [dict get $::offset_trim_insertion $port])}]
      incr count $sinks
    }
  }
  if {!$count} { error "no sinks of $clock without an offset" }
  expr {$total / $count}
}

# Chain of an offset driver: its own buffer and the delay buffers straight ahead of it
proc offset_chain {driver} {
  set chain [list $driver]
  set cell $driver
  while {1} {
    set net [[$cell findITerm A] getNet]
    set up ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set up [$iterm getInst] }
    }
    if {$up eq "" || ![string match clock_delay_* [$up getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $up
    set cell $up
  }
  return $chain
}

proc vt_step {master direction} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  [ord::get_db] findMaster $base[lindex $order $index]
}

offset_parasitics
set means {}
set changed 0
set results {}
foreach row $rows {
  lassign $row clock offset pins
  if {![dict exists $means $clock]} { dict set means $clock [offset_mean $clock] }
  set target [expr {[dict get $means $clock] + $offset}]
  # Pins by their driver
  set groups {}
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { error "[get_full_name $pin] has no driver" }
    dict lappend groups [$driver getName] [$iterm getName]
  }
  dict for {name names} $groups {
    set chain [offset_chain [$block findInst $name]]
    for {set step 0} {$step < 2 * [llength $chain]} {incr step} {
      set arrivals [lmap pin $names { late_arrival $pin $clock }]
      set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      if {abs($error) <= $tolerance} break
      # Late: the next buffer down the chain to a faster threshold; early: back to a slower one.
      set direction [expr {$error > 0 ? 1 : -1}]
      set swapped 0
      foreach cell [expr {$direction > 0 ? $chain : [lreverse $chain]}] {
        set next [vt_step [$cell getMaster] $direction]
        if {$next eq "" || $next eq "NULL"} continue
        set before [$cell getMaster]
        $cell swapMaster $next
        set now [expr {[tcl::mathop::+ {*}[lmap pin $names { late_arrival $pin $clock }]] / [llength $names] - $target}]
        if {abs($now) >= abs($error)} {
          $cell swapMaster $before
          continue
        }
        incr changed
        set swapped 1
        break
      }
      if {!$swapped} break
    }
    set arrivals [lmap pin $names { late_arrival $pin $clock }]
    lappend results [expr {[tcl::mathfunc::max {*}$arrivals] - $target}] [expr {[tcl::mathfunc::min {*}$arrivals] - $target}]
  }
}
puts [format "Offset trim: %d threshold changes, pins now %.1f to %.1f ps from their targets (routed layout, slow corner)" \
  $changed [tcl::mathfunc::min {*}$results] [tcl::mathfunc::max {*}$results]]
