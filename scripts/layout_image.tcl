foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# FLOORPLAN VIEW
# Partitions, SRAMs and standard cells, with every clock net in red. Signal and supply routing is
# left out.
set floorplan {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Labels" visible true
  # A cell is less than a pixel high at this width, and only the detailed view draws it.
  gui::set_display_controls "Misc/Detailed view" visible true

  select -type Inst -filter {Master=pcs_lane} -highlight 2
  select -type Inst -filter {Master=fakeregfile_128x64} -highlight 0
  select -type Inst -filter {Master=fakeregfile_64x64} -highlight 5
  select -type Net -filter {Signal type=CLOCK} -highlight 4
  gui::clear_selections

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pcs_lane"} {
      continue
    }
    regexp {\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color white -size 12 "lane $lane"
  }

  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# ROUTED VIEW
set routed {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# The picture is drawn inside the viewer's event loop, which save_image needs.
gui::show [set $::env(IMAGE_VIEW)] false
