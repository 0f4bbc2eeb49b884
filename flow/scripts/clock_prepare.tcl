# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and up, so it is
# estimated on M5 to keep the builder from sizing for a wire three times too resistive. Where
# CLOCK_TRUNK_LAYERS is given, the nets above the leaves are routed and priced on those layers only:
# on M6 and M7 the top's partition branch reached lane 7's pin 67 ps sooner than on M4 to M7.
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
}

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

# Clock ports get an SLVT buffer, since it adds to every register's insertion.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
  }
}
set clock_port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength [lmap iterm $loads { expr {[is_buffer [$iterm getInst]] ? [continue] : $iterm} }]] == 0} {
    # Buffers that placement put at the port stay: repair after the tree removed one (client_rx_ready_6)
    # and left the port meeting logic (run pcs_top 09).
    foreach iterm $loads { [$iterm getInst] setDoNotTouch 1 }
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set master [expr {[$bterm getName] in $clock_ports ? $clock_port_buffer : $::port_buffer}]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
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

# OFFSET PINS
# Clock pins with a scheduled offset are taken off the tree before it is built and hung on it
# after (CLOCK_OFFSET_TCL), at the tree net whose arrival meets the offset. A row that matches no
# pin stops the stage.
set ::detached_offset_pins {}
set table [open $::env(CLOCK_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] row_level row_clock pattern
  if {$row_level ne $::env(DESIGN_NAME)} continue
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} { error "clock offset $pattern matches no pin" }
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    $iterm disconnect
    lappend ::detached_offset_pins [$iterm getName]
  }
}
close $table
puts "[llength $::detached_offset_pins] clock pins with a scheduled offset taken off the tree"

# CLOCK BRANCHES
# A clock that reaches both partition pins and this level's own sinks is split below its root
# into a partition branch and a level branch, each with a buffer of its own, so that the builder
# gives each branch its own tree. Left as one net, the builder delays this level's registers
# toward the partitions' insertion and spreads them by some 180 ps. The step after the tree
# (CLOCK_BALANCE_TCL) delays one branch so that both sets of registers arrive together.
proc clock_branch_root {bterm} {
  set net [$bterm getNet]
  while {1} {
    set insts [lsort -unique [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]]
    if {[llength $insts] != 1} { return $net }
    set inst [[ord::get_db_block] findInst [lindex $insts 0]]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return $net }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} { return $net }
    set net [[lindex $outputs 0] getNet]
  }
}

set ::clock_branches {}
if {[info exists ::env(PARTITION_MASTER)]} {
  set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "scan_clk"} continue
    foreach source [get_property $clock sources] {
      if {![get_property $source is_port]} continue
      set root [clock_branch_root [$block findBTerm [get_full_name $source]]]
      set partition_pins {}
      set level_pins {}
      foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::env(PARTITION_MASTER)} {
          lappend partition_pins $iterm
        } else {
          lappend level_pins $iterm
        }
      }
      if {![llength $partition_pins] || ![llength $level_pins]} continue
      set driver [[lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
      set branches {}
      foreach {kind loads} [list partitions $partition_pins level $level_pins] {
        set buffer [odb::dbInst_create $block $branch_master clock_branch_${name}_$kind]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_${name}_$kind]
        $net setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        lappend branches [$buffer getName]
      }
      dict set ::clock_branches $name [list [$root getName] {*}$branches [lmap iterm $partition_pins { $iterm getName }]]
      puts "clock $name split: [llength $partition_pins] partition pins, [llength $level_pins] sinks of this level"
    }
  }

  # SCAN CLOCK INTO THE CORE MUX
  # The core clock's mux stands at the core_clk pin, near the scan_clk pin, but the builder's tree
  # for scan_clk reached it after 300 ps at the slow corner, balanced with the far lanes' muxes and
  # the partitions' scan_clk pins. That path adds to every core register's insertion in shift, and
  # its early and late spread (5% each way, without common path credit at the port budgets'
  # reference) closed the hold window of the client inputs in shift (run pcs_top 14). So the core
  # mux's scan inputs get a branch of their own straight from the port, and the builder's tree
  # serves the rest; the step after the tree delays the rest to the core clock's partition pins.
  # The muxes of the clocks aligned to the core clock's registers (SHIFT_ALIGNED_CLOCKS) take
  # scan_clk from the same branch, since their alignment is built on their functional clocks: through
  # the builder's tree the APB port registers came 343 ps after the mean scan arrival (limit 250 ps,
  # run pcs_top 22).
  set ::scan_core_branch ""
  if {[info exists ::env(SCAN_CLOCK)] && [dict exists $::clock_branches core_clk]} {
    set scan_root [clock_branch_root [$block findBTerm $::env(SCAN_CLOCK)]]
    set core_root [$block findNet [lindex [dict get $::clock_branches core_clk] 0]]
    set core_mux [[lindex [lmap iterm [$core_root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    set short_muxes [list $core_mux]
    if {[info exists ::env(SHIFT_ALIGNED_CLOCKS)]} {
      foreach clock $::env(SHIFT_ALIGNED_CLOCKS) {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        set root [clock_branch_root [$block findBTerm [get_full_name $source]]]
        set mux [[lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
        if {[lsearch -exact [lmap iterm [$scan_root getITerms] { $iterm getInst }] $mux] < 0} {
          error "$::env(SCAN_CLOCK) does not reach the mux [$mux getName] of $clock"
        }
        lappend short_muxes $mux
      }
    }
    set core_loads {}
    set other_loads {}
    foreach iterm [$scan_root getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getInst] in $short_muxes} { lappend core_loads $iterm } else { lappend other_loads $iterm }
    }
    if {![llength $core_loads] || ![llength $other_loads]} { error "$::env(SCAN_CLOCK) does not reach the core clock mux [$core_mux getName] and other sinks" }
    set driver [[lindex [lmap iterm [$scan_root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    foreach {kind loads location} [list core $core_loads [$core_mux getLocation] rest $other_loads [$driver getLocation]] {
      set buffer [odb::dbInst_create $block $branch_master clock_branch_$::env(SCAN_CLOCK)_$kind]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_$::env(SCAN_CLOCK)_$kind]
      $net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $scan_root
      [$buffer findITerm Y] connect $net
    }
    set ::scan_core_branch [$scan_root getName]
    puts "$::env(SCAN_CLOCK) split: [llength $core_loads] pins of the core clock mux and the aligned clocks' muxes, [llength $other_loads] other sinks"
  }

  # The builder is given the nets to build on. From the clock roots it would treat the two branch
  # buffers as sinks and delay the top branch by the partitions' insertion from their timing views,
  # about 200 ps before either branch starts.
  if {[dict size $::clock_branches]} {
    set tree_nets {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {[dict exists $::clock_branches $name]} {
        lappend tree_nets clock_${name}_partitions clock_${name}_level
        continue
      }
      if {$::scan_core_branch ne "" && $name eq $::env(SCAN_CLOCK)} {
        lappend tree_nets clock_${name}_rest
        continue
      }
      foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend tree_nets [[clock_branch_root [$block findBTerm [get_full_name $source]]] getName] }
      }
    }
    set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lsort -unique $tree_nets]}"
    puts "trees on [llength [lsort -unique $tree_nets]] nets"
  }
}
detailed_placement

# DELAY CHAINS
# The procedures for the steps after the tree run in this session.
source [file join [file dirname [info script]] clock_chains.tcl]
