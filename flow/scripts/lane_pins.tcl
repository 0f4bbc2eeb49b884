# PIN GROUPS
# South edge faces the SerDes; the north edge faces the top's SRAM band, west to east in the
# order of the units below it.
set south {pma_rx_data* rx_clk rx_rst_n serdes_* pma_tx_data* tx_clk tx_rst_n}
set north {
  {reg_* cfg_* grp_rst* lane_id* scan_* test_mode}
  {client_tx_*}
  {enc_out_* txd_*}
  {core_clk core_rst_n}
  {dly_*}
  {dsk_*}
  {dec_in_*}
  {client_rx_*}
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# SEGMENTS
# Each north group gets a share of the edge in proportion to its pin count.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set edge_margin 1.0

set counts {}
foreach group $north {
  lappend counts [llength [port_names $group]]
}
set total [tcl::mathop::+ {*}$counts]
set start $edge_margin
set usable [expr {$width - 2 * $edge_margin}]
foreach group $north count $counts {
  set end [expr {$start + $usable * $count / $total}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $start $end] -pin_names [port_names $group]
  set start $end
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $edge_margin [expr {$width - $edge_margin}]] -pin_names [port_names $south]
