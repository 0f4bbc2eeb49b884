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
