# Budgets are in ps from the mean clock arrival at this level's registers. Each is what the top
# spends on the other side of the pin, so the partition keeps the rest of the period.
source /opt/signoff/sdc.tcl
set_load 5 [all_outputs]
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]
set tx [at_mean_arrival tx_clk]

# PMA
# The top's 620 ps pin budget plus 30 ps of route from the south pin to the partition pin above it.
set_input_delay {*}$rx -max 650 [get_ports pma_rx_data*]
set_input_delay {*}$rx -min 0 [get_ports pma_rx_data*]
set_output_delay {*}$tx -max 650 [get_ports pma_tx_data*]
set_output_delay {*}$tx -min 0 [get_ports pma_tx_data*]

# DESKEW WRITE SIDE
# FIFO write logic between the deskew SRAM pair, about 60 um up, then SRAM setup with its clock 80 ps early.
set_output_delay {*}$rx -max 500 [get_ports dsk_*]
set_output_delay {*}$rx -min 0 [get_ports dsk_*]

# DELAY BUFFER
# SRAM setup of 55 ps (50 ps derated 10%), clock pin 80 ps early, and 40 ps of wire to the SRAM edge.
set_output_delay {*}$core -max 180 [get_ports {dly_wr_* dly_rd_en dly_rd_addr*}]
set_output_delay {*}$core -min 0 [get_ports {dly_wr_* dly_rd_en dly_rd_addr*}]
# Read data leaves the SRAM 240 ps after its early clock (218 ps derated), plus 40 ps of wire.
set_input_delay {*}$core -max 200 [get_ports dly_rd_data*]
set_input_delay {*}$core -min 0 [get_ports dly_rd_data*]

# DECODER INPUT AND ENCODER OUTPUT
# The group's aligner and distributor registers sit up to 150 um away, between lanes 1 and 2.
set_input_delay {*}$core -max 250 [get_ports {dec_in_* enc_out_ready txd_wr_*}]
set_input_delay {*}$core -min 0 [get_ports {dec_in_* enc_out_ready txd_wr_*}]
set_output_delay {*}$core -max 250 [get_ports {enc_out_valid enc_out_data* txd_rd_ptr* txd_hold}]
set_output_delay {*}$core -min 0 [get_ports {enc_out_valid enc_out_data* txd_rd_ptr* txd_hold}]

# CLIENT STREAMS
# Port registers of the top sit at the north edge of the die, about 100 um above the partition.
set_input_delay {*}$core -max 200 [get_ports {client_rx_ready client_tx_data* client_tx_valid client_tx_frame}]
set_input_delay {*}$core -min 0 [get_ports {client_rx_ready client_tx_data* client_tx_valid client_tx_frame}]
set_output_delay {*}$core -max 200 [get_ports {client_rx_data* client_rx_valid client_rx_last client_tx_ready client_tx_last}]
set_output_delay {*}$core -min 0 [get_ports {client_rx_data* client_rx_valid client_rx_last client_tx_ready client_tx_last}]

# REGISTER BUS AND GROUP CONTROL
# The top drives the register bus of all eight lanes from one set of flops, up to 560 um away, and the
# partition registers it at the pins, so most of the period is the top's. Group control is registered
# next to each lane, so it sees a short wire like the decoder input.
set_input_delay {*}$core -max 600 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$core -max 250 [get_ports {grp_rst cfg_* lane_id*}]
set_input_delay {*}$core -min 0 [get_ports {grp_rst cfg_* lane_id*}]
set_output_delay {*}$core -max 250 [get_ports {reg_ack reg_err reg_rdata* grp_rst_req}]
set_output_delay {*}$core -min 0 [get_ports {reg_ack reg_err reg_rdata* grp_rst_req}]

# SERDES SIDEBAND
# Settings for the SerDes, which reads them through its own synchronizers. The top's 300 ps pin
# budget plus 50 ps for its port buffer and the wire to the south pin.
set_output_delay {*}$core -max 350 [get_ports {serdes_rate serdes_eq*}]
set_output_delay {*}$core -min 0 [get_ports {serdes_rate serdes_eq*}]

# SCAN PORTS
# Chain heads and tails are ordinary flops, so the scan ports also carry a core-clock budget outside shift.
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
