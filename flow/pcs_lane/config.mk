export DESIGN_NAME = pcs_lane
export DESIGN_NICKNAME = pcs_lane
export PLATFORM = asap7

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT)/flow/scripts

# SYNTHESIS
# The netlist comes from the project's own synthesis step (SYNTH_NETLIST_FILES on the command line).
export SDC_FILE = $(PROJECT)/constraints/pcs_lane.flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# 1:2 die. The core holds the first netlist after the scan swap (8,300 um2) at 58%: 1,566 sites
# by 626 rows. The margin leaves room for the edge pins.
export DIE_AREA = 0 0 86.4 172.8
export CORE_AREA = 0.918 1.89 85.482 170.91
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# PINS
# Regions by interface come from IO_CONSTRAINTS; the placer picks slots after a first global placement.
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 6
export SCAN_CHAIN_MAX = 1500

# REPAIR
# Output buffers far from their pins are moved to them before the first repair.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/lane_port_buffers.tcl
export MAX_PORT_BUFFER_DISTANCE = 10
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_SETUP_MARGIN = 5
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Large SLVT buffers on M4 and M5, skew bounded so that the builder does not spend it on data paths.
# LVT buffers took the partition tree to 265 ps at the slow corner, which with the 400 ps that the top
# needs to reach the farthest partition passes the 595 ps insertion limit (run pcs_top 09).
# The offset table's rows for this level are taken off the tree before it is built and hung after
# it on the tree nets of the right arrival. Built by the builder as skew, the encoder input row came
# out 30 ps short of its offset (run pcs_lane 06). Repair waits for the constraints to be read again
# on the built tree.
export CLOCK_OFFSETS = $(PROJECT)/constraints/clock_offsets.csv
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export CLOCK_OFFSET_TCL = $(FLOW_SCRIPTS)/clock_offsets.tcl
