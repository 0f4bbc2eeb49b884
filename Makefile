# Kamnik-PCS build. Tool commands come from tools/tools.mk, the layout flow from flow/flow.mk.
FLOW_WORK ?= build
export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all
include tools/tools.mk
include flow/flow.mk

.PHONY: all ci unit unit-run decoder-bench bench-lane bench-top mutants-top early-lane early-top model clean

# Every result that a clean checkout can rebuild, as far as the flow goes today.
all: pcs_lane-check pcs_lane-abstract pcs_top-check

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
# Mutants are drawn over the whole RTL from the top, whose bench tests every partition copy in place.
MUTANT_THREADS ?= 8
mutants-top:
	signoff run signoff/pcs_top.toml --only mutants -j $(MUTANT_THREADS) --out $(FLOW_WORK)/signoff_mutants_top
early-lane: pcs_lane-place
	signoff run signoff/pcs_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(FLOW_WORK)/signoff_early_lane
early-top: pcs_top-synth
	signoff run signoff/pcs_top.toml --early $(TOP_SYNTH) --out $(FLOW_WORK)/signoff_early_top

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
# doc/layout_*.png are written by this target from the placed DEFs of the current build.
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
image = IMAGE_LEFS="$(1)" IMAGE_DEF=$(2) IMAGE_PNG=$(3) IMAGE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init scripts/layout_image.tcl > $(FLOW_WORK)/image.log 2>&1
.PHONY: images
images: pcs_lane-place pcs_top-place
	$(call image,$(IMAGE_CELL_LEFS),$(LANE_RESULTS)/3_place.def,doc/layout_lane.png,300)
	$(call image,$(IMAGE_CELL_LEFS) $(wildcard $(ASAP7_LEF)/fakeregfile_*64.lef) $(LANE_ABSTRACT)/pcs_lane.lef,$(TOP_RESULTS)/3_place.def,doc/layout_top.png,800)
