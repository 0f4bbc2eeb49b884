# OFFSET TABLE
# Rows: level, clock, pins pattern, offset_ps, reason. A reason may hold commas of its own.
proc read_offsets {path level} {
  require_file $path
  set rows {}
  set table [open $path]
  set header [gets $table]
  if {[string trim $header] ne "level,clock,pins,offset_ps,reason"} {
    fail "[file tail $path]: header is not level,clock,pins,offset_ps,reason"
  }
  set number 1
  while {[gets $table line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] < 5} {
      fail "[file tail $path] line $number: fewer than five fields"
      continue
    }
    lassign $fields row_level clock pattern offset
    set reason [string trim [join [lrange $fields 4 end] ,]]
    if {![string is double -strict $offset]} {
      fail "[file tail $path] line $number: offset '$offset' is not a number"
      continue
    }
    if {$row_level ne $level} continue
    lappend rows [dict create line $number clock $clock pattern $pattern offset $offset reason $reason]
  }
  close $table
  return $rows
}

# SINKS
# Every register clock pin and every clock pin of a macro or partition, with the late arrival of
# the rising edge at it. A pin timed as ideal, or reached only by a path that does not start at
# the clock's source, has no tree to measure and fails.
proc clock_sinks {} {
  set sinks {}
  set pins [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"]
  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "input"} { lappend block_pins $pin }
    }
  }
  foreach pin [concat $pins $block_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    if {[sta::is_ideal_clock $pin]} {
      fail "$name is timed as an ideal clock"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set start [lindex [$path pins] end]
    foreach clock [get_property $pin clocks] {
      set sources [get_full_name [get_property $clock sources]]
      if {[get_full_name $start] ni $sources} {
        fail "$name: the latest arrival starts at [get_full_name $start], not at the source of [get_name $clock]"
        continue
      }
      dict set sinks [get_name $clock] $name [get_property $pin arrival_max_rise]
    }
    set ::sink_cell($name) [get_property [get_property $pin instance] ref_name]
    set ::sink_port($name) [get_property [get_property $pin liberty_port] name]
  }
  return $sinks
}

# Planned offset of each sink, from the first row whose pattern matches it.
proc planned_offsets {rows} {
  set planned {}
  foreach row $rows {
    foreach pin [get_pins -quiet [dict get $row pattern]] {
      set name [get_full_name $pin]
      if {![dict exists $planned $name]} { dict set planned $name [dict get $row offset] }
    }
  }
  return $planned
}

# PARTITION FIGURES
# Lines of the form: clock NAME key value ..., as the partition's clock report writes them.
proc read_partition_clocks {path} {
  require_file $path
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[lindex $line 0] ne "clock" || [llength $line] % 2} {
      fail "[file tail $path]: unparsed line '$line'"
      continue
    }
    dict set figures [lindex $line 1] [lrange $line 2 end]
  }
  close $file
  return $figures
}

# FIGURES OF ONE CLOCK
# A partition pin stands for the partition's own sinks: the top's arrival at the pin plus the
# partition's insertion, as its own report gives it.
proc clock_figures {arrivals planned partition_master partition_figures} {
  set count 0
  set pins 0
  set low {}
  set high {}
  set adjusted_low {}
  set adjusted_high {}
  set unscheduled_sum 0.0
  set unscheduled 0
  dict for {pin arrival} $arrivals {
    if {$::sink_cell($pin) eq $partition_master} {
      set port $::sink_port($pin)
      if {![dict exists $partition_figures $port]} {
        fail "$pin: no figures of the partition's own $port tree"
        continue
      }
      set inner [dict get $partition_figures $port]
      foreach key {sinks min_ps max_ps adjusted_min_ps adjusted_max_ps unscheduled_sinks unscheduled_mean_ps} {
        if {![dict exists $inner $key]} {
          fail "partition figures of $port lack $key"
          return {}
        }
      }
      incr pins
      incr count [dict get $inner sinks]
      lappend low [expr {$arrival + [dict get $inner min_ps]}]
      lappend high [expr {$arrival + [dict get $inner max_ps]}]
      lappend adjusted_low [expr {$arrival + [dict get $inner adjusted_min_ps]}]
      lappend adjusted_high [expr {$arrival + [dict get $inner adjusted_max_ps]}]
      set unscheduled_sum [expr {$unscheduled_sum + [dict get $inner unscheduled_sinks] * ($arrival + [dict get $inner unscheduled_mean_ps])}]
      incr unscheduled [dict get $inner unscheduled_sinks]
    } else {
      incr count
      set offset [expr {[dict exists $planned $pin] ? [dict get $planned $pin] : 0.0}]
      lappend low $arrival
      lappend high $arrival
      lappend adjusted_low [expr {$arrival - $offset}]
      lappend adjusted_high [expr {$arrival - $offset}]
      if {![dict exists $planned $pin]} {
        set unscheduled_sum [expr {$unscheduled_sum + $arrival}]
        incr unscheduled
      }
    }
  }
  if {$count == 0} { return {} }
  set mean [expr {$unscheduled ? $unscheduled_sum / $unscheduled : 0.0}]
  # The sinks that set the skew outside offsets
  set names [dict keys $arrivals]
  set earliest [lindex $names [lsearch -exact -real $adjusted_low [tcl::mathfunc::min {*}$adjusted_low]]]
  set latest [lindex $names [lsearch -exact -real $adjusted_high [tcl::mathfunc::max {*}$adjusted_high]]]
  puts [format "  earliest outside offsets %s (%.1f ps), latest %s (%.1f ps)" $earliest \
    [tcl::mathfunc::min {*}$adjusted_low] $latest [tcl::mathfunc::max {*}$adjusted_high]]
  dict create sinks $count partition_pins $pins \
    min_ps [tcl::mathfunc::min {*}$low] max_ps [tcl::mathfunc::max {*}$high] \
    adjusted_min_ps [tcl::mathfunc::min {*}$adjusted_low] adjusted_max_ps [tcl::mathfunc::max {*}$adjusted_high] \
    unscheduled_sinks $unscheduled unscheduled_mean_ps $mean
}
