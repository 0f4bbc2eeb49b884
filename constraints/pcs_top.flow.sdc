set constraints [file dirname [file normalize [info script]]]
source $constraints/pcs_top.clocks.sdc

# MODE
# test_mode and scan_en stay free here, so every flop also sees scan_clk through its domain mux.
# Repair then pads hold on the shift paths, those between flops of different functional domains
# too, which the functional clocks alone leave untimed. The shift mode checks them at scan_clk.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The domain muxes pass either the functional clocks or scan_clk, never both at once.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk_* tx_clk_* apb_clk}]
# Under scan_clk only scan inputs capture: in shift scan_en selects every flop's scan input, and in
# capture the functional clocks run. So paths that end at a flop's functional data pin, or at a data
# pin of a partition other than its scan inputs, or at an SRAM, never capture at scan_clk. Timed, they
# cross from the partitions' scan clock, which enters each partition at its own pin, to the top's
# registers behind the core clock's balanced branch, and took some 14,000 hold buffers that no test
# needs (run pcs_top 09). The shift mode's case analysis removes the same paths at sign-off.
set functional_pins {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend functional_pins $pin }
}
foreach pin [get_pins -quiet -filter "direction == input" {g_lane*/* g_lane*.u_delay.u_*.u_macro/* g_lane*.u_deskew.u_*.u_macro/*}] {
  set name [get_property $pin lib_pin_name]
  if {[string match *clk $name] || [string match scan_* $name] || $name eq "test_mode"} continue
  lappend functional_pins $pin
}
if {[llength $functional_pins]} {
  set_false_path -to [get_clocks scan_clk] -through $functional_pins
}

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/sram_derates.sdc
source $constraints/pcs_top.ports.sdc
source $constraints/pcs_top.crossings.sdc

# SCAN PORTS
# The chain ends are also timed against scan_clk, as the shift mode times them, so that repair pads
# their hold into the first flop and out of the last flop of each chain.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -add_delay -max 1500 [get_ports scan_in*]
set_input_delay {*}$scan -add_delay -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -add_delay -max 1500 [get_ports scan_out*]
set_output_delay {*}$scan -add_delay -min 0 [get_ports scan_out*]
# The PMA inputs run straight into the partitions' pins, so they are timed against scan_clk too, as
# the shift mode times them, and their hold into those pins is padded. Doing the same for the client
# and APB inputs padded their functional paths past the core clock's setup (run pcs_top 07).
set_input_delay {*}$scan -add_delay -max 1500 [get_ports pma_rx_data_*]
set_input_delay {*}$scan -add_delay -min 0 [get_ports pma_rx_data_*]

# SCAN ENABLE
# scan_en only switches in shift, so in the flow it is timed against scan_clk as the shift mode
# times it. Against core_clk its tree across the die would read as a functional path, which it
# never is: the functional modes hold it at 0.
set_input_delay {*}$scan -max 1500 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]
