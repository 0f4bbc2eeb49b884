# PARTITION OUTPUT BUFFERS
# The partition's output drivers are small, and the repair after placement put its first buffer up
# to 140 um from the pin: 367 ps of slew at dsk_data outputs and 513 ps from the partition's clock
# pin to txd_rd_ptr with 28 fF on the pin (run pcs_top 09). Every output whose loads lie farther
# than the pin's own neighbourhood gets a buffer just outside the partition's edge at its pin.
set block [ord::get_db_block]
set buffer_cell BUFx4f_ASAP7_75t_R
set near [ord::microns_to_dbu 10]
set gap [ord::microns_to_dbu 2.5]
set inserted 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set edge [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set farthest 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found lx ly
      if {!$found} { set box [[$load getInst] getBBox]; set lx [$box xMin]; set ly [$box yMin] }
      set farthest [expr {max($farthest, abs($lx - $px) + abs($ly - $py))}]
    }
    foreach port [$net getBTerms] { set farthest [expr {max($farthest, $near + 1)}] }
    if {$farthest <= $near} continue

    # Just outside the edge that holds the pin
    if {$py >= [$edge yMax] - $gap} {
      set location [list $px [expr {[$edge yMax] + $gap}]]
    } elseif {$py <= [$edge yMin] + $gap} {
      set location [list $px [expr {[$edge yMin] - $gap}]]
    } elseif {$px <= [$edge xMin] + $gap} {
      set location [list [expr {[$edge xMin] - $gap}] $py]
    } else {
      set location [list [expr {[$edge xMax] + $gap}] $py]
    }
    set name partition_out_[regsub -all {[^A-Za-z0-9]} [$iterm getName] _]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [lmap value $location { ord::dbu_to_microns $value }] -buffer_name $name -net_name ${name}_net
    incr inserted
  }
}
puts "partition outputs buffered at their pins: $inserted"
