# SCHEDULED OFFSETS
# The clock pins named in the offset table were taken off the tree before it was built. Each is now
# hung on its clock's tree net whose arrival comes nearest the mean arrival of the clock's sinks plus
# the pin's offset, among the nets driven within reach of the pin. At a level with partitions the
# mean counts the partitions' registers too (::core_clock_mean from the balance step), as the offset
# report does. Partition branches are no candidates: their arrivals are set for the
# partitions. Arrivals are read at the slow corner.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 80]
set ::offset_scene [[lindex [sta::scenes] 0] name]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc arrival_at {iterm clock} {
  with_output_to_variable text [list report_arrival -scene $::offset_scene -digits 3 [get_pins [$iterm getName]]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [$iterm getName]"
  }
  expr {($early + $late) / 2}
}

# Tree nets of a clock, walked down from its port through the root mux and the buffers
proc tree_nets {clock} {
  set block [ord::get_db_block]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set root [$block findBTerm [get_full_name $source]]
  set found {}
  # The port buffer and the domain mux lie within the first two levels; below them only buffers.
  set pending [list [list [$root getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    if {$driver ne "" && ![catch {arrival_at $driver $clock} arrival]} {
      set box [[$driver getInst] getBBox]
      lappend found [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[string match clock_branch_*_partitions [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]] || $level < 2} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

# Registers with an offset go behind buffers of their own, at most this many each: the 63 encoder
# input registers hung straight on one tree net slowed it by 40 ps.
set pins_per_net 8
set cluster_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set cluster_delay 30.0
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set sram_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pending_drivers {}

set candidates {}
set table [open $::env(CLOCK_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] row_level clock pattern offset
  if {$row_level ne $::env(DESIGN_NAME)} continue
  if {![dict exists $candidates $clock]} {
    dict set candidates $clock [tree_nets $clock]
    if {$clock eq "core_clk" && [info exists ::core_clock_mean] && $::core_clock_mean ne ""} {
      dict set means $clock $::core_clock_mean
    } else {
      dict set means $clock [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $::offset_scene]]
    }
    puts [format "%s: mean arrival %.1f ps, %d tree nets" $clock [dict get $means $clock] [llength [dict get $candidates $clock]]]
  }
  set target [expr {[dict get $means $clock] + $offset}]
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} { error "clock offset $pattern matches no pin" }
  set iterms [lmap pin $pins { $block findITerm [get_full_name $pin] }]
  set partition_pins {}
  if {[info exists ::clock_branches] && [dict exists $::clock_branches $clock]} {
    set partition_pins [lindex [dict get $::clock_branches $clock] 3]
  }

  if {[llength $partition_pins]} {
    # Macro pins at a level with partitions: each macro gets a driver of its own for the pins of one
    # target (an SRAM's read and write clocks take 25 fF each), fed from the clock pin of the nearest
    # partition, whose outputs its data pins take, through a chain that brings the pins to the target.
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set name clock_sram_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_${clock}_[string map {- m} $offset]
      set driver [$block findInst $name]
      if {$driver eq "NULL"} {
        set driver [odb::dbInst_create $block $sram_driver_master $name]
        $driver setLocation {*}[pin_side_location $iterm]
        $driver setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set nearest ""
        foreach partition_pin $partition_pins {
          set pin_box [[$block findITerm $partition_pin] getBBox]
          set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $px)}]
          if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $partition_pin $distance] }
        }
        [$driver findITerm A] connect [[$block findITerm [lindex $nearest 0]] getNet]
      }
      $iterm disconnect
      $iterm connect [[$driver findITerm Y] getNet]
      # Rows that share a macro's driver join it before its chain is sized, so the chain sees every load.
      dict set pending_drivers [$driver getName] [list $clock $target $driver $iterm]
    }
    continue
  }

  # Registers: clusters of nearby pins, each behind a buffer of its own, hung on the tree net whose
  # arrival comes nearest the target less the buffer's delay. A cluster that lands more than 8 ps
  # off moves once to the net that makes up the difference.
  set sorted [lsort -command {apply {{a b} {
    set box_a [[$a getInst] getBBox]
    set box_b [[$b getInst] getBBox]
    expr {[$box_a yMin] / 10000 != [$box_b yMin] / 10000 ? [$box_a yMin] - [$box_b yMin] : [$box_a xMin] - [$box_b xMin]}
  }}} $iterms]
  set clusters {}
  for {set index 0} {$index < [llength $sorted]} {incr index $pins_per_net} {
    lappend clusters [lrange $sorted $index [expr {$index + $pins_per_net - 1}]]
  }
  set buffers {}
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set cx [expr {$sum_x / [llength $cluster]}]
    set cy [expr {$sum_y / [llength $cluster]}]
    set tag [regsub -all {[^A-Za-z0-9]} [[[lindex $cluster 0] getInst] getName] _]
    set buffer [odb::dbInst_create $block $cluster_master clock_offset_$tag]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    # A net of the same name as a cell breaks netlist readers.
    set net [odb::dbNet_create $block clock_offset_${tag}_net]
    $net setSigType CLOCK
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend buffers [list $buffer $cluster $cx $cy]
  }
  proc nearest_net {candidates cx cy reach want} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      if {abs($x - $cx) + abs($y - $cy) > $reach} continue
      set miss [expr {abs($arrival - $want)}]
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss] }
    }
    if {$best eq ""} { error "no tree net within reach of the offset cluster at $cx $cy" }
    return [lindex $best 0]
  }
  foreach entry $buffers {
    lassign $entry buffer cluster cx cy
    [$buffer findITerm A] connect [nearest_net [dict get $candidates $clock] $cx $cy $reach [expr {$target - $cluster_delay}]]
  }
  estimate_parasitics -placement
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach entry $buffers {
      lassign $entry buffer cluster cx cy
      set arrivals [lmap iterm $cluster { clock_arrival [$iterm getName] $clock }]
      set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      if {abs($error) > 8} {
        # The wire from the tree net to the buffer comes on top of the net's own arrival, so the
        # next net is chosen by its arrival less the error.
        set input [$buffer findITerm A]
        set now [lindex [lsearch -inline -index 0 [dict get $candidates $clock] [$input getNet]] 3]
        $input disconnect
        $input connect [nearest_net [dict get $candidates $clock] $cx $cy $reach [expr {$now - $error}]]
      }
    }
    estimate_parasitics -placement
  }
  # Tree nets near a corner of the partition are few, and their arrivals a level apart. A cluster
  # still early after the moves gets a short chain ahead of its buffer (run pcs_lane 11a: the
  # discrepancy row stayed 22.7 ps early here and left routing 32.5 ps early).
  foreach entry $buffers {
    lassign $entry buffer cluster cx cy
    set arrivals [lmap iterm $cluster { clock_arrival [$iterm getName] $clock }]
    set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
    if {$error < -4} {
      set ::delay_location [$buffer getLocation]
      delay_pin [$buffer findITerm A] $clock [expr {-$error}] $delay_master [regsub -all {[^A-Za-z0-9]} [$buffer getName] _]
      unset ::delay_location
    }
  }
  estimate_parasitics -placement
  set errors {}
  foreach entry $buffers {
    lassign $entry buffer cluster cx cy
    foreach iterm $cluster { lappend errors [expr {[clock_arrival [$iterm getName] $clock] - $target}] }
  }
  puts [format "%s: %d pins in %d clusters at %.1f ps, errors %.1f to %.1f ps" $pattern [llength $iterms] \
    [llength $buffers] $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
close $table

# CHAINS OF THE MACRO DRIVERS
# Sized once every row has joined its pins to the drivers, and measured at a pin of each macro.
estimate_parasitics -placement
set errors {}
dict for {name entry} $pending_drivers {
  lassign $entry clock target driver pin
  set delay [expr {$target - [clock_arrival [$pin getName] $clock]}]
  if {$delay > 4} {
    set ::delay_location [$driver getLocation]
    delay_pin [$driver findITerm A] $clock $delay $delay_master [regsub -all {[^A-Za-z0-9]} $name _]
    unset ::delay_location
  }
  lappend errors [expr {[clock_arrival [$pin getName] $clock] - $target}]
}
if {[llength $errors]} {
  puts [format "%d macro drivers, errors %.1f to %.1f ps" [dict size $pending_drivers] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
estimate_parasitics -placement
