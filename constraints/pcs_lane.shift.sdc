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
set_case_analysis 0 [get_ports {core_clk rx_clk tx_clk}]

source $constraints/drivers.sdc
source $constraints/derates.sdc
source /opt/signoff/sdc.tcl
set_load 5 [all_outputs]
set scan [at_mean_arrival scan_clk]

# PORTS
# The top runs its scan wires from the west edge across up to 600 um of die, so a chain gets 30% of the period at each end.
set shift_inputs [get_ports {pma_rx_data* serdes_sig_det serdes_adapt_done dec_in_* dly_rd_data* client_rx_ready client_tx_data* client_tx_valid client_tx_frame enc_out_ready txd_wr_* reg_req reg_wr reg_addr* reg_wdata* grp_rst cfg_* lane_id* scan_in*}]
set_input_delay {*}$scan -max 1500 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set_output_delay {*}$scan -max 1500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# ASYNCHRONOUS INPUTS
# Raw resets and SerDes status enter through synchronizers, so only their wire length is bounded.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n serdes_sig_det serdes_adapt_done}]
# No hold relation exists for these inputs, which arrive at any time.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n serdes_sig_det serdes_adapt_done}]
