# Budgets are in ps from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set_load 5 [all_outputs]
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# PMA
for {set lane 0} {$lane < 8} {incr lane} {
  set rx [at_mean_arrival rx_clk_$lane]
  set tx [at_mean_arrival tx_clk_[expr {$lane / 4}]]
  set_input_delay {*}$rx -max 620 [get_ports pma_rx_data_${lane}*]
  set_input_delay {*}$rx -min 0 [get_ports pma_rx_data_${lane}*]
  set_output_delay {*}$tx -max 620 [get_ports pma_tx_data_${lane}*]
  set_output_delay {*}$tx -min 0 [get_ports pma_tx_data_${lane}*]
}

# CLIENT PORTS
set_input_delay {*}$core -max 400 [get_ports {client_rx_ready_* client_tx_data_* client_tx_valid_* client_tx_frame_*}]
set_input_delay {*}$core -min 0 [get_ports {client_rx_ready_* client_tx_data_* client_tx_valid_* client_tx_frame_*}]
set_output_delay {*}$core -max 445 [get_ports {client_rx_data_* client_rx_valid_* client_rx_last_* client_tx_ready_* client_tx_last_*}]
set_output_delay {*}$core -min 0 [get_ports {client_rx_data_* client_rx_valid_* client_rx_last_* client_tx_ready_* client_tx_last_*}]

# APB
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SERDES SIDEBAND
# Settings for the SerDes, which reads them through its own synchronizers.
set_output_delay {*}$core -max 300 [get_ports {serdes_rate_* serdes_eq_*}]
set_output_delay {*}$core -min 0 [get_ports {serdes_rate_* serdes_eq_*}]

# SCAN PORTS
# Chain heads and tails are ordinary flops, so the scan ports are timed on core_clk outside shift,
# with no outside budget. Shift mode holds them to their budget at scan_clk.
set_input_delay {*}$core -max 0 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 0 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Outside shift the scan flops ignore their scan inputs and nothing samples a chain's tail, so no
# setup relation exists at these ports. Their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
