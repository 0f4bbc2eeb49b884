# CORE CLOCK
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LANE CLOCKS
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period 1384 [get_ports rx_clk_$lane]
}
for {set quad 0} {$quad < 2} {incr quad} {
  create_clock -name tx_clk_$quad -period 1384 [get_ports tx_clk_$quad]
}
set_clock_uncertainty -setup 41.6 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk_* tx_clk_*}]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]
