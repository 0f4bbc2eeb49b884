# BRANCH BALANCE
# Each clock split before the tree (::clock_branches) now has a built tree on both branches. The
# partitions' registers arrive at their pin's arrival plus the partition's own mean insertion
# (PARTITION_CLOCKS, written from the routed partition at the slow corner), and this level's
# registers at their own mean. The earlier branch gets a chain of buffers at its root until the two
# agree, and each partition pin that arrives before the latest one gets a chain at the pin. All of
# it is read at the slow corner, where the specification's clock targets stand.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
# A tapped level branch's chain is short, and SLVT loses less than RVT between the corners
# (BUFx4f at a light load: 0.61 of the slow corner's delay at the fast one, against 0.53).
set level_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set tap_reserve 40.0
set tolerance 4.0
estimate_parasitics -placement

set partition_insertion {}
set summary [open $::env(PARTITION_CLOCKS)]
while {[gets $summary line] >= 0} {
  if {[llength $line] % 2 || [lindex $line 0] ne "clock"} { error "unread line in $::env(PARTITION_CLOCKS): $line" }
  dict set partition_insertion [lindex $line 1] [dict get [lrange $line 2 end] unscheduled_mean_ps]
  dict set partition_sinks [lindex $line 1] [dict get [lrange $line 2 end] unscheduled_sinks]
}
close $summary

set ::core_clock_mean {}
dict for {clock branch} $::clock_branches {
  lassign $branch root partition_buffer level_buffer partition_pins
  set level_arrivals [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]]
  set level_mean [::clock_arrival::mean $level_arrivals]
  set pin_arrivals {}
  foreach name $partition_pins {
    dict set pin_arrivals $name [clock_arrival $name $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
  set port [lindex [split $name /] end]
  if {![dict exists $partition_insertion $port]} { error "no insertion for partition clock $port in $::env(PARTITION_CLOCKS)" }
  set inside [dict get $partition_insertion $port]
  puts [format "%s: level registers %d at %.1f ps mean, partition pins %.1f to %.1f ps, partition registers %.1f ps after their pin" \
    $clock [dict size $level_arrivals] $level_mean [tcl::mathfunc::min {*}[dict values $pin_arrivals]] $latest $inside]

  # LEVEL BRANCH HUNG ON THE PARTITION TREE
  # For a clock in CLOCK_BRANCH_TAPS whose level branch is the earlier one, the level branch's buffer
  # is moved from the branch root to the partition tree's net that arrives latest while still leaving
  # the level branch early by TAP_RESERVE, and placed at that net's driver. The chain at its input
  # then makes up only the rest. With the whole difference in a chain of RVT buffers at the root
  # (run pcs_top 30), the branches agreed at the slow corner, but at the fast corner the chain lost
  # more than the wire-heavy partition tree did, and the top's registers came about 100 ps before the
  # partitions' (core_clk skew 86.1 ps fast, flat hold misses at the client outputs). The shared
  # part of the tree scales alike at both corners.
  set level_inst [$block findInst $level_buffer]
  if {$clock in [expr {[info exists ::env(CLOCK_BRANCH_TAPS)] ? $::env(CLOCK_BRANCH_TAPS) : {}}] && \
      $level_mean < $latest + $inside - $tolerance} {
    set level_pin [$level_inst findITerm A]
    set level_tree [expr {$level_mean - [clock_arrival [$level_pin getName] $clock]}]
    set aim [expr {$latest + $inside - $level_tree - $tap_reserve}]
    # Buffers of the partition tree that the builder made, from the branch buffer down to the
    # leaves; pads and the SRAM drivers hung on it later are not taps.
    set candidates {}
    set pending [list [$block findInst $partition_buffer]]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set arrival [clock_arrival [$inst getName]/Y $clock]
      if {$arrival <= $aim} { lappend candidates [list $arrival $inst] }
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(clkbuf_|clock_branch_)} [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
          lappend pending $load
        }
      }
    }
    set root_net [$level_pin getNet]
    set tapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate arrival inst
      set location [$level_inst getLocation]
      $level_pin disconnect
      $level_pin connect [[$inst findITerm Y] getNet]
      $level_inst setLocation {*}[$inst getLocation]
      estimate_parasitics -placement
      set level_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]]]
      dict for {name -} $pin_arrivals { dict set pin_arrivals $name [clock_arrival $name $clock] }
      set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
      if {$level_mean <= $latest + $inside - $tap_reserve / 2} {
        puts [format "%s: level branch hung on %s (%.1f ps), level registers now at %.1f ps mean, partition pins up to %.1f ps" \
          $clock [$inst getName] $arrival $level_mean $latest]
        set tapped 1
        break
      }
      # The wire to this tap made the level branch late: back to the root, and the next candidate.
      $level_pin disconnect
      $level_pin connect $root_net
      $level_inst setLocation {*}$location
      estimate_parasitics -placement
    }
    if {!$tapped} {
      set level_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]]]
      dict for {name -} $pin_arrivals { dict set pin_arrivals $name [clock_arrival $name $clock] }
      set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
      puts "$clock: no tap on the partition tree leaves the level branch early; it stays at the root"
    }
  }

  # Partition pins to the latest of them
  dict for {name arrival} $pin_arrivals {
    if {$latest - $arrival < $tolerance} continue
    set iterm [$block findITerm $name]
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set ::delay_location [list [$pin_box xMin] [expr {[$box yMax] + 300}]]
    delay_pin $iterm $clock [expr {$latest - $arrival}] $delay_master [regsub -all {[^A-Za-z0-9]} [lindex [split $name /] 0] _]_$clock
    unset ::delay_location
  }

  # The earlier branch waits for the later
  set gap [expr {$level_mean - ($latest + $inside)}]
  if {abs($gap) >= $tolerance} {
    set buffer [$block findInst [expr {$gap > 0 ? $partition_buffer : $level_buffer}]]
    set ::delay_location [$buffer getLocation]
    set master [expr {$gap < 0 && [[$buffer findITerm A] getNet] ne [$block findNet $root] ? $level_master : $delay_master}]
    delay_pin [$buffer findITerm A] $clock [expr {abs($gap)}] $master ${clock}_[expr {$gap > 0 ? "partitions" : "level"}]
    unset ::delay_location
  }

  # Mean of every sink outside the offset table, partitions' registers included, as the offset
  # report takes it
  set level_arrivals [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]]
  set total [tcl::mathop::+ {*}[dict values $level_arrivals]]
  set count [dict size $level_arrivals]
  set per_partition [dict get $partition_sinks $port]
  foreach name $partition_pins {
    set arrival [clock_arrival $name $clock]
    set total [expr {$total + $per_partition * ($arrival + $inside)}]
    incr count $per_partition
  }
  set mean [expr {$total / $count}]
  puts [format "%s: balanced, level registers at %.1f ps mean, all %d sinks at %.1f ps mean" \
    $clock [::clock_arrival::mean $level_arrivals] $count $mean]
  if {$clock eq "core_clk"} { set ::core_clock_mean $mean }
}

# CLOCKS ALIGNED IN SHIFT
# In shift every domain runs on scan_clk through its own tree, and sign-off holds the port
# registers within 5% of the scan period of the mean arrival. The APB tree is short, and its port
# registers came 324 ps ahead of a mean set by the core clock's delayed top branch (run pcs_top 09),
# so each clock in SHIFT_ALIGNED_CLOCKS is delayed at its root to the core clock's top registers.
# Its own port budgets count from its own tree, so the delay costs it nothing.
if {[info exists ::env(SHIFT_ALIGNED_CLOCKS)] && [dict exists $::clock_branches core_clk]} {
  set core_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks core_clk] [[lindex [sta::scenes] 0] name]]]
  foreach clock $::env(SHIFT_ALIGNED_CLOCKS) {
    set own_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] [[lindex [sta::scenes] 0] name]]]
    set root [clock_branch_root [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]]
    set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      set gather [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_gather_$clock]
      $gather setLocation {*}[[[lindex $loads 0] getInst] getLocation]
      $gather setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_gather_${clock}_net]
      $net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$gather findITerm A] connect $root
      [$gather findITerm Y] connect $net
      set loads [list [$gather findITerm A]]
    }
    set ::delay_location [[[lindex $loads 0] getInst] getLocation]
    delay_pin [lindex $loads 0] $clock [expr {$core_mean - $own_mean}] $delay_master ${clock}_shift
    unset ::delay_location
  }
}

# SCAN CLOCK AT THE PARTITIONS
# In shift a partition's registers take scan_clk from its own scan_clk pin, through its domain
# muxes, while its timing views (written in func mode) clock them from its core_clk, rx_clk and
# tx_clk pins. Those pins carry scan_clk too in shift, through this level's domain muxes and trees,
# and came 100 to 330 ps apart (run pcs_top 13): flat timing then missed shift hold by 349 ps. So
# every partition clock pin, and the scan_clk pin, is brought in shift to the latest core_clk pin.
# The receive and transmit clocks are delayed at their mux's scan input alone, which func mode does
# not use, and the scan_clk pins on their own nets.
if {[info exists ::env(PARTITION_MASTER)] && [info exists ::env(SCAN_CLOCK)]} {
  set scan_clock $::env(SCAN_CLOCK)
  set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? $inst : [continue]} }]
  set target [tcl::mathfunc::max {*}[lmap inst $partitions { clock_arrival [[$inst findITerm core_clk] getName] $scan_clock }]]
  puts [format "%s: latest partition core_clk pin at %.1f ps" $scan_clock $target]

  # Domain mux above a partition pin, through the tree's buffers
  proc driving_mux {iterm} {
    set net [$iterm getNet]
    while {1} {
      set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
      if {[llength $drivers] != 1} { error "no single driver on [$net getName]" }
      set inst [lindex $drivers 0]
      if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
      set net [[$inst findITerm A] getNet]
    }
  }

  set mux_pins {}
  foreach inst $partitions {
    foreach port {rx_clk tx_clk} {
      set iterm [$inst findITerm $port]
      dict lappend mux_pins [[driving_mux $iterm] getName] [$iterm getName]
    }
  }
  dict for {mux_name pins} $mux_pins {
    set mux [$block findInst $mux_name]
    set scan_inputs {}
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![catch {clock_arrival [$iterm getName] $scan_clock}]} { lappend scan_inputs $iterm }
    }
    if {![llength $scan_inputs]} { error "$mux_name has no $scan_clock input" }
    set tag [regsub -all {[^A-Za-z0-9]} $mux_name _]
    set gather [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] clock_scan_$tag]
    $gather setLocation {*}[$mux getLocation]
    $gather setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_scan_${tag}_net]
    $net setSigType CLOCK
    [$gather findITerm A] connect [[lindex $scan_inputs 0] getNet]
    foreach iterm $scan_inputs {
      $iterm disconnect
      $iterm connect $net
    }
    [$gather findITerm Y] connect $net
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin $scan_clock }]]
    puts [format "%s: %d partition pins up to %.1f ps" $mux_name [llength $pins] $latest]
    if {$target - $latest >= $tolerance} {
      set ::delay_location [$mux getLocation]
      delay_pin [$gather findITerm A] $scan_clock [expr {$target - $latest}] $delay_master scan_$tag
      unset ::delay_location
    }
  }

  foreach inst $partitions {
    set iterm [$inst findITerm $scan_clock]
    set arrival [clock_arrival [$iterm getName] $scan_clock]
    if {$target - $arrival < $tolerance} continue
    set ::delay_location [list [[$iterm getBBox] xMin] [expr {[[$inst getBBox] yMax] + 300}]]
    delay_pin $iterm $scan_clock [expr {$target - $arrival}] $delay_master [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_scan
    unset ::delay_location
  }
}
detailed_placement
estimate_parasitics -placement
