set constraints [file dirname [file normalize [info script]]]

# SCAN CLOCK
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: the clock muxes at the domain roots select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low in shift, behind the muxes that select scan_clk.
set_case_analysis 0 [get_ports {core_clk apb_clk rx_clk_* tx_clk_*}]

source $constraints/drivers.sdc
source $constraints/derates.sdc
source $constraints/sram_derates.sdc
source /opt/signoff/sdc.tcl
set_load 5 [all_outputs]
set scan [at_mean_arrival scan_clk]

# PORTS
# Scan wires run from the west edge across the die, so each end gets 30% of the period.
set shift_inputs [get_ports {pma_rx_data_* client_rx_ready_* client_tx_data_* client_tx_valid_* client_tx_frame_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
set_input_delay {*}$scan -max 1500 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set shift_outputs [get_ports {serdes_rate_* serdes_eq_* client_rx_data_* client_rx_valid_* client_rx_last_* client_tx_ready_* client_tx_last_* apb_prdata* apb_pready apb_pslverr scan_out*}]
set_output_delay {*}$scan -max 1500 $shift_outputs
set_output_delay {*}$scan -min 0 $shift_outputs
# The PMA transmit registers sit inside the partitions and no register of this level shares their
# tree, so these outputs count from the clock at the port, as tx_clk_Q does in func mode. Against
# the mean of the top's scan registers, which wait for the partitions' core registers, they missed
# hold by 166 ps (run pcs_top 09).
set_output_delay -clock scan_clk -max 1500 [get_ports pma_tx_data_*]
set_output_delay -clock scan_clk -min 0 [get_ports pma_tx_data_*]

# ASYNCHRONOUS INPUTS
# Raw resets and SerDes status enter through synchronizers, so only their wire length is bounded.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n rx_rst_n_* tx_rst_n_* serdes_sig_det_* serdes_adapt_done_*}]
# No hold relation exists for these inputs, which arrive at any time.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n rx_rst_n_* tx_rst_n_* serdes_sig_det_* serdes_adapt_done_*}]

# PARTITION RESETS AND SIDEBAND
# The partitions' views have no check on these pins, so the wire from the port is bounded here.
set_max_delay 5000 -ignore_clock_latency -to [get_pins {g_lane*/core_rst_n g_lane*/rx_rst_n g_lane*/tx_rst_n g_lane*/serdes_sig_det g_lane*/serdes_adapt_done}]
