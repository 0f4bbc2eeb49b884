# ASYNCHRONOUS INPUTS
# Raw resets and SerDes status enter through synchronizers, so only their wire length is bounded.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n serdes_sig_det serdes_adapt_done}]
# No hold relation exists for these inputs, which arrive at any time.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n serdes_sig_det serdes_adapt_done}]

# RECEIVE CLOCK AND CORE CLOCK
# Lock status toggles and the flush handshake cross through synchronizers; the bound keeps each bit within one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Flush request and acknowledge back to the receive side, through synchronizers.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk tx_clk}]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk tx_clk}]

# CORE CLOCK AND TRANSMIT CLOCK
# Transmit FIFO words and Gray pointers; a word is written three tx cycles before its pointer can arrive, so one core period bounds the skew.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Read pointer and flush acknowledge back to the core side, through synchronizers.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# STATIC CONFIGURATION
# cfg_mode_128 and cfg_marker_period change only inside a group reset, which holds every unit that
# reads them in reset for 64 core cycles, and lane_id is tied at the top. Two core cycles are allowed.
# Proof of the input side: the top's register block changes the bits only in a cycle after one with
# grp_rst at 1, and keeps grp_rst at 1 for 60 cycles from it (tests/formal/top_regs_cfg_static.sv,
# make formal-cfg). This level registers grp_rst once and resets its units with the registered copy
# (unit_rst), so they are in reset from the cycle of a change on; that every reader of the pins
# takes that reset is read from the RTL, not proven.
set_multicycle_path -setup 2 -from [get_ports {cfg_mode_128 cfg_marker_period* lane_id*}]
# Hold stays at the launching edge, as for any two-cycle path.
set_multicycle_path -hold 1 -from [get_ports {cfg_mode_128 cfg_marker_period* lane_id*}]
# The receive front end and the transmit FIFO's mode synchronizer read the same static bits; two lane-clock
# periods, in place of the crossing bounds above.
set_max_delay 2768 -ignore_clock_latency -from [get_ports {cfg_mode_128 cfg_marker_period* lane_id*}] -to [get_clocks {rx_clk tx_clk}]
