# OUTPUT BUFFERS AT THE PINS
# Global placement leaves the output port buffers beside their registers, so a north pin was
# driven through up to 123 um of wire. The timing view then carries that wire as the pin's own
# load and its slew at the first table point (dsk_data0, 280 ps against the top's 320 ps limit,
# run pcs_top 13). Every output buffer that stands more than MAX_PORT_BUFFER_DISTANCE from its pin
# is moved next to the pin and sized up. The repair that follows buffers the register side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set limit [ord::microns_to_dbu $::env(MAX_PORT_BUFFER_DISTANCE)]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set inset [ord::microns_to_dbu 1.0]
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex $drivers 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue

  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
  lassign [$buffer getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) <= $limit} continue

  $buffer swapMaster $master
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "output port buffers moved to their pins: $moved"
