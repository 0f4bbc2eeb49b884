set report_needs_timing 0
source [file dirname [info script]]/report_stage.tcl
set limit [setting HOLD_AREA_LIMIT]

# HOLD CELLS
# Hold repair names its buffers hold<N>. Delay cells (HB*) count wherever they stand, since
# synthesis and setup repair also place them and the budget cannot tell them apart.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set named_area 0.0
set delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay [string match HB* [$master getName]]
  if {$named} { set named_area [expr {$named_area + $area}] }
  if {$delay && !$named} { set delay_area [expr {$delay_area + $area}] }
  if {$named || $delay} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

if {$cell_area <= 0} {
  fail "$stage holds no standard cells"
  finish "hold-buffer area"
}
set share [expr {$hold_area / $cell_area}]
puts [format "hold cells %d: %.1f um2 named by hold repair, %.1f um2 of other HB* delay cells, of %.1f um2 of standard cells (macros, fill, decap and tap cells left out)" \
  $hold_count $named_area $delay_area $cell_area]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
figure hold_buffer_area_share [format %.4f $share] "$limit (below)" $verdict

# HOLD TABLE
puts [format "HOLD TABLE %s, %s, areas in um2, limit: below %.1f%% of the standard-cell area" \
  [$block getName] $stage [expr {100 * $limit}]]
puts [format "HOLD %6s %11s %11s %10s %10s %7s %7s %s" cells hold_named delay_other hold_area cell_area share limit verdict]
puts [format "HOLD %6d %11.1f %11.1f %10.1f %10.1f %6.2f%% %6.2f%% %s" $hold_count $named_area $delay_area $hold_area \
  $cell_area [expr {100 * $share}] [expr {100 * $limit}] $verdict]
if {$verdict eq "FAIL"} { fail [format "hold cells take %.2f%% of the standard-cell area" [expr {100 * $share}]] }
finish "hold-buffer area, $stage"
