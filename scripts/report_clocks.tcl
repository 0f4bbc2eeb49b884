set report_needs_timing 1
source [file dirname [info script]]/report_stage.tcl
source [file dirname [info script]]/clock_sinks.tcl
set level [$block getName]
set insertion_limit [setting INSERTION_LIMIT 595]
set skew_limit [setting SKEW_LIMIT 100]
set partition_master [setting PARTITION_MASTER pcs_lane]

# SINKS AND OFFSETS
set rows [read_offsets [setting CLOCK_OFFSETS] $level]
set planned [planned_offsets $rows]
set sinks [clock_sinks]

# PARTITION INSERTION
# The top's database holds no tree inside a partition, so that part comes from the file that the
# partition's own run of this report wrote for the same corner.
set partition_figures {}
if {[setting PARTITION_CLOCKS] ne ""} {
  set partition_figures [read_partition_clocks [setting PARTITION_CLOCKS]]
}

# FIGURES BY CLOCK
set summary {}
set partition_pins 0
foreach clock [lsort [dict keys $sinks]] {
  set figures [clock_figures [dict get $sinks $clock] $planned $partition_master $partition_figures]
  if {$figures eq ""} continue
  dict set summary $clock $figures
  incr partition_pins [dict get $figures partition_pins]
  set insertion [dict get $figures max_ps]
  set skew [expr {[dict get $figures adjusted_max_ps] - [dict get $figures adjusted_min_ps]}]
  puts [format "%s: %d sinks (%d of them partition pins), insertion %.1f to %.1f ps, skew outside offsets %.1f ps" \
    $clock [dict get $figures sinks] [dict get $figures partition_pins] [dict get $figures min_ps] $insertion $skew]

  set judged 0
  foreach pattern [setting CLOCKS "core_clk rx_clk* tx_clk*"] {
    if {[string match $pattern $clock]} { set judged 1 }
  }
  if {!$judged} continue
  # Insertion and skew are judged at the slow corner, where the specification sets them; the fast
  # corner's figures are reported beside them.
  set judged_corner [expr {$corner eq [setting JUDGED_CORNER slow]}]
  set verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  if {!$judged_corner} { set verdict "REPORTED" }
  figure ${clock}_insertion_max_ps_$corner [format %.1f $insertion] $insertion_limit $verdict
  if {$verdict eq "FAIL"} { fail "$clock insertion [format %.1f $insertion] ps" }
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {!$judged_corner} { set verdict "REPORTED" }
  figure ${clock}_skew_ps_$corner [format %.1f $skew] $skew_limit $verdict
  if {$verdict eq "FAIL"} { fail "$clock skew [format %.1f $skew] ps" }
}

foreach pattern [setting CLOCKS "core_clk rx_clk* tx_clk*"] {
  if {[llength [lsearch -all -glob [dict keys $summary] $pattern]] == 0} { fail "no clock $pattern with sinks" }
}
if {$partition_pins} {
  puts "note: a partition's sinks are counted as the top's path to its clock pin plus the partition's own insertion from [file tail [setting PARTITION_CLOCKS]]"
} elseif {[setting PARTITION_CLOCKS] ne ""} {
  fail "partition figures were given but no $partition_master clock pin was found"
}
puts "note: arrivals are late arrivals of the rising edge with the constraints' derates, from the clock's source"

# FIGURES FOR THE LEVEL ABOVE
if {[setting CLOCK_SUMMARY_OUT] ne ""} {
  set file [open [setting CLOCK_SUMMARY_OUT] w]
  dict for {clock figures} $summary {
    set line "clock $clock"
    dict for {key value} $figures {
      append line " $key [expr {[string is integer $value] ? $value : [format %.2f $value]}]"
    }
    puts $file $line
  }
  close $file
}
finish "clock insertion and skew, $stage, $corner corner"
