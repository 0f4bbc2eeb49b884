namespace eval flat_exceptions {
  variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
  variable constant_commands {set_case_analysis set_disable_timing}
  variable query_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks get_libs get_lib_cells get_lib_pins}
  # Clocks, budgets and electrical settings of a level, which the flat design takes from the top
  variable level_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load set_driving_cell
    set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_units
  }
  variable object_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
  variable queries {}
}

# READING
# The SDC runs in an interpreter of its own, where every command is recorded with its file and line
# and every object query returns a token. Nothing reaches the timer, and a command that is not known
# here stops the run.
proc flat_exceptions::read_constraints {file} {
  variable path_commands
  variable constant_commands
  variable query_commands
  variable level_commands
  variable records {}
  set reader [interp create]
  $reader alias record_command flat_exceptions::record_command
  foreach command [concat $path_commands $constant_commands $level_commands] {
    $reader eval [list proc $command args "record_command $command \[info frame -1\] \$args"]
  }
  foreach command $query_commands {
    $reader alias $command flat_exceptions::record_query $command
  }
  set status [catch {$reader eval [list source $file]} message]
  interp delete $reader
  if {$status} {
    error "[file tail $file]: $message"
  }
  return $records
}

proc flat_exceptions::record_command {command frame arguments} {
  variable records
  set where [file tail [dict get $frame file]]
  if {[dict exists $frame line]} { append where " line [dict get $frame line]" }
  lappend records [dict create command $command where $where arguments $arguments]
}

proc flat_exceptions::record_query {command args} {
  variable queries
  set token "query:[dict size $queries]"
  dict set queries $token [list $command $args]
  return $token
}

proc flat_exceptions::tokens {words} {
  variable queries
  set found {}
  foreach word $words {
    foreach item $word {
      if {[dict exists $queries $item]} { lappend found $item }
    }
  }
  return $found
}

# CLASSES
# Path exceptions always count. A constant or a disabled arc counts only on the level's own pins and
# cells. On a port or a library cell it is a setting of the level, which the top states for the whole
# design.
proc flat_exceptions::is_exception {record} {
  variable path_commands
  variable constant_commands
  variable queries
  set command [dict get $record command]
  if {$command in $path_commands} { return 1 }
  if {$command ni $constant_commands} { return 0 }
  foreach token [tokens [dict get $record arguments]] {
    if {[lindex [dict get $queries $token] 0] ni {get_ports all_inputs all_outputs get_libs get_lib_cells get_lib_pins}} { return 1 }
  }
  return 0
}

proc flat_exceptions::exceptions {records} {
  lmap record $records { if {[is_exception $record]} { set record } else { continue } }
}

proc flat_exceptions::patterns {query} {
  lassign $query command arguments
  set patterns {}
  foreach argument $arguments {
    if {$argument eq "-quiet"} continue
    if {[string match -* $argument]} {
      error "$command $argument is not carried into the flat design"
    }
    lappend patterns {*}$argument
  }
  return $patterns
}

# TOP
# The top's own exceptions are read by read_sdc. Here each of their patterns is looked up once more,
# since the timer drops a pattern that matches nothing with a warning only.
proc flat_exceptions::check_top {records} {
  variable queries
  set held 0
  set problems {}
  foreach record [exceptions $records] {
    set missing {}
    foreach token [tokens [dict get $record arguments]] {
      set query [dict get $queries $token]
      set command [lindex $query 0]
      if {$command in {all_inputs all_outputs all_clocks}} {
        if {![llength [$command]]} { lappend missing $command }
        continue
      }
      foreach pattern [patterns $query] {
        if {![llength [$command -quiet $pattern]]} { lappend missing $pattern }
      }
    }
    if {[llength $missing]} {
      lappend problems "[dict get $record where]: [dict get $record command] matches nothing for [join $missing {, }]"
    } else {
      incr held
    }
  }
  return [list $held $problems]
}

# PARTITION CLOCKS
# A partition clock stands for the top clocks that reach its source pin on the copy in this mode.
proc flat_exceptions::partition_clocks {records} {
  variable queries
  set clocks {}
  foreach record $records {
    if {[dict get $record command] ni {create_clock create_generated_clock}} continue
    set arguments [dict get $record arguments]
    set sources [lindex [tokens [lrange $arguments end end]] 0]
    if {$sources eq "" || [lindex [dict get $queries $sources] 0] ne "get_ports"} {
      error "[dict get $record where]: a partition clock must start at a port"
    }
    set ports [patterns [dict get $queries $sources]]
    set name [lindex $ports 0]
    set at [lsearch -exact $arguments -name]
    if {$at >= 0} { set name [lindex $arguments $at+1] }
    dict set clocks $name $ports
  }
  return $clocks
}

proc flat_exceptions::top_clocks_at {pin} {
  variable clocks_at
  if {[info exists clocks_at($pin)]} { return $clocks_at($pin) }
  set found {}
  foreach load [get_fanout -from $pin -pin_levels 1] {
    if {$load eq $pin} continue
    foreach clock [get_property $load clocks] {
      dict set found [get_name $clock] $clock
    }
  }
  set clocks_at($pin) [dict values $found]
}

# COPY OBJECTS
proc flat_exceptions::copy_ports {copy patterns} {
  set found {}
  set missing {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lmap {name pin} [dict get $copy ports] { if {[string match $glob $name]} { set pin } else { continue } }]
    if {[llength $matched]} { lappend found {*}$matched } else { lappend missing $pattern }
  }
  list $found $missing
}

proc flat_exceptions::copy_clocks {copy patterns} {
  set found {}
  set missing {}
  foreach pattern $patterns {
    set matched {}
    dict for {name ports} [dict get $copy partition_clocks] {
      if {![string match $pattern $name]} continue
      lassign [copy_ports $copy $ports] pins
      foreach pin $pins { lappend matched {*}[top_clocks_at $pin] }
    }
    if {[llength $matched]} { lappend found {*}$matched } else { lappend missing $pattern }
  }
  list [lsort -unique $found] $missing
}

proc flat_exceptions::copy_objects {copy token} {
  variable queries
  set query [dict get $queries $token]
  set command [lindex $query 0]
  switch -- $command {
    get_ports { return [list pins {*}[copy_ports $copy [patterns $query]]] }
    get_clocks { return [list clocks {*}[copy_clocks $copy [patterns $query]]] }
    all_clocks { return [list clocks {*}[copy_clocks $copy *]] }
    all_inputs - all_outputs {
      set direction [expr {$command eq "all_inputs" ? "input" : "output"}]
      set found [lmap {name pin} [dict get $copy ports] {
        if {[get_property $pin direction] eq $direction} { set pin } else { continue }
      }]
      return [list pins $found [expr {[llength $found] ? {} : $command}]]
    }
  }
  set prefix [string map {[ \\[ ] \\]} [dict get $copy name]]
  set found {}
  set missing {}
  foreach pattern [patterns $query] {
    set matched [$command -quiet $prefix/$pattern]
    if {[llength $matched]} { lappend found {*}$matched } else { lappend missing $pattern }
  }
  list inside $found $missing
}

# CARRYING
# A port of the partition is a pin of the copy, which no path starts or ends at in the flat design.
# A -from port becomes the first -through and a -to port the last, so the path still enters or leaves
# the copy there. Clocks stay clocks: an exception between clocks alone also covers the top's paths
# between them, which the top states alike. Narrowing it to the copy's registers would need pins in -to,
# which outrank the partition's port exceptions and would change which exception wins.
proc flat_exceptions::carry {record copy} {
  variable object_options
  set command [dict get $record command]
  set arguments [dict get $record arguments]
  set heads {}
  set middle {}
  set tails {}
  set others {}
  set missing {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $object_options && !($command eq "set_disable_timing")} {
      set tokens [tokens [list [lindex $arguments [incr index]]]]
      set side [regsub {^-(rise_|fall_)?} $word {}]
      set edge [regsub {(from|through|to)$} $word {}]
      set objects {}
      set kinds {}
      foreach token $tokens {
        lassign [copy_objects $copy $token] kind found lost
        lappend objects {*}$found
        lappend missing {*}$lost
        lappend kinds $kind
      }
      if {![llength $tokens]} { lappend missing "$word [lindex $arguments $index]" }
      if {"pins" in $kinds && [llength [lsort -unique $kinds]] > 1} {
        error "mixes partition ports with other objects in $word"
      }
      if {"clocks" in $kinds && $side eq "through"} {
        error "takes no clock in $word"
      }
      if {"pins" in $kinds && $side ne "through"} {
        if {$side eq "from"} { lappend heads ${edge}through $objects } else { lappend tails ${edge}through $objects }
      } elseif {$side eq "through"} {
        lappend middle $word $objects
      } else {
        lappend others $word $objects
      }
      continue
    }
    set tokens [tokens [list $word]]
    if {[llength $tokens]} {
      set objects {}
      foreach token $tokens {
        lassign [copy_objects $copy $token] kind found lost
        if {$kind eq "clocks"} { error "takes no clock" }
        lappend objects {*}$found
        lappend missing {*}$lost
      }
      lappend others $objects
    } else {
      lappend others $word
    }
  }
  if {[llength $missing]} {
    error "matches nothing on [dict get $copy name] for [join $missing {, }]"
  }
  list $command {*}$heads {*}$middle {*}$tails {*}$others
}

# Every copy is mapped before the first exception is set, because each new exception makes the
# timer trace the clocks again at the next query.
proc flat_exceptions::carry_to_copies {records instances} {
  set partition_clocks [partition_clocks $records]
  set commands {}
  set problems {}
  foreach instance $instances {
    set copy [dict create name [get_full_name $instance] partition_clocks $partition_clocks ports {}]
    foreach pin [get_pins -of_objects $instance] {
      dict set copy ports [get_name $pin] $pin
    }
    foreach record [exceptions $records] {
      set where "[dict get $record where]: [dict get $record command]"
      if {[catch {carry $record $copy} result]} {
        lappend problems "$where $result"
      } else {
        lappend commands $where $result
      }
    }
  }
  set carried 0
  foreach {where command} $commands {
    if {[catch $command message]} {
      lappend problems "$where: $message"
    } else {
      incr carried
    }
  }
  list $carried $problems
}

# SUMMARY
proc flat_exceptions::left_to_top {records} {
  set counts {}
  foreach record $records {
    if {![is_exception $record]} { dict incr counts [dict get $record command] }
  }
  join [lmap {command count} $counts { format "%s %d" $command $count }] {, }
}
