# PIN GROUPS
# Each lane's PMA, SerDes and lane clock pins sit on the south edge under its partition, and its
# client pins on the north edge above it. APB, core clock, resets and test pins are on the west edge.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set lane_width $::env(TOP_LANE_WIDTH)
set pitch [expr {$lane_width + $::env(TOP_CHANNEL)}]
set left [expr {($width - 8 * $pitch + $::env(TOP_CHANNEL)) / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {$left + $lane * $pitch}]
  set x1 [expr {$x0 + $lane_width}]
  set south [port_names "pma_rx_data_${lane}* pma_tx_data_${lane}* serdes_*_${lane}* rx_clk_$lane rx_rst_n_$lane"]
  if {$lane % 4 == 0} {
    lappend south {*}[port_names "tx_clk_[expr {$lane / 4}] tx_rst_n_[expr {$lane / 4}]"]
  }
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $x0 $x1] -pin_names $south
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $x0 $x1] -pin_names [port_names "client_*_$lane"]
}
set_io_pin_constraint -region left:* -pin_names [port_names {apb_* core_rst_n scan_* test_mode}]
# The core clock enters at the north-west corner, where its trunk starts.
set height [ord::dbu_to_microns [$die dy]]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$height - 12}] [expr {$height - 4}]] -pin_names core_clk
