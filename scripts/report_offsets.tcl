set report_needs_timing 1
source [file dirname [info script]]/report_stage.tcl
source [file dirname [info script]]/clock_sinks.tcl
set level [$block getName]
set offset_limit [setting OFFSET_LIMIT 120]
set tolerance [setting OFFSET_TOLERANCE 20]
set partition_master [setting PARTITION_MASTER pcs_lane]

set rows [read_offsets [setting CLOCK_OFFSETS] $level]
set planned [planned_offsets $rows]
set sinks [clock_sinks]
set partition_figures {}
if {[setting PARTITION_CLOCKS] ne ""} {
  set partition_figures [read_partition_clocks [setting PARTITION_CLOCKS]]
}

# ROWS
# An offset counts from the mean arrival of the clock's sinks that have none, and every pin that a
# row matches must meet it.
set table {}
foreach row $rows {
  set name "offset_line[dict get $row line]"
  set clock [dict get $row clock]
  set offset [dict get $row offset]
  puts "line [dict get $row line]: $clock [dict get $row pattern] planned $offset ps"
  if {[dict get $row reason] eq ""} { fail "line [dict get $row line] has no reason" }
  set verdict [expr {abs($offset) <= $offset_limit ? "PASS" : "FAIL"}]
  figure ${name}_planned_ps $offset "+-$offset_limit" $verdict
  if {$verdict eq "FAIL"} { fail "line [dict get $row line]: $offset ps lies beyond $offset_limit ps" }

  if {![dict exists $sinks $clock]} {
    fail "line [dict get $row line]: clock $clock has no sinks"
    lappend table [list $row 0 - - - - - "NOT MEASURED"]
    continue
  }
  set figures [clock_figures [dict get $sinks $clock] $planned $partition_master $partition_figures]
  if {$figures eq "" || [dict get $figures unscheduled_sinks] == 0} {
    fail "line [dict get $row line]: $clock has no sinks without an offset to count from"
    lappend table [list $row 0 - - - - - "NOT MEASURED"]
    continue
  }
  set reference [dict get $figures unscheduled_mean_ps]
  set pins [get_pins -quiet [dict get $row pattern]]
  if {[llength $pins] == 0} {
    fail "line [dict get $row line]: [dict get $row pattern] matches no pin"
    lappend table [list $row 0 $reference - - - - "NOT MEASURED"]
    continue
  }

  set worst 0.0
  set worst_pin ""
  set total 0.0
  set worst_arrival 0.0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $sinks $clock $pin_name]} {
      fail "line [dict get $row line]: $pin_name is no sink of $clock"
      continue
    }
    set measured [expr {[dict get $sinks $clock $pin_name] - $reference}]
    set total [expr {$total + $measured}]
    if {abs($measured - $offset) >= abs($worst)} {
      set worst [expr {$measured - $offset}]
      set worst_pin $pin_name
      set worst_arrival [dict get $sinks $clock $pin_name]
    }
  }
  puts [format "  %d pins, mean offset %.1f ps against the mean arrival %.1f ps of %d sinks without one, worst pin %s" \
    [llength $pins] [expr {$total / [llength $pins]}] $reference [dict get $figures unscheduled_sinks] $worst_pin]
  # Offsets are judged at the slow corner, where the specification sets them; the fast corner's
  # figures are reported beside them and judged by hold at FF.
  set verdict [expr {abs($worst) <= $tolerance ? "PASS" : "FAIL"}]
  if {$corner ne [setting JUDGED_CORNER slow]} { set verdict "REPORTED" }
  figure ${name}_error_ps_$corner [format %.1f $worst] "+-$tolerance" $verdict
  if {$verdict eq "FAIL"} { fail [format "line %d: %s is %.1f ps off its planned offset" [dict get $row line] $worst_pin $worst] }
  lappend table [list $row [llength $pins] $reference [expr {$reference + $total / [llength $pins]}] \
    [expr {$total / [llength $pins]}] $worst_arrival $worst $verdict]
}

# OFFSET TABLE
# One line a row of the offset table. Arrivals are late rising arrivals from the clock's source, the
# built offset is the mean of the row's pins against the reference, and the error is that of its worst pin.
puts "OFFSET TABLE $level, $stage, $corner corner, in ps, limits: target within +-$offset_limit, error within +-$tolerance"
puts [format "OFFSET %-4s %-9s %6s %5s %9s %9s %8s %9s %8s %-12s %s" \
  line clock target pins reference arrival built worst_arr error verdict "pattern reason"]
foreach entry $table {
  lassign $entry row count reference arrival built worst_arrival error verdict
  set values [lmap value [list $reference $arrival $built $worst_arrival $error] {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
  }]
  if {abs([dict get $row offset]) > $offset_limit} { set verdict "FAIL" }
  set reason [dict get $row reason]
  if {$reason eq ""} {
    set verdict "FAIL"
    set reason "(none)"
  }
  puts [format "OFFSET %-4s %-9s %6s %5s %9s %9s %8s %9s %8s %-12s %s %s" \
    [dict get $row line] [dict get $row clock] [dict get $row offset] $count {*}$values [string map {" " _} $verdict] \
    [dict get $row pattern] $reason]
}
if {[llength $rows] == 0} { fail "the offset table has no row for $level" }
finish "scheduled clock offsets, $stage, $corner corner"
