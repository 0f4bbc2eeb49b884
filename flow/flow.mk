# Partition and top flows. Needs tools/tools.mk for the commands.
FLOW_WORK ?= build
FLOW_THREADS ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4_* DFFLQx4_*
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# VIEWS OF THE PLACED PARTITION
# CI does not route the partition, so with LANE_VIEW_STAGE=place the top is synthesized against views
# written from the placed partition (ideal clocks, estimated wires). They and that netlist stand in
# folders of their own, apart from the routed partition's views and the top's real netlist.
ifeq ($(LANE_VIEW_STAGE),place)
LANE_ABSTRACT_ODB = $(LANE_RESULTS)/3_place.odb
LANE_ABSTRACT = $(LANE_WORK)/abstract_place
TOP_SYNTH = $(TOP_WORK)/synth_place/synth.v
endif

# FINISH STAGE
# ORFS merges the GDS again on every call of its finish stage, even with nothing changed, and a new
# file breaks the link between a level's GDS and the sign-off run that judged it. So the finish stage
# runs only when the content of its inputs differs from the stamp that the last finish left in
# 6_final.stamp; it then starts from the routed database. The stages up to routing are brought up to
# date first, as ORFS decides.
# $(call finish_stage,FLOW,RESULTS,INPUTS)
content_stamp = sha256sum $(1) | cut -d ' ' -f 1 | sha256sum | cut -d ' ' -f 1
finish_stage = $(1) route && stamp=$$($(call content_stamp,$(3))) && \
  if [ "$$(cat $(2)/6_final.stamp 2>/dev/null)" = "$$stamp" ] && ls $(addprefix $(2)/6_final.,odb def v spef sdc gds) > /dev/null 2>&1; then \
    echo "finish: inputs unchanged, $(2)/6_final.* kept"; \
  else \
    rm -f $(2)/6_* && $(1) finish && echo $$stamp > $(2)/6_final.stamp; \
  fi

# $(call restart_on_change,RESULTS,STAMP,RESULTS_TO_REMOVE,INPUTS): when the content of INPUTS
# differs from RESULTS/STAMP, the named results are removed, so that ORFS runs their stages again.
restart_on_change = stamp=$$($(call content_stamp,$(4))) && \
  if [ "$$(cat $(1)/$(2) 2>/dev/null)" != "$$stamp" ]; then \
    echo "$(2): inputs changed, $(3) removed"; cd $(1) && rm -f $(3) && cd - > /dev/null && echo $$stamp > $(1)/$(2); \
  fi

# PARTITION
LANE_RTL ?= $(call design_files,designs/pcs_lane.json)
LANE_WORK = $(abspath $(FLOW_WORK))/pcs_lane
LANE_SYNTH = $(LANE_WORK)/synth/synth.v
LANE_RESULTS = $(LANE_WORK)/results/asap7/pcs_lane/base
LANE_SLOW_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)
LANE_FAST_LIBS = $(filter-out %_250407.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib*))
LANE_TYPICAL_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
LANE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk \
  WORK_HOME=$(LANE_WORK) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(LANE_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

$(LANE_SYNTH): $(LANE_RTL) $(wildcard constraints/pcs_lane.*.sdc constraints/d*.sdc tools/synth/*)
	mkdir -p $(dir $@)
	$(call synthesize,pcs_lane,$(dir $@),constraints/pcs_lane.flow.sdc,$(LANE_RTL)) > $(dir $@)synth.log 2>&1

# A new netlist restarts the flow at its first stage; later stages restart from the database
# of the stage before them.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH)
	mkdir -p $(dir $@)
	rm -f $(LANE_RESULTS)/[1-6]_*
	cp $< $@
	echo "source $(CURDIR)/constraints/pcs_lane.flow.sdc" > $(LANE_RESULTS)/1_2_yosys.sdc

.PHONY: pcs_lane-synth pcs_lane-floorplan pcs_lane-place pcs_lane-check
pcs_lane-synth: $(LANE_SYNTH)
pcs_lane-floorplan: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) floorplan
pcs_lane-place: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) place

# The flow decides itself which stages to redo, so it is always called; files that depend on the
# placed database then follow its date.
$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.def: | pcs_lane-place
	test -f $@
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds: | pcs_lane-finish
	test -f $@
LANE_FINISH_INPUTS = $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc

# Clock tree, global route, detailed route and the final database with its GDS.
.PHONY: pcs_lane-cts pcs_lane-grt pcs_lane-route pcs_lane-finish
pcs_lane-cts: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) cts
pcs_lane-grt: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) grt
pcs_lane-route: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) route
pcs_lane-finish: $(LANE_RESULTS)/1_2_yosys.v
	$(LANE_FLOW) place
	$(call restart_on_change,$(LANE_RESULTS),cts.stamp,4_* 5_* 6_*,$(LANE_CTS_INPUTS))
	$(call finish_stage,$(LANE_FLOW),$(LANE_RESULTS),$(LANE_FINISH_INPUTS))
# The partition's clock-tree stage runs the project's hooks, which ORFS does not count among the
# stage's inputs, so a stamp of their content restarts it and the stages after it.
LANE_CTS_INPUTS = $(LANE_RESULTS)/3_place.odb $(CURDIR)/flow/pcs_lane/config.mk $(CURDIR)/constraints/clock_offsets.csv \
  $(addprefix $(CURDIR)/flow/scripts/,clock_prepare.tcl clock_chains.tcl clock_offsets.tcl clock_repair.tcl) \
  $(wildcard $(CURDIR)/constraints/pcs_lane.*.sdc)

# Fails on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or cell,
# or an unconnected supply pin, in each mode's constraints; then holds the placed DEF to the plan.
LANE_CHECK = RESULTS_DIR=$(LANE_RESULTS) STAGE=3_place SLOW_LIBS="$(LANE_SLOW_LIBS)" FAST_LIBS="$(LANE_FAST_LIBS)"
pcs_lane-check: pcs_lane-place
	for mode in flow func shift; do \
	  $(LANE_CHECK) SDC_FILE=$(CURDIR)/constraints/pcs_lane.$$mode.sdc $(PNR) $(CURDIR)/flow/scripts/check_stage.tcl \
	    > $(LANE_WORK)/check_$$mode.log 2>&1 || { grep "CHECK" $(LANE_WORK)/check_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(LANE_WORK)/check_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $(LANE_RESULTS)/3_place.def --config flow/pcs_lane/config.mk

# ABSTRACT VIEWS
# LEF and a timing view per corner, from the routed partition with its clock tree and an SDC
# without driving cells. Each corner has a session of its own.
LANE_ABSTRACT ?= $(LANE_WORK)/abstract
LANE_ABSTRACT_ODB ?= $(LANE_RESULTS)/6_final.odb
LANE_ABSTRACT_RUN = ABSTRACT_ODB=$(LANE_ABSTRACT_ODB) ABSTRACT_SDC=$(CURDIR)/constraints/pcs_lane.abstract.sdc \
  ABSTRACT_DIR=$(LANE_ABSTRACT) DESIGN=pcs_lane $(PNR) flow/scripts/write_abstract.tcl
$(LANE_ABSTRACT)/pcs_lane.lef: $(LANE_ABSTRACT_ODB) flow/scripts/write_abstract.tcl $(wildcard constraints/pcs_lane.*.sdc)
	mkdir -p $(LANE_ABSTRACT)
	ABSTRACT_CORNER=slow ABSTRACT_LIBS="$(LANE_SLOW_LIBS)" $(LANE_ABSTRACT_RUN) > $(LANE_ABSTRACT)/slow.log 2>&1
	ABSTRACT_CORNER=typical ABSTRACT_LIBS="$(LANE_TYPICAL_LIBS)" $(LANE_ABSTRACT_RUN) > $(LANE_ABSTRACT)/typical.log 2>&1
	ABSTRACT_CORNER=fast ABSTRACT_LIBS="$(LANE_FAST_LIBS)" $(LANE_ABSTRACT_RUN) > $(LANE_ABSTRACT)/fast.log 2>&1

# The partition's own clock insertion at the slow corner, which the top's tree balances against.
LANE_CLOCKS = $(LANE_WORK)/abstract/clocks_slow.txt
.PHONY: pcs_lane-abstract
pcs_lane-abstract: $(LANE_ABSTRACT)/pcs_lane.lef $(LANE_CLOCKS)
$(LANE_CLOCKS): $(LANE_RESULTS)/6_final.odb scripts/report_clocks.tcl scripts/clock_sinks.tcl constraints/clock_offsets.csv
	mkdir -p $(dir $@)
	CORNER=slow RESULTS_DIR=$(LANE_RESULTS) STAGE=6_final CLOCK_OFFSETS=$(CURDIR)/constraints/clock_offsets.csv \
	  SLOW_LIBS="$(LANE_SLOW_LIBS)" FAST_LIBS="$(LANE_FAST_LIBS)" SDC_FILE=$(CURDIR)/constraints/pcs_lane.func.sdc \
	  CLOCK_SUMMARY_OUT=$@ $(PNR) -threads $(FLOW_THREADS) $(CURDIR)/scripts/report_clocks.tcl > $(dir $@)clocks_slow.log 2>&1; \
	  test -s $@ || { tail -5 $(dir $@)clocks_slow.log; exit 1; }

# TOP
# The partition enters as a macro: its placed LEF and timing views, and a black box in synthesis.
TOP_RTL ?= $(call design_files,designs/pcs_top.json)
TOP_WORK = $(abspath $(FLOW_WORK))/pcs_top
TOP_SYNTH ?= $(TOP_WORK)/synth/synth.v
TOP_RESULTS = $(TOP_WORK)/results/asap7/pcs_top/base
TOP_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
# Run-time copies of the register files' LEFs with their M4 supply shapes kept clear of the pins.
TOP_VIEWS = $(TOP_WORK)/views
TOP_SRAM_LEFS = $(TOP_VIEWS)/fakeregfile_64x64.lef $(TOP_VIEWS)/fakeregfile_128x64.lef
$(TOP_VIEWS)/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef scripts/sram_lef.py
	mkdir -p $(dir $@)
	python3 scripts/sram_lef.py $< $@
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/pcs_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) LANE_VIEWS=$(LANE_ABSTRACT) SRAM_LEF_DIR=$(TOP_VIEWS) LANE_GDS=$(LANE_RESULTS)/6_final.gds \
  PARTITION_CLOCKS=$(LANE_CLOCKS) \
  SYNTH_NETLIST_FILES=$(TOP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_SYNTH): $(TOP_RTL) $(LANE_ABSTRACT)/pcs_lane.lef $(wildcard constraints/pcs_top.*.sdc constraints/d*.sdc constraints/s*.sdc tools/synth/*)
	mkdir -p $(dir $@)
	SYNTH_BLOCK_LIBS=$(LANE_ABSTRACT)/pcs_lane_slow.lib SYNTH_BLACKBOXES=pcs_lane \
	  $(call synthesize,pcs_top,$(dir $@),constraints/pcs_top.flow.sdc,$(TOP_RTL)) > $(dir $@)synth.log 2>&1

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH) $(TOP_SRAM_LEFS) $(LANE_CLOCKS)
	mkdir -p $(dir $@)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $< $@
	echo "source $(CURDIR)/constraints/pcs_top.flow.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: pcs_top-synth pcs_top-floorplan pcs_top-place pcs_top-check
pcs_top-synth: $(TOP_SYNTH)
pcs_top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan
pcs_top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place

$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def: | pcs_top-place
	test -f $@

.PHONY: pcs_top-cts pcs_top-grt pcs_top-route pcs_top-finish
pcs_top-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) cts
pcs_top-grt: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) grt
pcs_top-route: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) route
pcs_top-finish: $(TOP_RESULTS)/1_2_yosys.v | $(LANE_RESULTS)/6_final.gds
	$(TOP_FLOW) place
	$(call restart_on_change,$(TOP_RESULTS),cts.stamp,4_* 5_* 6_*,$(TOP_CTS_INPUTS))
	$(TOP_FLOW) cts
	$(call restart_on_change,$(TOP_RESULTS),grt.stamp,5_* 6_*,$(TOP_GRT_INPUTS))
	$(call finish_stage,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_FINISH_INPUTS))
# The top's clock-tree and global-route stages run the project's hooks, which ORFS does not count
# among a stage's inputs. A stamp of each stage's database, hooks, settings and constraints
# restarts the stage, and the stages after it, when their content changes.
TOP_CONSTRAINTS = $(addprefix $(CURDIR)/constraints/,pcs_top.flow.sdc pcs_top.clocks.sdc pcs_top.ports.sdc \
  pcs_top.crossings.sdc drivers.sdc derates.sdc sram_derates.sdc clock_offsets.csv)
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(LANE_CLOCKS) $(CURDIR)/flow/pcs_top/config.mk $(TOP_CONSTRAINTS) \
  $(addprefix $(CURDIR)/flow/scripts/,clock_prepare.tcl clock_chains.tcl clock_balance.tcl clock_offsets.tcl \
  clock_repair.tcl top_clock_repair.tcl top_wire_rc.tcl) $(PNR_HOLD_REPAIR_TCL)
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(CURDIR)/flow/pcs_top/config.mk $(TOP_CONSTRAINTS) \
  $(addprefix $(CURDIR)/flow/scripts/,clock_trim.tcl clock_chains.tcl) $(PNR_GLOBAL_ROUTE_TCL)
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds: | pcs_top-finish
	test -f $@
# The partition's GDS is merged into the top's. The final report repairs the routed layout in the
# sign-off modes (top_finish.tcl), so its hooks and the constraints are inputs too.
TOP_FINISH_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_final.gds \
  $(LANE_ABSTRACT)/pcs_lane.lef $(TOP_SRAM_LEFS) $(CURDIR)/flow/scripts/top_layer_rc.tcl \
  $(CURDIR)/flow/scripts/top_finish.tcl $(CURDIR)/flow/scripts/hold_trim.tcl $(CURDIR)/flow/scripts/offset_trim.tcl $(CURDIR)/flow/scripts/clock_chains.tcl $(CURDIR)/constraints/clock_offsets.csv $(CURDIR)/flow/pcs_top/config.mk $(PNR_ROUTED_REPAIR_TCL) \
  $(wildcard $(CURDIR)/constraints/pcs_top.*.sdc $(CURDIR)/constraints/d*.sdc $(CURDIR)/constraints/s*.sdc)

TOP_CHECK = RESULTS_DIR=$(TOP_RESULTS) STAGE=3_place EXTRA_LEFS="$(LANE_ABSTRACT)/pcs_lane.lef $(TOP_SRAM_LEFS)" \
  SLOW_LIBS="$(LANE_SLOW_LIBS) $(LANE_ABSTRACT)/pcs_lane_slow.lib $(TOP_SRAM_LIBS)" FAST_LIBS="$(LANE_FAST_LIBS) $(LANE_ABSTRACT)/pcs_lane_fast.lib $(TOP_SRAM_LIBS)"
pcs_top-check: pcs_top-place
	for mode in flow func shift; do \
	  $(TOP_CHECK) SDC_FILE=$(CURDIR)/constraints/pcs_top.$$mode.sdc $(PNR) $(CURDIR)/flow/scripts/check_stage.tcl \
	    > $(TOP_WORK)/check_$$mode.log 2>&1 || { grep "CHECK" $(TOP_WORK)/check_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(TOP_WORK)/check_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $(TOP_RESULTS)/3_place.def --config flow/pcs_top/config.mk --lef $(LANE_ABSTRACT)/pcs_lane.lef
