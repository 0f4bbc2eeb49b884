# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES): the wrapper's clock gate is mapped onto the kit's ICG.
SYNTH_TOOL = gatesyn
synthesize = $(SYNTH_TOOL) $(CURDIR)/tools/synth/synth.tcl $(1) $(abspath $(2)) $(abspath $(3)) \
  $(abspath $(filter-out %/clock_gate.sv,$(4)) tools/synth/clock_gate.v)

# PLACE AND ROUTE
OPENROAD_EXE = $(shell command -v laypnr)
PNR = $(OPENROAD_EXE) -exit -no_init
# Settings of this tool that the top's global-route stage reads (PRE_GLOBAL_ROUTE_TCL).
export PNR_GLOBAL_ROUTE_TCL = $(CURDIR)/tools/pnr_global_route.tcl
# Settings of this tool for the top's repairs from placement on (PRE_RESIZE_TCL).
export PNR_TOP_SETTINGS_TCL = $(CURDIR)/tools/pnr_top_settings.tcl
# Hold repair of the top's clock-tree stage (POST_CTS_TCL) before ends that miss the margin only.
export PNR_HOLD_REPAIR_TCL = $(CURDIR)/tools/pnr_hold_repair.tcl
# Repair of the routed top in the sign-off modes (PRE_FINAL_REPORT_TCL).
export PNR_ROUTED_REPAIR_TCL = $(CURDIR)/tools/pnr_routed_repair.tcl

# SIMULATION
SIMULATOR = poppy sim

# EQUIVALENCE
# $(call equivalence,JOB_DIR): runs the job file of that folder from the folder itself.
EQUIV_TOOL = eqcheck
equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml

# PARTITION EQUIVALENCE
# The placed netlist (scan stitched, scan_en held at 0, scan outputs taken off both sides) against
# the RTL. The reference takes the clock-gate wrapper as the kit's ICG, as synthesis does, so that
# both sides hold the same gate; with the wrapper's latch model the check ended with no answer. The checker refuses links and inputs in its own folder, so it runs in a real folder with
# every input one level below.
LANE_EQUIV = $(realpath $(dir $(LANE_WORK)))/pcs_lane/equiv
.PHONY: pcs_lane-equiv
pcs_lane-equiv: pcs_lane-place
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/in/lib
	for lib in $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(LANE_EQUIV)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(LANE_EQUIV)/in/lib/ ;; esac; done
	$(SYNTH_TOOL) ref --top pcs_lane --lib $(LANE_EQUIV)/in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --remove-port scan_out \
	  -o $(LANE_EQUIV)/in/ref.v $(filter-out %/clock_gate.sv,$(LANE_RTL)) tools/synth/clock_gate.v > $(LANE_EQUIV)/ref.log 2>&1
	STAGE_ODB=$(LANE_RESULTS)/3_place.odb NETLIST=$(LANE_EQUIV)/in/net_scan.v $(PNR) tools/equiv/write_netlist.tcl > $(LANE_EQUIV)/netlist.log 2>&1
	python3 tools/equiv/drop_ports.py $(LANE_EQUIV)/in/net_scan.v $(LANE_EQUIV)/in/net.v scan_out
	cp -r $(LANE_WORK)/synth/hints $(LANE_EQUIV)/in/hints
	cp tools/equiv/pcs_lane.yaml $(LANE_EQUIV)/job.yaml
	$(call equivalence,$(LANE_EQUIV))

# UNIT BENCHES
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS): four-state run of one unit bench from the project root.
simulate = $(SIMULATOR) -f $(1) --timescale 1ns/1ps --top $(2) --seed $(3) $(4)

# TOOL CHECK
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) laypnr poppy $(EQUIV_TOOL); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
