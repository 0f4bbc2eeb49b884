export DESIGN_NAME = pcs_top
export DESIGN_NICKNAME = pcs_top
export PLATFORM = asap7

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT)/flow/scripts
LANE_VIEWS ?= $(PROJECT)/build/pcs_lane/abstract
SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEF_DIR ?= $(PROJECT)/build/pcs_top/views
LANE_GDS ?= $(PROJECT)/build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds

# SYNTHESIS
# The netlist comes from the project's own synthesis step, with pcs_lane read as a cell.
export SDC_FILE = $(PROJECT)/constraints/pcs_top.flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# MACROS
export ADDITIONAL_LEFS = $(LANE_VIEWS)/pcs_lane.lef $(SRAM_LEF_DIR)/fakeregfile_64x64.lef $(SRAM_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/pcs_lane_slow.lib $(SRAM_VIEWS)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
# The SRAMs have a typical view only; it stands in at both corners, derated in the constraints.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/pcs_lane_slow.lib $(SRAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/pcs_lane_fast.lib $(SRAM_VIEWS)

# FLOORPLAN
# 2.5:1 die. Eight 86.4 um partitions with 10 um channels take 761 um of the width. Below them
# 8.1 um of rows hold the south ports' buffers, and the 122 um above them the SRAM band, the FIFO and
# aligner logic and the client registers.
export DIE_AREA = 0 0 765.0 306.0
export CORE_AREA = 1.08 1.08 763.884 304.83
export TOP_LANE_WIDTH = 86.4
export TOP_CHANNEL = 10
export TOP_SRAM_INSET = 12
export TOP_SRAM_GAP = 5
export TOP_PORT_ROWS = 8.1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_TRUNK_LAYERS = M6-M7

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2.0

# PLACEMENT
# The band above the partitions is mostly empty, but the logic between each lane's facing SRAM
# pair and the group units beside lanes 1 and 5 packed to 80% at a density of 0.55, and global
# routing overflowed there (run pcs_top 07). A lower density and two sites of padding spread them.
export PLACE_DENSITY = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 5
export SCAN_FIRST_PORT = 48
export SCAN_CHAIN_MAX = 1500

# REPAIR
# Partition outputs are buffered at their pins before the first repair, and long wires are
# estimated on the layers that they end on (top_wire_rc.tcl).
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_repair.tcl
export PLACE_SETUP_MARGIN = 5
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 5
# The tool layer's settings for repair on the global routes (long late nets on wider wires).
export PRE_GLOBAL_ROUTE_TCL = $(PNR_GLOBAL_ROUTE_TCL)
# With the balanced tree a margin of 10 ps took 10,500 hold buffers at global route for 59 endpoints
# that missed (13.1% of the area with those of the tree stage, run pcs_top 09b); the constraints
# already carry 8 ps of hold uncertainty.
export HOLD_SLACK_MARGIN = 4
# Delay cells that the flow's don't-use list bars (as all *xp* cells), open to hold repair alone. A
# HB4xp67 takes the area of a BUFx4 and adds several times its delay. Barred everywhere, hold took
# 715 um2 of BUFx2 and BUFx4 cells (run pcs_top 21); open to every repair, setup repair after
# placement had taken 7,300 HB1xp67 as plain buffers, 3,800 of them left at the end (run pcs_top 20).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Each clock that reaches partition pins and the top's own sinks is split below its root mux into a
# partition branch and a top branch, and the builder builds a tree on each. After the tree, early
# partition pins are padded to the latest, and the earlier branch is delayed at its root so that the
# partitions' registers (pin arrival plus the partition's own mean insertion, PARTITION_CLOCKS) and
# the top's registers arrive together (run pcs_top 09). The builder's single tree had delayed the
# top's registers toward the partitions' insertion and spread them over 180 ps (run pcs_top 08). A
# scripted trunk along the partitions' north edges reached lane 7 later than the builder's tree. The
# offset table's rows (the SRAM clock pins) are hung on the tree after the balance. SLVT clock
# buffers, since the insertion limit binds at lane 7's registers.
export PARTITION_MASTER = pcs_lane
export PARTITION_CLOCKS ?= $(LANE_VIEWS)/clocks_slow.txt
export CLOCK_BALANCE_TCL = $(FLOW_SCRIPTS)/clock_balance.tcl
# The core clock's level branch hangs on the partition tree rather than on a chain at the root, so
# that both sets of registers arrive together at the fast corner too (clock_balance.tcl).
export CLOCK_BRANCH_TAPS = core_clk
export SHIFT_ALIGNED_CLOCKS = apb_clk
# In shift the partitions' clock pins and their scan_clk pins are brought to one arrival.
export SCAN_CLOCK = scan_clk
export CLOCK_OFFSETS = $(PROJECT)/constraints/clock_offsets.csv
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_repair.tcl
export CLOCK_OFFSET_TCL = $(FLOW_SCRIPTS)/clock_offsets.tcl
# After global routing the balance and the SRAM offsets are measured again and trimmed.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_trim.tcl

# FINAL REPORT
# The routed layout is repaired in both sign-off modes before the final database is written. Hold
# cells that the routed layout does not need are taken out first, as long as each path keeps this
# much hold slack in both modes and at both corners (hold_trim.tcl); the routed repair then aims at
# the margins below.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_finish.tcl
export HOLD_TRIM_KEEP = 15
# Margins of the routed repair. With 5 and 4 ps, run pcs_top 22 ended at 0.0 ps setup and +4.5 ps
# hold by the router's reading and at -2.4 ps and -0.03 ps (one endpoint each) by the sign-off
# command's; with 10 and 8 ps, run pcs_top 29 at +12.6 ps and +8.0 ps, and at met and -2.8 ps (two
# partition cfg pins in shift, fast corner). The sign-off command's extraction reads the long clock
# wires to the partition pins slower than the router's (lane 3's core_clk pin 17.8 ps later, the top
# register of the path 8.8 ps later, at the fast corner), which took 10.8 ps from that path; a hold
# margin of 16 ps gave +6.7 ps at sign-off (run pcs_top 30).
export ROUTED_SETUP_MARGIN ?= 10
export ROUTED_HOLD_MARGIN ?= 16
# The flow passes its fill cells to the routing stage alone; the final report's repairs fill the
# gaps they leave with the same cells.
export FINISH_FILL_CELLS = $(FILL_CELLS)
