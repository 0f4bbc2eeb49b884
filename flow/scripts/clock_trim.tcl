# CLOCK TRIM AFTER GLOBAL ROUTE
# The SRAM offsets were built on placement estimates. Read with the global routes' parasitics, the
# SRAM clocks came up to 60 ps early (run pcs_top 09b), so they are measured again here, with the
# global routes, and trimmed by adding buffers to, or taking them from, the chains at the SRAM clock
# pins. The branch balance (partition pins against the top's registers) is measured again too, but
# with placement estimates: on run pcs_top 15 the global routes put the partition pins 45 to 52 ps
# later than placement did and the top's registers 8 ps later, so the trim delayed the top's branch
# by 64 ps; the extracted routed layout then had the top's registers 59 ps after the partitions'
# (mean 769.6 ps against pins at 424.8 to 439.5 ps plus 280.3 ps inside), where placement
# estimates had read the same branches 10 ps apart and both about 36 to 40 ps early. That trim
# alone set core_clk's insertion (794.0 ps) and skew (101.5 ps) there. Each change is sized with
# placement estimates. The changed nets are then routed again.
source [file join [file dirname [info script]] clock_chains.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
# Trims are small: a BUFx4f in SLVT takes about half the delay of the chains' RVT one.
set trim_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set tolerance 6.0
set scene [[lindex [sta::scenes] 0] name]

set partition_insertion {}
set summary [open $::env(PARTITION_CLOCKS)]
while {[gets $summary line] >= 0} {
  if {[llength $line] % 2 || [lindex $line 0] ne "clock"} { error "unread line in $::env(PARTITION_CLOCKS): $line" }
  dict set partition_insertion [lindex $line 1] [dict get [lrange $line 2 end] unscheduled_mean_ps]
  dict set partition_sinks [lindex $line 1] [dict get [lrange $line 2 end] unscheduled_sinks]
}
close $summary

# Partition clock pins below a branch buffer, found by walking down its buffers
proc branch_partition_pins {buffer} {
  set found {}
  set pending [list [[$buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::env(PARTITION_MASTER)} {
        lappend found $iterm
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc register_arrivals {clock} {
  set arrivals {}
  dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]] {
    set inst [[[ord::get_db_block] findITerm [get_full_name $pin]] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set arrivals $pin $arrival
  }
  return $arrivals
}

# MEASURE
# The branches with placement estimates, for the trim; with the global routes, for the mean arrival
# that the SRAM clock pins are trimmed against, since those pins are measured with the global routes.
proc measure_branches {} {
  set measured {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_branch_(.+)_level$} [$inst getName] -> clock]} continue
    set partition_buffer [[ord::get_db_block] findInst clock_branch_${clock}_partitions]
    set pins [branch_partition_pins $partition_buffer]
    if {![llength $pins]} { error "no partition pins below clock_branch_${clock}_partitions" }
    set pin_arrivals [lmap iterm $pins { clock_arrival [$iterm getName] $clock }]
    set levels [register_arrivals $clock]
    dict set measured $clock [list $inst $pins $pin_arrivals [dict size $levels] [::clock_arrival::mean $levels]]
  }
  return $measured
}
estimate_parasitics -placement
set placed [measure_branches]
estimate_parasitics -global_routing
set routed [measure_branches]
set plans {}
dict for {clock figures} $placed {
  lassign $figures inst pins pin_arrivals level_count level_mean
  set port [[[lindex $pins 0] getMTerm] getName]
  set inside [dict get $partition_insertion $port]
  set latest [tcl::mathfunc::max {*}$pin_arrivals]
  set gap [expr {$level_mean - ($latest + $inside)}]
  lassign [dict get $routed $clock] - - routed_pins - routed_mean
  puts [format "%s: with placement estimates, top registers %.1f ps, partition pins %.1f to %.1f ps, partition registers %.1f ps after them, gap %.1f ps" \
    $clock $level_mean [tcl::mathfunc::min {*}$pin_arrivals] $latest $inside $gap]
  puts [format "%s: with global routes, top registers %.1f ps, partition pins %.1f to %.1f ps" \
    $clock $routed_mean [tcl::mathfunc::min {*}$routed_pins] [tcl::mathfunc::max {*}$routed_pins]]
  lappend plans [list $clock $inst $gap $pins $pin_arrivals $inside $level_count $routed_mean $routed_pins [dict get $partition_sinks $port]]
}

# SRAM offset pins, measured against the mean of every sink as the offset report takes it
set offset_pins {}
set table [open $::env(CLOCK_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] row_level clock pattern offset
  if {$row_level ne $::env(DESIGN_NAME)} continue
  foreach pin [get_pins -quiet $pattern] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend offset_pins [list $iterm $clock $offset [clock_arrival [$iterm getName] $clock]]
  }
}
close $table

# TRIM
global_route -start_incremental
estimate_parasitics -placement
set means {}
foreach plan $plans {
  lassign $plan clock level_buffer gap pins pin_arrivals inside level_count routed_mean routed_pins per_partition
  # Partition pins to the latest of them
  set latest [tcl::mathfunc::max {*}$pin_arrivals]
  set added {}
  foreach iterm $pins arrival $pin_arrivals {
    if {$latest - $arrival < $tolerance} {
      lappend added 0.0
      continue
    }
    set pin_box [$iterm getBBox]
    set ::delay_location [list [$pin_box xMin] [expr {[[[$iterm getInst] getBBox] yMax] + 300}]]
    lappend added [delay_pin $iterm $clock [expr {$latest - $arrival}] $trim_master [regsub -all {[^A-Za-z0-9]} [$iterm getName] _]]
    unset ::delay_location
  }

  set moved 0.0
  if {$gap < -$tolerance} {
    set ::delay_location [$level_buffer getLocation]
    # A level branch hung on the partition tree (CLOCK_BRANCH_TAPS) keeps its chain in SLVT.
    set taps [expr {[info exists ::env(CLOCK_BRANCH_TAPS)] ? $::env(CLOCK_BRANCH_TAPS) : {}}]
    set master [expr {$clock in $taps ? $trim_master : $delay_master}]
    set moved [delay_pin [$level_buffer findITerm A] $clock [expr {-$gap}] $master ${clock}_level]
    unset ::delay_location
  } elseif {$gap > $tolerance} {
    set moved [expr {-[undelay_pin [$level_buffer findITerm A] $clock $gap]}]
  }
  # The mean of every sink as the global routes read it, with the moves made here
  set total [expr {$level_count * ($routed_mean + $moved)}]
  foreach arrival $routed_pins delay $added { set total [expr {$total + $per_partition * ($arrival + $delay + $inside)}] }
  dict set means $clock [expr {$total / ($level_count + $per_partition * [llength $routed_pins])}]
  puts [format "%s: top branch moved by %.1f ps, mean of every sink %.1f ps with global routes" $clock $moved [dict get $means $clock]]
}

# Each SRAM's pins of one target hang on a driver of its own, and its chain ends at the driver.
set by_driver {}
foreach entry $offset_pins {
  lassign $entry iterm clock offset arrival
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![string match clock_sram_* [$driver getName]]} { error "[$iterm getName] is not driven by its macro driver" }
  if {![dict exists $by_driver [$driver getName]]} { dict set by_driver [$driver getName] [list $driver $clock $offset $arrival] }
}
# The routed layout reads these pins again and trims them (offset_trim.tcl).
set aim_early 0.0
set errors {}
dict for {name entry} $by_driver {
  lassign $entry driver clock offset arrival
  if {![dict exists $means $clock]} { error "no mean for $clock at $name" }
  set error [expr {$arrival - ([dict get $means $clock] + $offset - $aim_early)}]
  set moved 0.0
  if {$error < -$tolerance} {
    set ::delay_location [$driver getLocation]
    set moved [delay_pin [$driver findITerm A] $clock [expr {-$error}] $trim_master [regsub -all {[^A-Za-z0-9]} $name _]]
    unset ::delay_location
  } elseif {$error > $tolerance} {
    set moved [expr {-[undelay_pin [$driver findITerm A] $clock $error]}]
  }
  lappend errors [expr {$error + $moved}]
}
if {[llength $errors]} {
  puts [format "SRAM clock pins: %d macro drivers, errors after the trim %.1f to %.1f ps (estimated)" \
    [dict size $by_driver] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach plan $plans {
  lassign $plan clock level_buffer gap pins
  set levels [register_arrivals $clock]
  set pin_arrivals [lmap iterm $pins { clock_arrival [$iterm getName] $clock }]
  puts [format "%s: after the trim, with global routes, top registers %.1f ps, partition pins up to %.1f ps" \
    $clock [::clock_arrival::mean $levels] [tcl::mathfunc::max {*}$pin_arrivals]]
}
