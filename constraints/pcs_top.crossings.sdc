# ASYNCHRONOUS INPUTS
# Raw resets and SerDes status enter through synchronizers, so only their wire length is bounded.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n rx_rst_n_* tx_rst_n_* serdes_sig_det_* serdes_adapt_done_*}]
# No hold relation exists for these inputs, which arrive at any time.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n rx_rst_n_* tx_rst_n_* serdes_sig_det_* serdes_adapt_done_*}]

# PARTITION RESETS AND SIDEBAND
# Each partition takes its resets and SerDes status raw and synchronizes them itself. Its view has
# no check on these pins, so this bound on the wire from the port is their only one at this level.
set_max_delay 888.8 -ignore_clock_latency -to [get_pins {g_lane*/core_rst_n g_lane*/rx_rst_n g_lane*/tx_rst_n g_lane*/serdes_sig_det g_lane*/serdes_adapt_done}]

# DESKEW FIFOS
# Gray write pointers and flush handshakes cross from each lane's rx_clk; the SRAM word is written
# three core cycles before its pointer can arrive, so one core period bounds the skew.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rx_clk_*] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks rx_clk_*] -to [get_clocks core_clk]
# Read pointers and flush acknowledges back to the write side, through synchronizers.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_*]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_*]

# APB
# Request and acknowledge toggles with held data, through synchronizers in both directions.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Read data and acknowledge held for the APB side, through synchronizers.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# TRANSMIT CLOCKS
# Each partition synchronizes its transmit FIFO pointers itself, so at this level core_clk reaches
# a quad's tx_clk only where the group mode enters the partition's transmit synchronizer.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk_*]
# Asynchronous clocks have no hold relation; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_*]

# STATIC CONFIGURATION
# Group mode and marker period change only inside a group reset, which holds every reader in the
# partitions in reset for 64 core cycles: top_regs writes cfg_mode_128 and cfg_marker_period of a
# group only in a cycle where that group's grp_rst is 1, grp_rst is 1 from reset, and it falls only
# after its 64-cycle count (Kamnik-PCS ports and registers, Resets). The partition allows these
# pins two core cycles (its constraints), and its timing view gives each pin the setup of its
# single-cycle core_clk paths, so the same two cycles stand here. A bound of two rx periods on the
# wire alone, as before, let the top's wire take what the partition's paths behind the pin needed:
# flat timing of runs pcs_lane 09 and pcs_top 15 missed by 86.8 ps from u_top_regs.cfg_mode_128
# into lane 0's Chien-Forney registers. lane_id is tied and needs no bound. Proof: with every input
# of top_regs free, a group's bits change only in a cycle after one in which its grp_rst or the core
# reset was 1, and its grp_rst stays 1 for 60 cycles from the change (tests/formal/top_regs_cfg_static.sv,
# make formal-cfg; make formal-cfg-bad-input shows the proof fail on a copy whose register writes
# change the bits outside a reset).
set_multicycle_path -setup 2 -from [get_cells {u_top_regs.cfg_*}] -to [get_pins {g_lane*/cfg_*}]
# The receive and transmit readers of the same bits, in the partitions and at this level, are held
# in reset with the group as well: two rx periods on the wire, as in the partition.
set_max_delay 2768 -ignore_clock_latency -from [get_cells {u_top_regs.cfg_*}] -to [get_clocks {rx_clk_* tx_clk_*}]
# The bits are stable long before the readers leave reset, so no hold relation exists.
set_false_path -hold -to [get_pins {g_lane*/cfg_*}]
