# The routed layout by default; a partial run can name another with -D layout=FILE.
[vars]
layout = "build/pcs_top/results/asap7/pcs_top/base/6_final.def"
lane_views = "build/pcs_lane/abstract"

[files]
synth = "build/pcs_top/synth/synth.v"
def = "$layout"
gds = "build/pcs_top/results/asap7/pcs_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_top.shift.sdc"]

# PARTITION
[[macro]]
name = "pcs_lane"
lef = "$lane_views/pcs_lane.lef"
gds = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"
lib = { slow = "$lane_views/pcs_lane_slow.lib", typical = "$lane_views/pcs_lane_typical.lib", fast = "$lane_views/pcs_lane_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = ["serdes_rate_*", "serdes_eq_*"]
modes = ["func"]
output_ns = [0.0, 0.3]

# Outside shift the scan ports have no outside budget and no setup relation.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# In shift the scan wires cross the die, so every port gets 30% of the scan period.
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
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties the top's own scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "rx_rst_n_*"]
modes = ["func"]
reason = "raw reset pins, asserted at any time and released through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_deskew.u_flush.a_req_q", "g_lane[*].u_deskew.u_flush.a_ack_q", "g_lane[*].u_deskew.u_flush.b_req_q", "g_lane[*].u_deskew.u_flush.b_ack_q", "u_apb.u_flush.a_req_q", "u_apb.u_flush.a_ack_q", "u_apb.u_flush.b_req_q", "u_apb.u_flush.b_ack_q"]
reason = "flush requests and acknowledgements of the deskew FIFOs and the APB crossing"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_deskew.even_wr_gray_q", "g_lane[*].u_deskew.odd_wr_gray_q", "g_lane[*].u_deskew.even_free_gray_q", "g_lane[*].u_deskew.odd_free_gray_q"]
gated_by = ["g_lane[*].u_deskew.u_flush.*", "g_lane[*].u_deskew.flush_start_q", "g_lane[*].u_deskew.valid_q", "g_lane[*].u_deskew.tail_q", "g_lane[*].u_deskew.u_valid_sync.stage_q", "g_lane[*].u_rx_reset.stage_q", "g_lane[*].u_lane.dsk_rst", "u_top_regs.grp_rst", "u_core_reset.stage_q"]
reason = "Gray write and free pointers of each deskew bank, moving at most one step a cycle; each side clears its synchronizers while it flushes"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_deskew.valid_q", "g_lane[*].u_deskew.armed_q"]
gated_by = ["g_lane[*].u_deskew.u_flush.*", "g_lane[*].u_deskew.tail_q", "g_lane[*].u_deskew.u_valid_sync.stage_q", "u_top_regs.grp_rst", "u_core_reset.stage_q"]
reason = "one-bit levels of the deskew write side (data valid, marker lock), cleared while the read side flushes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xfer_req_toggle", "u_reg_bus.xfer_ack_toggle"]
gated_by = ["u_apb.u_flush.*"]
reason = "request and acknowledge toggles between the APB slave and the register bus, cleared while either side flushes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_addr", "u_apb.xfer_wdata", "u_apb.xfer_wr", "u_reg_bus.xfer_rdata", "u_reg_bus.xfer_err"]
reason = "access and answer words, held stable from before their toggle until it is acknowledged"

[[crossing]]
scheme = "static"
from = ["u_top_regs.cfg_mode_128", "u_top_regs.cfg_marker_period"]
reason = "group mode and marker period change only while the group reset holds their readers in the partitions in reset"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs, which no flop takes outside shift"
