# The routed layout by default; a partial run can name another with -D layout=FILE.
[vars]
layout = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.def"

[files]
synth = "build/pcs_lane/synth/synth.v"
def = "$layout"
gds = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane.shift.sdc"]

# PORT BUDGETS
# What the top spends on the far side of each pin, as in the partition's constraints.
[[timing.port]]
name = ["pma_rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["pma_tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["dsk_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dly_wr_*", "dly_rd_en", "dly_rd_addr*"]
modes = ["func"]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["dly_rd_data*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["dec_in_*", "enc_out_ready", "txd_wr_*", "grp_rst", "cfg_*", "lane_id*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["enc_out_valid", "enc_out_data*", "txd_rd_ptr*", "txd_hold", "reg_ack", "reg_err", "reg_rdata*", "grp_rst_req"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["client_rx_ready", "client_tx_data*", "client_tx_valid", "client_tx_frame"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["client_rx_data*", "client_rx_valid", "client_rx_last", "client_tx_ready", "client_tx_last"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["serdes_rate", "serdes_eq*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.25]
modes = ["func"]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.25]
modes = ["func"]

# In shift the top's scan wires cross the die, so every port gets 30% of the scan period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw reset pins, asserted at any time and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_sequencer.rx_rst_req", "u_sequencer.tx_rst_req"]
modes = ["func"]
reason = "the link sequencer holds the lane's rx and tx domains in reset through their reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["serdes_sig_det", "serdes_adapt_done"]
reason = "SerDes status pins, asynchronous to every clock of the lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.stage_q", "u_tx_reset.stage_q", "u_rx_frontend.dsk_locked", "u_regs.loss_toggle_q"]
gated_by = ["u_regs.u_flush.b_owed_q", "u_regs.u_flush.b_req_q", "u_regs.u_flush.u_b_req_sync.stage_q"]
reason = "reset state of the rx and tx domains, marker lock level and the lock-loss toggle, each one bit; the lock-loss synchronizer is cleared while the register side flushes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_flush.a_req_q", "u_regs.u_flush.a_ack_q", "u_regs.u_flush.b_req_q", "u_regs.u_flush.b_ack_q", "u_tx_fifo.u_flush.a_req_q", "u_tx_fifo.u_flush.a_ack_q", "u_tx_fifo.u_flush.b_req_q", "u_tx_fifo.u_flush.b_ack_q"]
reason = "flush requests and acknowledgements between the core and the rx and tx domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.even_gray", "u_tx_fifo.odd_gray"]
stages = 3
gated_by = ["grp_rst_q", "u_tx_fifo.u_flush.a_owed_q", "u_tx_fifo.u_flush.a_req_q", "u_tx_fifo.u_flush.u_a_ack_sync.stage_q", "u_tx_fifo.u_flush.u_a_req_sync.stage_q", "u_tx_fifo.u_flush.b_owed_q", "u_tx_fifo.u_flush.b_req_q", "u_tx_fifo.u_flush.u_b_req_sync.stage_q"]
reason = "Gray pointers of the transmit FIFO, moving at most one step a cycle; each side clears its synchronizers while it flushes"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_mode_128"]
to = ["u_tx_fifo.u_mode_sync.stage_q"]
gated_by = ["u_tx_fifo.u_flush.b_owed_q", "u_tx_fifo.u_flush.b_req_q", "u_tx_fifo.u_flush.u_b_req_sync.stage_q"]
reason = "group mode into the transmit clock domain, which changes only under the group reset; the synchronizer is cleared while the transmit side flushes"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_row[*].even_word", "u_tx_fifo.g_row[*].odd_word"]
reason = "transmit FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["cfg_mode_128", "cfg_marker_period", "lane_id"]
reason = "group mode and marker period change only while the group reset holds the receive front end in reset; lane_id is tied at the top"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register bus addresses 32-bit words, so the two byte-address bits are never decoded"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[9]", "reg_wdata[1*]", "reg_wdata[2*]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the lane's writable register fields are the equalizer setting (bits 5:0) and the retrain bit (bit 8); the other write-data bits are reserved"

[[allow]]
what = "unread_input"
names = ["lane_id[2]"]
reason = "lane_id[2] names the group; marker patterns and the 128GFC distribution phase depend only on the lane within its group, lane_id[1:0]"

[[allow]]
what = "unread_input"
names = ["dly_rd_data[60]"]
reason = "the short-word flag travels through the delay buffer with every word, but the receive transcoder locates blocks from the first and last flags and its own word count"
