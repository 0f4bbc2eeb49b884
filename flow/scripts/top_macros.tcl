# PARTITIONS
# Eight copies in a row along the south edge of the core, R0, equal channels between them. A lane's
# number is the first index in its instance path. The rows below them hold the buffers of the south
# ports, which would otherwise be placed in the north band, a round trip of some 360 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]

proc lane_of {inst} {
  regexp {(\d+)} [$inst getName] -> lane
  return $lane
}

proc snap {value origin step} {
  expr {$origin + (($value - $origin) / $step) * $step}
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcs_lane"} { lappend lanes $inst }
}
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set pitch [snap [expr {$lane_width + $channel}] 0 $site_width]
set span [expr {[llength $lanes] * $pitch - ($pitch - $lane_width)}]
set left [snap [expr {[$core xMin] + ([$core dx] - $span) / 2}] [$core xMin] $site_width]
set bottom [snap [expr {[$core yMin] + [ord::microns_to_dbu $::env(TOP_PORT_ROWS)]}] [$core yMin] $row_height]
# place_macro puts each macro's pins on the routing tracks, which a row-snapped origin misses.
proc place_on_tracks {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach inst $lanes {
  place_on_tracks $inst [expr {$left + [lane_of $inst] * $pitch}] $bottom R0
}

# CHANNELS
# Rows between partitions would be too short for taps, so the channels carry wires only. The
# row halo of 5 um (MACRO_ROWS_HALO_X) already removes their rows; the blockage keeps repair out.
for {set lane 0} {$lane < [llength $lanes] - 1} {incr lane} {
  set x [expr {$left + $lane * $pitch + $lane_width}]
  odb::dbBlockage_create $block $x $bottom [expr {$left + ($lane + 1) * $pitch}] [expr {$bottom + $lane_height}]
}

# SRAM BAND
# Above each lane its two delay-buffer SRAMs, and above those its two deskew SRAMs. Pins are on one
# vertical edge, so the even bank is mirrored and each pair faces the FIFO logic between them.
set inset [ord::microns_to_dbu $::env(TOP_SRAM_INSET)]
set gap [ord::microns_to_dbu $::env(TOP_SRAM_GAP)]
set delay_bottom [snap [expr {$bottom + $lane_height + $channel}] [$core yMin] $row_height]
set delay_height [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]
set deskew_bottom [snap [expr {$delay_bottom + $delay_height + $gap}] [$core yMin] $row_height]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} continue
  set lane [lane_of $inst]
  set x0 [expr {$left + $lane * $pitch}]
  set y [expr {$master eq "fakeregfile_128x64" ? $delay_bottom : $deskew_bottom}]
  if {[string match *u_even* [$inst getName]]} {
    set x [snap [expr {$x0 + $inset}] [$core xMin] $site_width]
    place_on_tracks $inst $x $y MY
  } else {
    set x [snap [expr {$x0 + $lane_width - $inset - [[$inst getMaster] getWidth]}] [$core xMin] $site_width]
    place_on_tracks $inst $x $y R0
  }
}

# GROUP UNITS
# Each group's aligner and distributor feed all four of its lanes, so they are kept to the gap
# between the SRAM columns of the group's lanes 1 and 2. The region admits other cells too. The
# registers that drive a lane's decoder input and transmit FIFO pins stay free to sit by that lane.
set band_top [$core yMax]
for {set group 0} {$group < [llength $lanes] / 4} {incr group} {
  set west [expr {$left + (4 * $group + 1) * $pitch + $lane_width - $inset}]
  set east [expr {$left + (4 * $group + 2) * $pitch + $inset}]
  set region [odb::dbRegion_create $block "group${group}_units"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $delay_bottom $east $band_top
  set members [odb::dbGroup_create $region "group${group}_units"]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_group\[(\d+)\]\.u_(aligner|distributor)\.} $name -> index] && $index == $group &&
        ![regexp {\.(dec_in_|txd_wr_|enc_out_ready)} $name]} {
      $members addInst $inst
    }
  }
  puts "Group $group units: [llength [$members getInsts]] cells in [ord::dbu_to_microns $west]-[ord::dbu_to_microns $east] um"
}
