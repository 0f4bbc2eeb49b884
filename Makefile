# Kamnik-PCS build. Tool commands come from tools/tools.mk, the layout flow from flow/flow.mk.
FLOW_WORK ?= build
export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all
include tools/tools.mk
include flow/flow.mk

.PHONY: all ci unit unit-run decoder-bench bench-lane bench-top mutants-top mutants-lane early-lane early-top model clean

# Both levels to GDS and the hand-off views.
all: handoff

# HAND-OFF VIEWS
# What chip integration takes, from the routed databases of this checkout: each level's GDS (the top
# with the partition merged), netlist, SPEF per corner and SDC by mode, the partition's LEF and timing
# views per corner, and the acceptance reports. Every view is then loaded once as chip integration
# would load it, and LOAD.txt records what was loaded. The reports are written here and judged by
# make signoff, so a missed limit fails acceptance-reports but not the hand-off.
HANDOFF = $(FLOW_WORK)/handoff
HANDOFF_DATABASES = $(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.odb \
  $(TOP_RESULTS)/6_final.odb $(LANE_ABSTRACT)/pcs_lane.lef
HANDOFF_SDC = $(filter-out %.flow.sdc %.abstract.sdc,$(wildcard constraints/*.sdc)) constraints/clock_offsets.csv
HANDOFF_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# $(call handoff_load,FOLDER)
handoff_load = $(KLAYOUT_PYTHON) scripts/check_handoff.py check --handoff $(1) --timer "$(REPORT_RUN)" \
  --commit "$(HANDOFF_COMMIT)"

# The load check takes the register files and the kit's cells of each corner from the PDK, as chip
# integration would.
.PHONY: handoff handoff-check handoff-bad-input acceptance-reports
handoff handoff-check handoff-bad-input: export HANDOFF_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
handoff handoff-check handoff-bad-input: export HANDOFF_SLOW_LIBS = $(LANE_SLOW_LIBS) $(TOP_SRAM_LIBS)
handoff handoff-check handoff-bad-input: export HANDOFF_FAST_LIBS = $(LANE_FAST_LIBS) $(TOP_SRAM_LIBS)
handoff handoff-check handoff-bad-input: export HANDOFF_TYPICAL_LIBS = $(LANE_TYPICAL_LIBS) $(TOP_SRAM_LIBS)

handoff: $(HANDOFF_DATABASES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pcs_lane $(HANDOFF)/pcs_top $(HANDOFF)/constraints $(HANDOFF)/logs
	for level in pcs_lane pcs_top; do \
	  results=$(abspath $(FLOW_WORK))/$$level/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  for corner in slow fast; do \
	    CORNER=$$corner SPEF_ODB=$$results/6_final.odb SPEF_OUT=$(abspath $(HANDOFF))/$$level/$${level}_$$corner.spef \
	      $(REPORT_RUN) $(CURDIR)/scripts/write_spef.tcl > $(HANDOFF)/logs/spef_$${level}_$$corner.log 2>&1 || \
	      { tail -5 $(HANDOFF)/logs/spef_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(LANE_ABSTRACT)/pcs_lane.lef $(LANE_ABSTRACT)/pcs_lane_slow.lib $(LANE_ABSTRACT)/pcs_lane_typical.lib \
	  $(LANE_ABSTRACT)/pcs_lane_fast.lib $(HANDOFF)/pcs_lane/
	cp $(HANDOFF_SDC) $(HANDOFF)/constraints/
	$(call acceptance_reports,written)
	$(call handoff_load,$(HANDOFF))

# The load check alone, on a hand-off folder that is already built.
handoff-check:
	$(call handoff_load,$(HANDOFF))

# Each case leaves a file out of a linked copy of the built hand-off folder, or puts another of its
# files in its place. The target passes only when the check fails with the finding that the case names.
HANDOFF_BAD_CASES = $(wildcard tests/cases/handoff_*.json)
HANDOFF_BAD = $(FLOW_WORK)/handoff_bad
handoff-bad-input:
	test -n "$(HANDOFF_BAD_CASES)"
	test -f $(HANDOFF)/LOAD.txt
	for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$case .json); \
	  finding=$$(python3 scripts/check_handoff.py prepare --handoff $(HANDOFF) --case $$case --target $(HANDOFF_BAD)/$$name) || exit 1; \
	  $(call handoff_load,$(HANDOFF_BAD)/$$name) > $(HANDOFF_BAD)/$$name.log 2>&1 && { echo "$$name: passed the check"; exit 1; }; \
	  grep -qF "FAIL $$finding" $(HANDOFF_BAD)/$$name/LOAD.txt || \
	    { echo "$$name: failed without the finding '$$finding'"; tail -12 $(HANDOFF_BAD)/$$name.log; exit 1; }; \
	  echo "$$name: rejected"; grep -F "FAIL $$finding" $(HANDOFF_BAD)/$$name/LOAD.txt; \
	done

# ACCEPTANCE REPORTS
# The specification's clock-offset, hold-buffer and decoder-latency reports, with the clock insertion
# and skew that the offsets count from, for both levels and corners. The decoder stands in the
# partition alone, and its latency comes from a run of the decoder bench. $(call acceptance_reports,JUDGE):
# with limits the step fails on a missed limit, with written only on a report that could not be made.
ACCEPTANCE = $(HANDOFF)/reports
ACCEPTANCE_CHECKS = clock-report-lane offsets-report-lane hold-report-lane clock-report-top offsets-report-top hold-report-top
acceptance_reports = rm -rf $(ACCEPTANCE) && mkdir -p $(ACCEPTANCE)/logs && \
  for check in $(ACCEPTANCE_CHECKS); do \
    $(MAKE) --no-print-directory $$check REPORT_DIR=$(abspath $(ACCEPTANCE))/logs > $(ACCEPTANCE)/logs/$$check.out 2>&1; \
  done; \
  $(call simulate,tests/unit/rs_decoder.f,rs_decoder_tb,1,+seed=1) > $(ACCEPTANCE)/logs/decoder_bench.log 2>&1; \
  python3 scripts/acceptance_report.py --logs $(ACCEPTANCE)/logs --decoder-log $(ACCEPTANCE)/logs/decoder_bench.log \
    --offsets constraints/clock_offsets.csv --database pcs_lane=$(LANE_REPORT_RESULTS)/$(REPORT_STAGE).odb \
    --database pcs_top=$(TOP_REPORT_RESULTS)/$(REPORT_STAGE).odb --commit "$(HANDOFF_COMMIT)" --out $(ACCEPTANCE) --judge $(1)

acceptance-reports: $(HANDOFF_DATABASES)
	$(call acceptance_reports,limits)

# SIGN-OFF
# Every level from this checkout to GDS, the sign-off command on each level in turn, then the
# project's own checks of what the command does not measure. Each step runs even when an earlier
# one failed, and the target fails if any did.
.PHONY: signoff
signoff: handoff
	status=0; \
	signoff run signoff/pcs_lane.toml || status=1; \
	signoff run signoff/pcs_top.toml || status=1; \
	$(MAKE) reports-lane || status=1; \
	$(MAKE) reports-top || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-shift-lane scan-shift-top scan-shift-bad-input || status=1; \
	$(MAKE) report-bad-inputs || status=1; \
	$(MAKE) xprop decoder-bench formal-cfg formal-cfg-bad-input || status=1; \
	exit $$status

# UNIT BENCHES
# One run: make unit-run UNIT=tests/unit/NAME.f TOP=NAME_tb ARGS="+plusargs"
UNIT_SEED ?= 1
unit-run:
	$(call simulate,$(UNIT),$(TOP),$(UNIT_SEED),$(ARGS))

unit:
	scripts/run_units.sh

# Latency from the last symbol in to the first corrected symbol out, at the package's slice count.
decoder-bench:
	mkdir -p $(FLOW_WORK)
	$(call simulate,tests/unit/rs_decoder.f,rs_decoder_tb,1,+seed=1) | tee $(FLOW_WORK)/decoder_bench.log
	grep -q "^BENCH PASS" $(FLOW_WORK)/decoder_bench.log
	grep "FIGURE decoder_latency_cycles" $(FLOW_WORK)/decoder_bench.log

# SIGN-OFF, EARLY AND PARTIAL
# Each partial run gets its own output folder, because a run empties its folder first.
bench-lane:
	signoff run signoff/pcs_lane.toml --only lock,design,bench --out $(FLOW_WORK)/signoff_bench_lane
bench-top:
	signoff run signoff/pcs_top.toml --only lock,design,bench --out $(FLOW_WORK)/signoff_bench_top
# Mutants are drawn over the whole RTL from the top, whose bench tests every partition copy in place,
# and once more over the partition's RTL, which its own bench tests as well.
MUTANT_THREADS ?= 8
mutants-top:
	signoff run signoff/pcs_top.toml --only mutants -j $(MUTANT_THREADS) --out $(FLOW_WORK)/signoff_mutants_top
mutants-lane:
	signoff run signoff/pcs_lane.toml --only mutants -j $(MUTANT_THREADS) --out $(FLOW_WORK)/signoff_mutants_lane
# Lines and branches reached by every run of the top's bench, counted once for the top's RTL and
# once for the partition's, which the same bench tests in place.
COVERAGE_THREADS ?= 4
.PHONY: coverage
coverage:
	signoff run signoff/pcs_top.toml --only lock,design,coverage -j $(COVERAGE_THREADS) --out $(FLOW_WORK)/signoff_coverage_top
	signoff run signoff/pcs_lane.toml --only lock,design,coverage -j $(COVERAGE_THREADS) --out $(FLOW_WORK)/signoff_coverage_lane
early-lane: pcs_lane-place
	signoff run signoff/pcs_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(FLOW_WORK)/signoff_early_lane
early-top: pcs_top-synth
	signoff run signoff/pcs_top.toml --early $(TOP_SYNTH) -D lane_views=$(LANE_ABSTRACT) --out $(FLOW_WORK)/signoff_early_top

# SCAN SHIFT SIMULATION
# A marked pattern goes through every chain of a netlist written from the level's database. Each
# measured length and inversion must match the chain as traced in the netlist. The top runs with
# the partition's netlist in every copy and the register-file models.
SCAN_WORK ?= $(FLOW_WORK)/scan_shift
LANE_SCAN_ODB ?= $(LANE_RESULTS)/6_final.odb
TOP_SCAN_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_BAD_CASES = $(wildcard tests/cases/scan_shift_bad_*.json)
scan_netlist = test -f $(1) || { echo "missing $(1)"; exit 1; }; \
  STAGE_ODB=$(1) NETLIST=$(abspath $(2)) $(PNR) tools/equiv/write_netlist.tcl > $(2).log 2>&1
scan_shift = python3 scripts/scan_shift.py prepare --work $(1) --cells $(SCAN_CELL_MODELS) $(2) && \
  { $(call simulate,$(1)/files.f,scan_shift_tb,1,) > $(1)/sim.log 2>&1; \
    python3 scripts/scan_shift.py check --work $(1) --log $(1)/sim.log --sim-exit $$?; }

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad-input
scan-shift-lane:
	mkdir -p $(SCAN_WORK)
	$(call scan_netlist,$(LANE_SCAN_ODB),$(SCAN_WORK)/pcs_lane.v)
	$(call scan_shift,$(SCAN_WORK)/lane,--level pcs_lane --lane $(SCAN_WORK)/pcs_lane.v)

scan-shift-top:
	mkdir -p $(SCAN_WORK)
	$(call scan_netlist,$(LANE_SCAN_ODB),$(SCAN_WORK)/pcs_lane.v)
	$(call scan_netlist,$(TOP_SCAN_ODB),$(SCAN_WORK)/pcs_top.v)
	$(call scan_shift,$(SCAN_WORK)/top,--level pcs_top --lane $(SCAN_WORK)/pcs_lane.v --top $(SCAN_WORK)/pcs_top.v \
	  --models $(wildcard models/fakeregfile_*.sv))

# Each case cuts one pin of one flop in a copy of the partition's netlist. The target passes only
# when the check fails on exactly the chain that the case names.
scan-shift-bad-input:
	test -n "$(SCAN_BAD_CASES)"
	mkdir -p $(SCAN_WORK)
	$(call scan_netlist,$(LANE_SCAN_ODB),$(SCAN_WORK)/pcs_lane.v)
	for case in $(SCAN_BAD_CASES); do \
	  name=$$(basename $$case .json); \
	  chain=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["chain"])' $$case); \
	  ( $(call scan_shift,$(SCAN_WORK)/$$name,--level pcs_lane --lane $(SCAN_WORK)/pcs_lane.v --bad-input $$case) ) \
	    > $(SCAN_WORK)/$$name.log 2>&1 && { echo "$$name: passed the check"; exit 1; }; \
	  grep -qx "SCAN SHIFT FAIL pcs_lane: chains $$chain failed" $(SCAN_WORK)/$$name.log || \
	    { echo "$$name: did not fail on chain $$chain alone"; tail -12 $(SCAN_WORK)/$$name.log; exit 1; }; \
	  echo "$$name: rejected on chain $$chain"; \
	done

# FOUR-STATE RESET CHECK
# The top's RTL from reset with every input known: no control output may be unknown in any
# core_clk cycle after the reset synchronizers have released, and no read may return unknown data.
XPROP_WORK ?= $(FLOW_WORK)/xprop
XPROP_FILES = $(TOP_RTL) $(wildcard models/fakeregfile_*.sv) tb/xprop_tb.sv
XPROP_BAD_CASE = tests/cases/xprop_undriven_reset.args

.PHONY: xprop xprop-bad-input
xprop:
	mkdir -p $(XPROP_WORK)
	printf '%s\n' $(XPROP_FILES) > $(XPROP_WORK)/files.f
	$(call simulate,$(XPROP_WORK)/files.f,xprop_tb,1,) > $(XPROP_WORK)/xprop.log 2>&1 || { tail -20 $(XPROP_WORK)/xprop.log; exit 1; }
	grep -x "XPROP PASS" $(XPROP_WORK)/xprop.log
	grep "cycles checked" $(XPROP_WORK)/xprop.log

# The case leaves one reset port floating. The target passes only when the run reports unknown
# control outputs and fails.
xprop-bad-input:
	mkdir -p $(XPROP_WORK)
	printf '%s\n' $(XPROP_FILES) > $(XPROP_WORK)/files.f
	test -f $(XPROP_BAD_CASE)
	$(call simulate,$(XPROP_WORK)/files.f,xprop_tb,1,$$(cat $(XPROP_BAD_CASE))) > $(XPROP_WORK)/bad_input.log 2>&1; \
	  test $$? -ne 0 || { echo "$(XPROP_BAD_CASE): passed the check"; exit 1; }
	grep -q "^XPROP .* unknown:" $(XPROP_WORK)/bad_input.log
	grep -q "XPROP FAIL" $(XPROP_WORK)/bad_input.log
	grep "cycles checked" $(XPROP_WORK)/bad_input.log
	echo "$(XPROP_BAD_CASE): rejected"

# STATIC CONFIGURATION PROOF
# The exceptions on the configuration bits (constraints of both levels, crossings: STATIC
# CONFIGURATION) rest on a property of the top's register block, proved with every input free. The
# bad input lets a register write change a group's bits without starting its reset; the target
# passes only when the proof then fails on the property's assertion.
FORMAL_WORK ?= $(FLOW_WORK)/formal
FORMAL_CFG = tests/formal/top_regs_cfg_static.sby
FORMAL_CFG_FILES = rtl/pcs_pkg.sv rtl/top_regs.sv tests/formal/top_regs_cfg_static.sv $(FORMAL_CFG)
FORMAL_BAD_CASE = tests/cases/cfg_change_outside_reset.patch

.PHONY: formal-cfg formal-cfg-bad-input
formal-cfg:
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/cfg
	sby -f -d $(FORMAL_WORK)/cfg $(FORMAL_CFG) > $(FORMAL_WORK)/cfg.log 2>&1 || { tail -20 $(FORMAL_WORK)/cfg.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(FORMAL_WORK)/cfg.log
	grep "summary: engine_0" $(FORMAL_WORK)/cfg.log | head -1

formal-cfg-bad-input:
	test -f $(FORMAL_BAD_CASE)
	rm -rf $(FORMAL_WORK)/bad && mkdir -p $(FORMAL_WORK)/bad
	tar cf - $(FORMAL_CFG_FILES) | tar xf - -C $(FORMAL_WORK)/bad
	cd $(FORMAL_WORK)/bad && patch -p1 --quiet < $(CURDIR)/$(FORMAL_BAD_CASE)
	cd $(FORMAL_WORK)/bad && sby -f -d run $(FORMAL_CFG) > ../bad_input.log 2>&1; \
	  test $$? -ne 0 || { echo "$(FORMAL_BAD_CASE): passed the proof"; exit 1; }
	grep -q "DONE (FAIL, rc=2)" $(FORMAL_WORK)/bad_input.log
	grep -q "failed assertion top_regs_cfg_static" $(FORMAL_WORK)/bad_input.log
	echo "$(FORMAL_BAD_CASE): rejected"

# CONTINUOUS INTEGRATION
ci:
	mkdir -p $(FLOW_WORK)
	scripts/run_ci.sh

clean:
	rm -rf $(FLOW_WORK)/*

# PROTOCOL MODELS
# Murphi models of the flush handshake and the 128GFC turn order, checked outside CI.
MODELS = flush_handshake turn_order
model:
	mkdir -p $(FLOW_WORK)/model
	for name in $(MODELS); do \
	  rumur --threads 2 --pack-state off model/$$name.m -o $(FLOW_WORK)/model/$$name.c && \
	  cc -std=c11 -O2 -mcx16 -o $(FLOW_WORK)/model/$$name $(FLOW_WORK)/model/$$name.c -lpthread && \
	  $(FLOW_WORK)/model/$$name || exit 1; \
	done

# LAYOUT PICTURES
# Drawn from the routed DEFs of the current build, which this target only reads: it fails when one is
# missing and builds nothing. doc/layout_top_floorplan.png shows the top's partitions, SRAMs, cells
# and clock nets without the signal routing.
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
IMAGE_TOP_LEFS = $(IMAGE_CELL_LEFS) $(TOP_SRAM_LEFS) $(LANE_ABSTRACT)/pcs_lane.lef
IMAGE_WORK = $(FLOW_WORK)/images
# $(call image,LEFS,DEF,NAME,WIDTH,VIEW): draws doc/NAME.png through a copy in the build folder.
image = IMAGE_LEFS="$(1)" IMAGE_DEF=$(2) IMAGE_PNG=$(IMAGE_WORK)/$(3).png IMAGE_WIDTH=$(4) IMAGE_VIEW=$(5) \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(IMAGE_WORK)/$(3).log 2>&1 && \
  test -s $(IMAGE_WORK)/$(3).png && cp $(IMAGE_WORK)/$(3).png doc/$(3).png
.PHONY: images
images:
	for file in $(LANE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def $(IMAGE_TOP_LEFS); do \
	  test -f $$file || { echo "missing $$file: build the layouts first"; exit 1; }; done
	rm -rf $(IMAGE_WORK) && mkdir -p $(IMAGE_WORK)
	$(call image,$(IMAGE_TOP_LEFS),$(TOP_RESULTS)/6_final.def,layout_top_floorplan,1200,floorplan)
	$(call image,$(IMAGE_TOP_LEFS),$(TOP_RESULTS)/6_final.def,layout_top_routed,1200,routed)
	$(call image,$(IMAGE_CELL_LEFS),$(LANE_RESULTS)/6_final.def,layout_lane,400,routed)

# PHYSICAL REPORTS
# The specification's targets that the sign-off command does not measure, read from each level's
# saved stage (REPORT_STAGE, after the clock tree). Clock and offset reports run once a corner, in
# a session each; their logs and the grouped output stand in build/reports/LEVEL.
REPORT_STAGE ?= 6_final
REPORT_THREADS ?= 4
REPORT_DIR = $(FLOW_WORK)/reports
LANE_REPORT_RESULTS ?= $(LANE_RESULTS)
TOP_REPORT_RESULTS ?= $(TOP_RESULTS)
LANE_REPORTS = $(REPORT_DIR)/pcs_lane
TOP_REPORTS = $(REPORT_DIR)/pcs_top
REPORT_RUN = $(PNR) -threads $(REPORT_THREADS)
SRAM_LEFS = $(TOP_SRAM_LEFS)
LANE_REPORT_ENV = RESULTS_DIR=$(LANE_REPORT_RESULTS) STAGE=$(REPORT_STAGE) CLOCK_OFFSETS=$(CURDIR)/constraints/clock_offsets.csv \
  SLOW_LIBS="$(LANE_SLOW_LIBS)" FAST_LIBS="$(LANE_FAST_LIBS)"
TOP_REPORT_ENV = RESULTS_DIR=$(TOP_REPORT_RESULTS) STAGE=$(REPORT_STAGE) CLOCK_OFFSETS=$(CURDIR)/constraints/clock_offsets.csv \
  EXTRA_LEFS="$(LANE_ABSTRACT)/pcs_lane.lef $(SRAM_LEFS)" \
  SLOW_LIBS="$(LANE_SLOW_LIBS) $(LANE_ABSTRACT)/pcs_lane_slow.lib $(TOP_SRAM_LIBS)" \
  FAST_LIBS="$(LANE_FAST_LIBS) $(LANE_ABSTRACT)/pcs_lane_fast.lib $(TOP_SRAM_LIBS)"

# $(call corner_report,ENV,SCRIPT,LOG): both corners run, and the target fails after them if either failed.
corner_report = status=0; for corner in slow fast; do \
  CORNER=$$corner $(1) $(REPORT_RUN) $(CURDIR)/$(2) > $(3)_$$corner.log 2>&1 || status=1; \
  grep -E "^(FIGURE|REPORT|note)" $(3)_$$corner.log; grep -q "^REPORT" $(3)_$$corner.log || tail -5 $(3)_$$corner.log; \
  done; exit $$status
# $(call single_report,ENV,SCRIPT,LOG)
single_report = $(1) $(REPORT_RUN) $(CURDIR)/$(2) > $(3).log 2>&1; status=$$?; grep -E "^(FIGURE|REPORT|hold|SLVT)" $(3).log; \
  grep -q "^REPORT" $(3).log || tail -5 $(3).log; exit $$status

.PHONY: clock-report-lane clock-report-top offsets-report-lane offsets-report-top hold-report-lane hold-report-top
.PHONY: vt-report-lane vt-report-top layout-report-lane layout-report-top flat-timing reports-lane reports-top
# The top's clock report adds each partition's own insertion from the partition's report of the same
# corner, so the partition's report runs first.
clock-report-lane:
	mkdir -p $(LANE_REPORTS)
	$(call corner_report,$(LANE_REPORT_ENV) SDC_FILE=$(CURDIR)/constraints/pcs_lane.func.sdc CLOCK_SUMMARY_OUT=$(abspath $(LANE_REPORTS))/clocks_$$corner.txt,scripts/report_clocks.tcl,$(LANE_REPORTS)/clocks)
clock-report-top:
	mkdir -p $(TOP_REPORTS)
	$(call corner_report,$(TOP_REPORT_ENV) SDC_FILE=$(CURDIR)/constraints/pcs_top.func.sdc PARTITION_CLOCKS=$(abspath $(LANE_REPORTS))/clocks_$$corner.txt,scripts/report_clocks.tcl,$(TOP_REPORTS)/clocks)

offsets-report-lane:
	mkdir -p $(LANE_REPORTS)
	$(call corner_report,$(LANE_REPORT_ENV) SDC_FILE=$(CURDIR)/constraints/pcs_lane.func.sdc,scripts/report_offsets.tcl,$(LANE_REPORTS)/offsets)
offsets-report-top:
	mkdir -p $(TOP_REPORTS)
	$(call corner_report,$(TOP_REPORT_ENV) SDC_FILE=$(CURDIR)/constraints/pcs_top.func.sdc PARTITION_CLOCKS=$(abspath $(LANE_REPORTS))/clocks_$$corner.txt,scripts/report_offsets.tcl,$(TOP_REPORTS)/offsets)

hold-report-lane:
	mkdir -p $(LANE_REPORTS)
	$(call single_report,$(LANE_REPORT_ENV) HOLD_AREA_LIMIT=0.08,scripts/report_hold.tcl,$(LANE_REPORTS)/hold)
hold-report-top:
	mkdir -p $(TOP_REPORTS)
	$(call single_report,$(TOP_REPORT_ENV) HOLD_AREA_LIMIT=0.10,scripts/report_hold.tcl,$(TOP_REPORTS)/hold)

vt-report-lane:
	mkdir -p $(LANE_REPORTS)
	$(call single_report,$(LANE_REPORT_ENV),scripts/report_vt.tcl,$(LANE_REPORTS)/vt)
vt-report-top:
	mkdir -p $(TOP_REPORTS)
	$(call single_report,$(TOP_REPORT_ENV),scripts/report_vt.tcl,$(TOP_REPORTS)/vt)

layout-report-lane:
	mkdir -p $(LANE_REPORTS)
	python3 scripts/check_layout.py --def $(LANE_REPORT_RESULTS)/$(REPORT_STAGE).def --config flow/pcs_lane/config.mk > $(LANE_REPORTS)/layout.log 2>&1; \
	  status=$$?; cat $(LANE_REPORTS)/layout.log; exit $$status
layout-report-top:
	mkdir -p $(TOP_REPORTS)
	python3 scripts/check_layout.py --def $(TOP_REPORT_RESULTS)/$(REPORT_STAGE).def --config flow/pcs_top/config.mk \
	  --lef $(LANE_ABSTRACT)/pcs_lane.lef > $(TOP_REPORTS)/layout.log 2>&1; status=$$?; cat $(TOP_REPORTS)/layout.log; exit $$status

# FLAT TIMING
# The top's final netlist with every partition copy linked from the partition's own final netlist
# and parasitics, as the two whole sign-off runs leave them. The top's constraints are read whole and
# the partition's exceptions of the same mode are carried into every copy. One mode and corner a session.
LANE_SIGNOFF ?= $(FLOW_WORK)/signoff/pcs_lane
TOP_SIGNOFF ?= $(FLOW_WORK)/signoff/pcs_top
FLAT_REPORTS = $(REPORT_DIR)/flat_timing
FLAT_SDC_DIR ?= $(CURDIR)/constraints
FLAT_PARTITIONS ?= 8
FLAT_ENV = TOP_SIGNOFF=$(abspath $(TOP_SIGNOFF)) LANE_SIGNOFF=$(abspath $(LANE_SIGNOFF)) DESIGN=pcs_top \
  PARTITION_MASTER=pcs_lane PARTITION_COUNT=$(FLAT_PARTITIONS) PARTITION_SPEF_READER=$(CURDIR)/tools/read_partition_spef.tcl \
  EXTRA_LEFS="$(SRAM_LEFS)" SLOW_LIBS="$(LANE_SLOW_LIBS) $(TOP_SRAM_LIBS)" FAST_LIBS="$(LANE_FAST_LIBS) $(TOP_SRAM_LIBS)"
flat-timing:
	mkdir -p $(FLAT_REPORTS)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/pcs_top.$$mode.sdc PARTITION_SDC_FILE=$(FLAT_SDC_DIR)/pcs_lane.$$mode.sdc \
	    $(FLAT_ENV) $(REPORT_RUN) $(CURDIR)/scripts/flat_timing.tcl \
	    > $(FLAT_REPORTS)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FIGURE|REPORT)" $(FLAT_REPORTS)/$${mode}_$$corner.log; \
	  grep -q "^REPORT" $(FLAT_REPORTS)/$${mode}_$$corner.log || tail -5 $(FLAT_REPORTS)/$${mode}_$$corner.log; \
	done; done; exit $$status

# GROUPED REPORTS
# Every check runs even after one fails; the target fails at the end if any did.
LANE_CHECKS = clock-report-lane offsets-report-lane hold-report-lane vt-report-lane layout-report-lane
TOP_CHECKS = clock-report-top offsets-report-top hold-report-top vt-report-top layout-report-top flat-timing
reports-lane:
	mkdir -p $(LANE_REPORTS)
	for check in $(LANE_CHECKS); do $(MAKE) --no-print-directory $$check || echo "CHECK FAILED: $$check"; done 2>&1 \
	  | tee $(LANE_REPORTS)/summary.log
	! grep -q "^CHECK FAILED" $(LANE_REPORTS)/summary.log
reports-top:
	mkdir -p $(TOP_REPORTS)
	for check in $(TOP_CHECKS); do $(MAKE) --no-print-directory $$check || echo "CHECK FAILED: $$check"; done 2>&1 \
	  | tee $(TOP_REPORTS)/summary.log
	! grep -q "^CHECK FAILED" $(TOP_REPORTS)/summary.log

# BAD INPUTS OF THE PHYSICAL REPORTS
# Each target passes only when its report fails on the case in tests/cases, with the failure that
# the case is made for. The clock, offset and flat-timing cases run on the real databases and netlists.
BAD_REPORTS = $(REPORT_DIR)/bad_input
# $(call rejected,CASE,LOG,PATTERN): the command before must have failed, with PATTERN in its log.
rejected = test $$? -ne 0 || { echo "$(1): passed the check"; exit 1; }; \
  grep -qE "$(3)" $(2) || { echo "$(1): failed without the expected finding"; tail -5 $(2); exit 1; }; \
  echo "$(1): rejected"; grep -E "$(3)" $(2)
.PHONY: report-bad-inputs clock-report-bad-input offsets-report-bad-input hold-report-bad-input vt-report-bad-input
.PHONY: layout-report-bad-input flat-timing-bad-input
report-bad-inputs: clock-report-bad-input offsets-report-bad-input hold-report-bad-input vt-report-bad-input layout-report-bad-input

clock-report-bad-input:
	mkdir -p $(BAD_REPORTS)
	CORNER=slow $(LANE_REPORT_ENV) SDC_FILE=$(CURDIR)/tests/cases/clock_late_source_lane.sdc $(REPORT_RUN) $(CURDIR)/scripts/report_clocks.tcl \
	  > $(BAD_REPORTS)/clock.log 2>&1; $(call rejected,clock_late_source_lane.sdc,$(BAD_REPORTS)/clock.log,^FIGURE core_clk_insertion_max_ps_slow .* FAIL)

offsets-report-bad-input:
	mkdir -p $(BAD_REPORTS)
	CORNER=slow $(LANE_REPORT_ENV) SDC_FILE=$(CURDIR)/constraints/pcs_lane.func.sdc CLOCK_OFFSETS=$(CURDIR)/tests/cases/clock_offsets_bad.csv \
	  $(REPORT_RUN) $(CURDIR)/scripts/report_offsets.tcl > $(BAD_REPORTS)/offsets.log 2>&1; \
	  $(call rejected,clock_offsets_bad.csv,$(BAD_REPORTS)/offsets.log,beyond 120 ps|has no reason|matches no pin|is not a number)
	for finding in "beyond 120 ps" "has no reason" "matches no pin" "is not a number"; do \
	  grep -q "$$finding" $(BAD_REPORTS)/offsets.log || { echo "clock_offsets_bad.csv: no finding '$$finding'"; exit 1; }; done

hold-report-bad-input:
	mkdir -p $(BAD_REPORTS)
	DEF_FILE=$(CURDIR)/tests/cases/cells_bad_lane.def HOLD_AREA_LIMIT=0.08 $(REPORT_RUN) $(CURDIR)/scripts/report_hold.tcl \
	  > $(BAD_REPORTS)/hold.log 2>&1; $(call rejected,cells_bad_lane.def,$(BAD_REPORTS)/hold.log,^FIGURE hold_buffer_area_share .* FAIL)

vt-report-bad-input:
	mkdir -p $(BAD_REPORTS)
	DEF_FILE=$(CURDIR)/tests/cases/cells_bad_lane.def $(REPORT_RUN) $(CURDIR)/scripts/report_vt.tcl \
	  > $(BAD_REPORTS)/vt.log 2>&1; $(call rejected,cells_bad_lane.def,$(BAD_REPORTS)/vt.log,^FIGURE slvt_cell_share .* FAIL)

layout-report-bad-input:
	mkdir -p $(BAD_REPORTS)
	python3 scripts/check_layout.py --def tests/cases/layout_bad_lane.def --config flow/pcs_lane/config.mk > $(BAD_REPORTS)/layout.log 2>&1; \
	  $(call rejected,layout_bad_lane.def,$(BAD_REPORTS)/layout.log,FAIL: 1 signal nets use layers above M5)
	grep -q "FAIL: supply wires on M3" $(BAD_REPORTS)/layout.log

# Needs both whole sign-off runs, like flat-timing itself. The second case adds to the partition's
# constraints one exception on a port that the partition lacks, so no copy can take it.
flat-timing-bad-input:
	mkdir -p $(BAD_REPORTS)
	MODE=func CORNER=slow SDC_FILE=$(CURDIR)/tests/cases/flat_timing_uncertain_top.sdc PARTITION_SDC_FILE=$(FLAT_SDC_DIR)/pcs_lane.func.sdc \
	  $(FLAT_ENV) $(REPORT_RUN) $(CURDIR)/scripts/flat_timing.tcl > $(BAD_REPORTS)/flat_timing.log 2>&1; \
	  $(call rejected,flat_timing_uncertain_top.sdc,$(BAD_REPORTS)/flat_timing.log,^FIGURE flat_setup_wns_ps_func_slow .* FAIL)
	MODE=func CORNER=slow SDC_FILE=$(FLAT_SDC_DIR)/pcs_top.func.sdc PARTITION_SDC_FILE=$(CURDIR)/tests/cases/flat_timing_stray_lane.sdc \
	  $(FLAT_ENV) $(REPORT_RUN) $(CURDIR)/scripts/flat_timing.tcl > $(BAD_REPORTS)/flat_exceptions.log 2>&1; \
	  $(call rejected,flat_timing_stray_lane.sdc,$(BAD_REPORTS)/flat_exceptions.log,^FIGURE flat_exceptions_func_slow .* FAIL)
	test $$(grep -c "matches nothing on g_lane" $(BAD_REPORTS)/flat_exceptions.log) -eq $(FLAT_PARTITIONS)
