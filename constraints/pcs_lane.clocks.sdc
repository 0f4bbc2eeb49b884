# CORE CLOCK
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LANE CLOCKS
create_clock -name rx_clk -period 1384 [get_ports rx_clk]
create_clock -name tx_clk -period 1384 [get_ports tx_clk]
set_clock_uncertainty -setup 41.6 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk tx_clk}]
