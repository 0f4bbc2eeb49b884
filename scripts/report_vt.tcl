set report_needs_timing 0
source [file dirname [info script]]/report_stage.tcl
set limit [setting SLVT_LIMIT 0.35]

# CELLS BY THRESHOLD
# Instances are counted, not areas. Macros and physical-only cells are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

if {$cells == 0} {
  fail "$stage holds no standard cells"
  finish "SLVT share"
}
set share [expr {double($slvt) / $cells}]
puts "SLVT cells $slvt of $cells logic cells (fill, decap, tap cells and macros left out)"
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
figure slvt_cell_share [format %.4f $share] "$limit (at most)" $verdict
if {$verdict eq "FAIL"} { fail [format "SLVT cells are %.1f%% of the cells" [expr {100 * $share}]] }
finish "SLVT share, $stage"
