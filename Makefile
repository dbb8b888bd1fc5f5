LEVEL ?= fma_slot
THREADS ?= 4
BUILD ?= build
# ECO names a metal-only change of the top, built in a folder of its own from the layout of the change before it,
# or from the released layout for the first
ECO ?=
ECO_NAMES := $(sort $(notdir $(wildcard eco/eco*[0-9])))
eco_chain = $(shell printf '%s\n' $(ECO_NAMES) | sed '/^$(1)$$/q')
ECO_BASE := $(if $(ECO),$(lastword $(filter-out $(ECO),$(call eco_chain,$(ECO)))))
OUT := $(BUILD)/$(LEVEL)$(if $(ECO),_$(ECO))
DESIGN_JSON ?= designs/$(LEVEL)$(if $(ECO),_$(ECO)).json
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SHELL := /bin/bash

export LEVEL THREADS OUT PLATFORM_DIR
export OMP_NUM_THREADS := $(THREADS)

include tools/tools.mk

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d$(1)) if isinstance(d$(1), list) else d$(1))' 2>/dev/null)
RTL_TOP = $(call design,["top"])
RTL_FILES = $(call design,["files"])
RTL_INCLUDES = $(call design,["inc"] or [])

FLOW_LIB := $(wildcard flow/lib/*.tcl)
LEVEL_SETUP := flow/$(LEVEL)/setup.tcl
SDC_FILES := $(wildcard constraints/$(LEVEL)_*.sdc)
LAYOUT_INPUTS := $(FLOW_LIB) $(LEVEL_SETUP) $(SDC_FILES) $(wildcard $(FLOW_HOOKS)/*.tcl)


.PHONY: all tools synth floorplan grid place global_place spares detail_place equiv early check-layout check-layout-bad ci clean FORCE
.DELETE_ON_ERROR:

all: place

# the banks' view for sign-off, without the kit's placeholder power tables
# The specification takes 1.5 mW for each bank, which the sign-off configuration adds to every instance.
BANK_VIEW := $(BUILD)/views/fakeregfile_128x64.lib
.PHONY: views
views: $(BANK_VIEW)
$(BANK_VIEW): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib scripts/liberty_without_power.py
	@mkdir -p $(@D)
	python3 scripts/liberty_without_power.py $< $@

# content sums
# A stage runs again when the content of its inputs or settings changes, not their dates: each sum file is
# rewritten only when the new sum differs.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(OUT)/sums/synth.sum: $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_LIB) $(LEVEL_SETUP) $(SDC_FILES) FORCE
	$(call content_sum,$(SYNTH) $(RTL_TOP) $(RTL_FILES) $(RTL_INCLUDES))

$(OUT)/synth/netlist.v: $(OUT)/sums/synth.sum
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$(RTL_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	    SYNTH_SDC=constraints/$(LEVEL)_func.sdc $(SYNTH) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(OUT)/synth.log || true

synth: $(OUT)/synth/netlist.v

# layout stages, each from the database of the one before
define layout_stage
$(OUT)/sums/$(1).sum: $(2) flow/$(LEVEL)/$(1).tcl $(LAYOUT_INPUTS) FORCE
	$$(call content_sum,$(LAYOUT) $(1))

$(OUT)/$(1).odb: $(OUT)/sums/$(1).sum
	@rm -f $$@
	$(LAYOUT) flow/$(LEVEL)/$(1).tcl > $(OUT)/$(1).log 2>&1 || { tail -20 $(OUT)/$(1).log; exit 1; }
	@if grep -E "$(LAYOUT_FATAL)" $(OUT)/$(1).log; then rm -f $$@; exit 1; fi
	@grep -h "^$(1):\|^$(subst _, ,$(1)):" $(OUT)/$(1).log || true

$(1): $(OUT)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(OUT)/synth/netlist.v))
$(eval $(call layout_stage,grid,$(OUT)/floorplan.odb))
$(eval $(call layout_stage,global_place,$(OUT)/grid.odb))
$(eval $(call layout_stage,spares,$(OUT)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(OUT)/spares.odb))

place: detail_place
	@head -2 $(OUT)/reports/detail_place.timing.txt

# chain order of a stage's layout
# The top's chains are stitched again by clock leaf once its tree stands, so from then on another file holds them.
chains_at = $(OUT)/scan_chains$(if $(and $(filter koper_fma,$(LEVEL)),$(filter-out floorplan grid global_place spares detail_place,$(1))),.tree).txt

# tile stages from the clock tree to the final layout
ifeq ($(LEVEL),fma_slot)
.PHONY: clock_tree tree_repair global_route antenna detail_route eco fill final route gds
$(eval $(call layout_stage,clock_tree,$(OUT)/detail_place.odb))
$(eval $(call layout_stage,tree_repair,$(OUT)/clock_tree.odb))
$(eval $(call layout_stage,global_route,$(OUT)/tree_repair.odb))
$(eval $(call layout_stage,antenna,$(OUT)/global_route.odb))
$(eval $(call layout_stage,detail_route,$(OUT)/antenna.odb))
$(eval $(call layout_stage,eco,$(OUT)/detail_route.odb))
$(eval $(call layout_stage,fill,$(OUT)/eco.odb))
$(eval $(call layout_stage,final,$(OUT)/fill.odb))

route: detail_route
	@head -4 $(OUT)/reports/detail_route.timing.txt

final: $(OUT)/final.odb
	@cat $(OUT)/reports/final.corners.txt

# GDS: the kit's cells merged into the final DEF by the stock flow's KLayout script
# The technology file names its LEFs relative to the DEF's folder, or the signal vias are lost.
FLOW_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)
KIT_CELL_VTS := L SL R
KIT_GDS := $(foreach vt,$(KIT_CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_DIR)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(KIT_LEF) --reference-dir $(OUT)

$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/klayout.lyt
	@rm -f $@
	klayout -zz -rd design_name=$(RTL_TOP) -rd in_def=$(OUT)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= -r $(FLOW_DIR)/util/def2stream.py \
	    > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	@if grep -q "ERROR\|WARNING.*via" $(OUT)/gds.log; then grep "ERROR\|WARNING" $(OUT)/gds.log | head; rm -f $@; exit 1; fi

gds: $(OUT)/final.gds

# scan shift through every chain of the final netlist
# The kit's cell models are RVT alone, so each Vt gets a renamed copy at run time.
SCAN_STAGE ?= final
SCAN_DIR := $(OUT)/scan
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MODELS := $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
SCAN_LENGTHS = $(shell awk '/^chain/ { printf "+chain%d=%d ", $$2, $$5 }' $(OUT)/scan_chains.txt)
SCAN_BENCH := tests/scan/scan_shift_tb.sv

$(SCAN_DIR)/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

define scan_shift
	$(NETLIST_SIM) --top scan_shift_tb $(SCAN_BENCH) $(1) $(SCAN_MODELS) $(SCAN_LENGTHS) +seed=1 > $(2) 2>&1; \
	echo $$? > $(2).status; grep -h "^scan shift\|^SCAN\|rror" $(2)
endef

scan-sim: $(OUT)/$(SCAN_STAGE).odb $(SCAN_MODELS) $(SCAN_BENCH)
	$(call scan_shift,$(OUT)/$(SCAN_STAGE).v,$(SCAN_DIR)/shift.log)
	@if [ "$$(cat $(SCAN_DIR)/shift.log.status)" != 0 ] || ! grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log; then \
	    echo "scan shift: failed"; exit 1; fi

# the same on a netlist whose chain 1 bypasses one flop, which it must refuse
scan-sim-bad: $(OUT)/$(SCAN_STAGE).odb $(SCAN_MODELS) $(SCAN_BENCH)
	SCAN_STAGE=$(SCAN_STAGE) SCAN_CHAINS=$(call chains_at,$(SCAN_STAGE)) BREAK_CHAIN=1 BROKEN_NETLIST=$(SCAN_DIR)/broken.v \
	    $(LAYOUT) tests/scan/break_chain.tcl \
	    > $(SCAN_DIR)/break.log 2>&1 || { tail $(SCAN_DIR)/break.log; exit 1; }
	@grep "^broken chain" $(SCAN_DIR)/break.log
	$(call scan_shift,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken.log)
	@if [ "$$(cat $(SCAN_DIR)/broken.log.status)" = 0 ] || grep -q "^SCAN PASS" $(SCAN_DIR)/broken.log \
	    || ! grep -q "chain 1 of .* bits wrong" $(SCAN_DIR)/broken.log; then echo "broken chain: not refused"; exit 1; fi
	@echo "broken chain refused as expected"

# SLVT share of the final layout
CHECK_DIR := $(OUT)/checks
slvt-share: $(OUT)/final.odb
	CHECK_DEF=$(OUT)/final.def $(LAYOUT) scripts/slvt_share.tcl 2>&1 | grep -E "^(PASS|FAIL)|rror"; exit $${PIPESTATUS[0]}

# the same on a copy of the final layout with every LVT cell swapped to SLVT, which it must refuse
slvt-share-bad: $(OUT)/final.odb
	@mkdir -p $(CHECK_DIR)
	sed 's/_ASAP7_75t_L \([+;]\)/_ASAP7_75t_SL \1/' $(OUT)/final.def > $(CHECK_DIR)/all_slvt.def
	@CHECK_DEF=$(CHECK_DIR)/all_slvt.def $(LAYOUT) scripts/slvt_share.tcl > $(CHECK_DIR)/all_slvt.log 2>&1; status=$$?; \
	grep "^FAIL\|^PASS" $(CHECK_DIR)/all_slvt.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL slvt" $(CHECK_DIR)/all_slvt.log; then echo "all-SLVT layout: not refused"; exit 1; fi; \
	echo "all-SLVT layout refused as expected"

# picture of the final layout
$(OUT)/reports/layout.png: $(OUT)/final.odb flow/fma_slot/picture.tcl
	$(PICTURE) flow/fma_slot/picture.tcl > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }

picture: $(OUT)/reports/layout.png

# the tile's own checks, beside the sign-off command
tile-checks: scan-sim slvt-share

.PHONY: scan-sim scan-sim-bad slvt-share slvt-share-bad tile-checks picture
endif

# sign-off's early checks of the constraints, on the placed layout where the level has one
EARLY_INPUT := $(if $(wildcard flow/$(LEVEL)/detail_place.tcl),$(OUT)/detail_place.def,$(OUT)/synth/netlist.v)
early: $(EARLY_INPUT)
	signoff run -j $(THREADS) signoff/$(LEVEL).toml --early $(EARLY_INPUT)

$(OUT)/detail_place.def: $(OUT)/detail_place.odb

ci:
	.ci/run

clean:
	rm -rf $(OUT)

# placed design against the floorplan and scan targets
CHECK_STAGE ?= detail_place
CHECK_SCRIPT := $(if $(filter koper_fma,$(LEVEL)),scripts/check_top_layout.tcl,scripts/check_layout.tcl)
check-layout: $(OUT)/$(CHECK_STAGE).odb
	CHECK_SETUP=$(LEVEL_SETUP) CHECK_DEF=$(OUT)/$(CHECK_STAGE).def CHECK_NETLIST=$(OUT)/synth/netlist.v $(if $(ECO),CHECK_USED_SPARES=$(OUT)/$(ECO).spares.txt) \
	    CHECK_CHAINS=$(call chains_at,$(CHECK_STAGE)) CHECK_LIMITS=signoff/$(LEVEL).limits.toml \
	    $(LAYOUT) $(CHECK_SCRIPT) 2>&1 | grep -E "^(PASS|FAIL|info|[0-9]+ passed)|rror"; exit $${PIPESTATUS[0]}

# the same check on a small layout that breaks the targets, which it must refuse
ifeq ($(LEVEL),fma_slot)
BAD_CASE := tests/cases/layout_bad
BAD_EXPECTED := die/aspect die/outline die/utilization pins/edges pins/layers scan/count scan/balance scan/links \
    spares/sets spares/reach
check-layout-bad:
	@mkdir -p $(OUT)
	@CHECK_SETUP=$(BAD_CASE)/setup.tcl CHECK_DEF=$(BAD_CASE)/placed.def CHECK_NETLIST=$(BAD_CASE)/netlist.v \
	    CHECK_CHAINS=$(BAD_CASE)/scan_chains.txt CHECK_LIMITS=signoff/fma_slot.limits.toml \
	    $(LAYOUT) scripts/check_layout.tcl > $(OUT)/check_layout_bad.log 2>&1; status=$$?; \
	grep -E "^(FAIL|[0-9]+ passed)" $(OUT)/check_layout_bad.log; \
	if [ $$status -ne 1 ]; then echo "bad layout: check ended with $$status, not 1"; exit 1; fi; \
	for item in $(BAD_EXPECTED); do \
	    grep -q "^FAIL $$item:" $(OUT)/check_layout_bad.log || { echo "bad layout: $$item was not refused"; exit 1; }; \
	done; echo "bad layout refused as expected"
endif

# top level
# The top reads the tile's hand-off views: its abstract and one Liberty view a corner, each written in a
# session of its own from the tile's layout at TILE_STAGE and its functional constraints without driving cells.
ifeq ($(LEVEL),koper_fma)
TILE_STAGE ?= final
TILE_DESIGN_JSON ?= designs/fma_slot.json
TILE_OUT := $(BUILD)/fma_slot
TILE_VIEWS := $(TILE_OUT)/views
VIEW_CORNERS := slow typical fast
TILE_VIEW_FILES := $(TILE_VIEWS)/fma_slot.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/fma_slot_$(corner).lib)
TOP_FLOW := flow/koper_fma/blocks.tcl flow/koper_fma/top.tcl

.PHONY: tile tile_views global_route congestion

# TILE_REBUILD=0 takes the tile's layout at TILE_STAGE as it stands, without running its flow
TILE_REBUILD ?= 1
tile:
ifeq ($(TILE_REBUILD),1)
	$(MAKE) LEVEL=fma_slot ECO= DESIGN_JSON=$(TILE_DESIGN_JSON) $(TILE_STAGE)
else
	@test -f $(TILE_OUT)/$(TILE_STAGE).odb || { echo "no tile layout $(TILE_OUT)/$(TILE_STAGE).odb"; exit 1; }
endif

$(TILE_OUT)/$(TILE_STAGE).odb: tile ;

$(TILE_VIEWS)/sums/views.sum: $(TILE_OUT)/$(TILE_STAGE).odb flow/koper_fma/tile_views.tcl $(FLOW_LIB) \
    flow/fma_slot/setup.tcl $(wildcard constraints/fma_slot_*.sdc) tools/tools.mk FORCE
	$(call content_sum,views $(TILE_STAGE) $(VIEW_CORNERS))

$(TILE_VIEWS)/fma_slot_%.lib: $(TILE_VIEWS)/sums/views.sum
	LEVEL=fma_slot OUT=$(TILE_OUT) TILE_STAGE=$(TILE_STAGE) VIEW_CORNER=$* VIEW_DIR=$(TILE_VIEWS) \
	    $(LAYOUT) flow/koper_fma/tile_views.tcl > $(TILE_VIEWS)/$*.log 2>&1 || { tail -20 $(TILE_VIEWS)/$*.log; exit 1; }

$(TILE_VIEWS)/fma_slot.lef: $(TILE_VIEWS)/fma_slot_slow.lib ;

tile_views: $(TILE_VIEW_FILES)

TOP_STAGES := floorplan grid global_place spares detail_place clock_tree tree_repair global_route antenna detail_route eco fill final
$(OUT)/sums/synth.sum: $(TILE_VIEW_FILES) flow/koper_fma/blocks.tcl
$(foreach stage,$(TOP_STAGES),$(OUT)/sums/$(stage).sum): $(TILE_VIEW_FILES) $(TOP_FLOW) flow/koper_fma/clock.tcl

# from the clock tree to the final layout
.PHONY: clock_tree tree_repair antenna detail_route eco fill final route gds picture
$(eval $(call layout_stage,clock_tree,$(OUT)/detail_place.odb))
$(eval $(call layout_stage,tree_repair,$(OUT)/clock_tree.odb))
$(eval $(call layout_stage,global_route,$(OUT)/tree_repair.odb))
$(eval $(call layout_stage,antenna,$(OUT)/global_route.odb))
$(eval $(call layout_stage,detail_route,$(OUT)/antenna.odb))
$(eval $(call layout_stage,eco,$(OUT)/detail_route.odb))
$(eval $(call layout_stage,fill,$(OUT)/eco.odb))
ifeq ($(ECO),)
$(eval $(call layout_stage,final,$(OUT)/fill.odb))
else
# a metal-only change on the final layout before it, checked and extracted by the final stage after it
export ECO_START := $(BUILD)/koper_fma$(addprefix _,$(ECO_BASE))/final.odb
ifneq ($(ECO_BASE),)
$(ECO_START): FORCE
	$(MAKE) LEVEL=koper_fma ECO=$(ECO_BASE) final
endif
export FINAL_INPUT := $(ECO)
$(eval $(call layout_stage,$(ECO),$(ECO_START)))
$(OUT)/sums/$(ECO).sum: $(TILE_VIEW_FILES) $(TOP_FLOW) flow/eco.tcl
$(eval $(call layout_stage,final,$(OUT)/$(ECO).odb))
endif

route: detail_route
	@head -4 $(OUT)/reports/detail_route.timing.txt

final: $(OUT)/final.odb
	@cat $(OUT)/reports/final.corners.txt

# congestion of the global routes, with the router's overflowing gcells marked
$(OUT)/reports/congestion.png: $(OUT)/global_route.odb flow/koper_fma/picture.tcl
	PICTURE_KIND=congestion $(PICTURE) flow/koper_fma/picture.tcl > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }

congestion: $(OUT)/reports/congestion.png

# picture of the final layout
$(OUT)/reports/layout.png: $(OUT)/final.odb flow/koper_fma/picture.tcl
	PICTURE_KIND=layout $(PICTURE) flow/koper_fma/picture.tcl > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }

picture: $(OUT)/reports/layout.png

# GDS: the kit's cells and the tiles' own GDS merged into the final DEF by the stock flow's KLayout script
# The banks have no layout and stay empty cells. The technology file names its LEFs relative to the DEF's
# folder, or the signal vias are lost.
TOP_FLOW_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_KIT_VTS := L SL R
TOP_KIT_GDS := $(foreach vt,$(TOP_KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(TILE_VIEWS)/fma_slot.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TILE_GDS := $(TILE_OUT)/final.gds

$(OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_VIEWS)/fma_slot.lef
	python3 $(TOP_FLOW_DIR)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(TOP_KIT_LEF) --reference-dir $(OUT)

$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/klayout.lyt
	@test -f $(TILE_GDS) || { echo "no tile GDS $(TILE_GDS)"; exit 1; }
	@rm -f $@
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(RTL_TOP) -rd in_def=$(OUT)/final.def \
	    -rd in_files="$(TOP_KIT_GDS) $(TILE_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	    -r $(TOP_FLOW_DIR)/util/def2stream.py > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	@if grep -q "ERROR\|WARNING.*via" $(OUT)/gds.log; then grep "ERROR\|WARNING" $(OUT)/gds.log | head; rm -f $@; exit 1; fi

gds: $(OUT)/final.gds

# the bumps' feed points on the final layout, for the sign-off configuration's supply sources
.PHONY: bumps
bumps: $(OUT)/final.odb
	$(LAYOUT) flow/koper_fma/bumps.tcl > $(OUT)/bumps.log 2>&1 || { tail -20 $(OUT)/bumps.log; exit 1; }
	@grep "^bumps:" $(OUT)/bumps.log

# flat timing of both levels' final netlists and extracted wires, each mode and corner in a session of its own
FLAT_DIR := $(OUT)/flat
FLAT_RUNS := func:slow func:fast shift:slow shift:fast
define flat_run
	OUT=$(OUT) TILE_OUT=$(TILE_OUT) FLAT_DIR=$(1) FLAT_MODE=$(word 1,$(subst :, ,$(2))) FLAT_CORNER=$(word 2,$(subst :, ,$(2))) \
	    $(3) $(LAYOUT) flow/koper_fma/flat_timing.tcl > $(1)/$(subst :,_,$(2)).log 2>&1
endef

.PHONY: flat-timing flat-timing-bad
flat-timing: $(OUT)/final.odb
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach run,$(FLAT_RUNS),$(call flat_run,$(FLAT_DIR),$(run)) || status=1; \
	    grep -h "^flat timing\|rror" $(FLAT_DIR)/$(subst :,_,$(run)).log;) exit $$status

# the same at a clk period of 800 ps, which the layout misses and the check must refuse
flat-timing-bad: $(OUT)/final.odb
	@mkdir -p $(FLAT_DIR)/tight
	@if $(call flat_run,$(FLAT_DIR)/tight,func:slow,FLAT_PERIOD=800); then \
	    echo "flat timing at 800 ps: not refused"; exit 1; fi; \
	grep -h "^flat timing" $(FLAT_DIR)/tight/func_slow.log; \
	grep -q "negative slack" $(FLAT_DIR)/tight/func_slow.log || { echo "flat timing at 800 ps: failed for another reason"; exit 1; }; \
	echo "flat timing at 800 ps refused as expected"
endif


# flow against sign-off: the twenty worst setup and hold endpoints of the final layout at SS and FF, each timed
# in a session of its own, against the endpoints of the last sign-off run
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)$(if $(ECO),_$(ECO))
CORRELATION_DIR := $(OUT)/correlation
CORRELATION_COUNT := 20
CORRELATION_PS := 3.0
correlation_corners := slow:SS fast:FF

define correlation_run
	TIMING_MODE=func TIMING_CORNER=$(1) TIMING_ENDPOINTS=$(CORRELATION_DIR)/func_$(1).tsv \
	    $(LAYOUT) flow/lib/endpoints.tcl > $(CORRELATION_DIR)/func_$(1).log 2>&1 || { tail $(CORRELATION_DIR)/func_$(1).log; exit 1; }
endef

.PHONY: correlation correlation-bad
correlation: $(OUT)/final.odb
	$(call require,$(OUT)/final.spef $(foreach pair,$(correlation_corners),$(SIGNOFF_OUT)/timing/func/$(lastword $(subst :, ,$(pair)))/sta.tsv))
	@mkdir -p $(CORRELATION_DIR)
	$(foreach pair,$(correlation_corners),$(call correlation_run,$(firstword $(subst :, ,$(pair))));)
	@status=0; $(foreach pair,$(correlation_corners),python3 scripts/timing_correlation.py $(LEVEL) \
	    $(lastword $(subst :, ,$(pair))) $(CORRELATION_DIR)/func_$(firstword $(subst :, ,$(pair))).tsv \
	    $(SIGNOFF_OUT)/timing/func/$(lastword $(subst :, ,$(pair)))/sta.tsv $(CORRELATION_COUNT) $(CORRELATION_PS) || status=1;) \
	exit $$status

# the flow's SS endpoints against sign-off's FF ones, which it must refuse
correlation-bad:
	$(call require,$(CORRELATION_DIR)/func_slow.tsv $(SIGNOFF_OUT)/timing/func/FF/sta.tsv)
	@if python3 scripts/timing_correlation.py $(LEVEL) SS-against-FF $(CORRELATION_DIR)/func_slow.tsv \
	    $(SIGNOFF_OUT)/timing/func/FF/sta.tsv $(CORRELATION_COUNT) $(CORRELATION_PS) > $(CORRELATION_DIR)/bad.txt; then \
	    echo "SS against FF: not refused"; exit 1; fi; tail -1 $(CORRELATION_DIR)/bad.txt; echo "SS against FF refused as expected"

# own checks beside the sign-off command
# These read what the flow has built and fail when an input is missing. They never start a layout stage, so
# `make signoff` builds every level first.
OWN_DIR = $(OUT)/checks
TOP_JSON := designs/koper_fma$(if $(ECO),_$(ECO)).json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_COPIES := $(BUILD)/cells
CELL_MODELS := $(CELL_MODEL_FILES) $(CELL_COPIES)/cells_L.v $(CELL_COPIES)/cells_SL.v
BANK_MODEL := model/fakeregfile_128x64.sv
require = @for file in $(1); do test -s $$file || { echo "missing: $$file"; exit 1; }; done

# the kit's cell models are RVT alone, so each Vt gets a renamed copy
$(CELL_COPIES)/cells_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# four-state run of the top from unknown registers and banks, both resets at their minimum length and idle
# inputs, in which no control output may stay unknown
XCHECK_DIR := $(BUILD)/koper_fma$(if $(ECO),_$(ECO))/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_RTL = model/cells/ICGx1_ASAP7_75t_R.sv $(BANK_MODEL) $(TOP_RTL)
XCHECK_NETLISTS := $(BUILD)/fma_slot/synth/netlist.v $(BUILD)/koper_fma$(if $(ECO),_$(ECO))/synth/netlist.v

define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	$(1) --top xcheck_tb $(2) $(XCHECK_BENCH) $(3) > $(XCHECK_DIR)/$(4).log 2>&1; echo $$? > $(XCHECK_DIR)/$(4).status
	@grep -h "^x check\|^XCHECK\|rror" $(XCHECK_DIR)/$(4).log | head -20
endef
xcheck_passed = @if [ "$$(cat $(XCHECK_DIR)/$(1).status)" != 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_DIR)/$(1).log; then \
    echo "x check: failed"; exit 1; fi
# the bad case never applies rst_n, so the clk domain's outputs must stay unknown
xcheck_refused = @if [ "$$(cat $(XCHECK_DIR)/$(1).status)" = 0 ] || grep -q "^XCHECK PASS" $(XCHECK_DIR)/$(1).log \
    || ! grep -q "^x check: load_ready unknown in" $(XCHECK_DIR)/$(1).log; then echo "run without rst_n: not refused"; exit 1; fi; \
    echo "run without rst_n refused as expected"

.PHONY: x-check x-check-bad x-check-netlist x-check-netlist-bad
x-check: $(XCHECK_BENCH)
	$(call xcheck_run,$(RTL_SIM),$(XCHECK_RTL),,rtl)
	$(call xcheck_passed,rtl)

x-check-bad: $(XCHECK_BENCH)
	$(call xcheck_run,$(RTL_SIM),$(XCHECK_RTL),+no_rst_n,rtl_bad)
	$(call xcheck_refused,rtl_bad)

# the same on the synthesized netlists of both levels
x-check-netlist: $(XCHECK_BENCH) $(CELL_MODELS)
	$(call require,$(XCHECK_NETLISTS))
	$(call xcheck_run,$(NETLIST_SIM),$(CELL_MODELS) $(BANK_MODEL) $(XCHECK_NETLISTS),,netlist)
	$(call xcheck_passed,netlist)

x-check-netlist-bad: $(XCHECK_BENCH) $(CELL_MODELS)
	$(call require,$(XCHECK_NETLISTS))
	$(call xcheck_run,$(NETLIST_SIM),$(CELL_MODELS) $(BANK_MODEL) $(XCHECK_NETLISTS),+no_rst_n,netlist_bad)
	$(call xcheck_refused,netlist_bad)

# own checks of the top
ifeq ($(LEVEL),koper_fma)

# the top's layout check on a copy of its placed database with tiles, a bank, a cell, a pin and a scan flop
# moved and signal routing allowed on M8, which it must refuse
TOP_BAD_CASE := tests/cases/top_layout_bad
TOP_BAD_EXPECTED := die/outline settings/top_layer tiles/rows tiles/orientation tiles/gaps banks/pin_edges cells/macros pins/edges \
    scan/links scan/domains spares/sets spares/ties
check-layout-bad:
	$(call require,$(OUT)/$(CHECK_STAGE).def $(call chains_at,$(CHECK_STAGE)))
	@mkdir -p $(OWN_DIR)
	DAMAGE_DEF=$(OUT)/$(CHECK_STAGE).def DAMAGED_DEF=$(OWN_DIR)/layout_bad.def DAMAGE_CHAINS=$(call chains_at,$(CHECK_STAGE)) \
	    DAMAGED_CHAINS=$(OWN_DIR)/layout_bad_chains.txt $(LAYOUT) $(TOP_BAD_CASE)/damage.tcl > $(OWN_DIR)/layout_damage.log 2>&1 \
	    || { tail $(OWN_DIR)/layout_damage.log; exit 1; }
	@grep "^damage:" $(OWN_DIR)/layout_damage.log
	@CHECK_SETUP=$(TOP_BAD_CASE)/setup.tcl CHECK_DEF=$(OWN_DIR)/layout_bad.def CHECK_CHAINS=$(OWN_DIR)/layout_bad_chains.txt \
	    CHECK_LIMITS=signoff/koper_fma.limits.toml $(LAYOUT) $(CHECK_SCRIPT) > $(OWN_DIR)/layout_bad.log 2>&1; status=$$?; \
	grep -E "^(FAIL|[0-9]+ passed)" $(OWN_DIR)/layout_bad.log; \
	if [ $$status -ne 1 ]; then echo "bad layout: check ended with $$status, not 1"; exit 1; fi; \
	for item in $(TOP_BAD_EXPECTED); do \
	    grep -q "^FAIL $$item:" $(OWN_DIR)/layout_bad.log || { echo "bad layout: $$item was not refused"; exit 1; }; \
	done; echo "bad layout refused as expected"

# scan shift through every chain of the top's netlist, with the tiles' final netlists linked in
# A chain's length is its own flops and those of the tile chain that it runs through.
SCAN_STAGE ?= final
TOP_SCAN_DIR := $(OUT)/scan
TOP_SCAN_BENCH := tests/scan/top_scan_shift_tb.sv
TILE_NETLIST ?= $(BUILD)/fma_slot/final.v
TILE_SCAN_CHAINS := $(BUILD)/fma_slot/scan_chains.txt
TOP_SCAN_LENGTHS = $(shell awk 'FNR == NR { if ($$1 == "chain") tile[count++] = $$5; next } \
    $$1 == "chain" { if (chain != "") printf "+chain%d=%d ", chain, size; chain = $$2; size = $$5 } \
    $$1 == "tile" { size += tile[$$2 % count] } END { if (chain != "") printf "+chain%d=%d", chain, size }' \
    $(TILE_SCAN_CHAINS) $(call chains_at,$(SCAN_STAGE)) 2>/dev/null)

define top_scan_shift
	@mkdir -p $(TOP_SCAN_DIR)
	$(NETLIST_SIM) --top top_scan_shift_tb $(TOP_SCAN_BENCH) $(1) $(TILE_NETLIST) $(BANK_MODEL) $(CELL_MODELS) \
	    $(TOP_SCAN_LENGTHS) +seed=1 > $(2) 2>&1; echo $$? > $(2).status
	@grep -h "^scan shift\|^SCAN\|rror" $(2) | tail -40
endef

.PHONY: scan-sim scan-sim-bad
scan-sim: $(CELL_MODELS)
	$(call require,$(OUT)/$(SCAN_STAGE).v $(call chains_at,$(SCAN_STAGE)) $(TILE_NETLIST) $(TILE_SCAN_CHAINS))
	$(call top_scan_shift,$(OUT)/$(SCAN_STAGE).v,$(TOP_SCAN_DIR)/shift.log)
	@if [ "$$(cat $(TOP_SCAN_DIR)/shift.log.status)" != 0 ] || ! grep -q "^SCAN PASS" $(TOP_SCAN_DIR)/shift.log \
	    || [ "$$(grep -c "^scan shift: chain .* bits out as shifted in" $(TOP_SCAN_DIR)/shift.log)" != 33 ]; then \
	    echo "scan shift: failed"; exit 1; fi

# the same on a netlist whose chain 1 bypasses one of the top's flops, which it must refuse
scan-sim-bad: $(CELL_MODELS)
	$(call require,$(OUT)/$(SCAN_STAGE).odb $(call chains_at,$(SCAN_STAGE)) $(TILE_NETLIST) $(TILE_SCAN_CHAINS))
	@mkdir -p $(TOP_SCAN_DIR)
	SCAN_STAGE=$(SCAN_STAGE) SCAN_CHAINS=$(call chains_at,$(SCAN_STAGE)) BREAK_CHAIN=1 BROKEN_NETLIST=$(TOP_SCAN_DIR)/broken.v \
	    $(LAYOUT) tests/scan/break_chain.tcl \
	    > $(TOP_SCAN_DIR)/break.log 2>&1 || { tail $(TOP_SCAN_DIR)/break.log; exit 1; }
	@grep "^broken chain" $(TOP_SCAN_DIR)/break.log
	$(call top_scan_shift,$(TOP_SCAN_DIR)/broken.v,$(TOP_SCAN_DIR)/broken.log)
	@if [ "$$(cat $(TOP_SCAN_DIR)/broken.log.status)" = 0 ] || grep -q "^SCAN PASS" $(TOP_SCAN_DIR)/broken.log \
	    || ! grep -q "chain 1 of .* bits wrong" $(TOP_SCAN_DIR)/broken.log; then echo "broken chain: not refused"; exit 1; fi
	@echo "broken chain refused as expected"

# SLVT share of the whole block: the top's cells and each tile's, counted in the tile's own final layout
SLVT_STAGE ?= final
TILE_DEF ?= $(BUILD)/fma_slot/final.def
SLVT_BLOCK_LEFS := $(BUILD)/fma_slot/views/fma_slot.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLVT_MACROS := fakeregfile_128x64

define whole_slvt
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$(2).counts
	-CHECK_DEF=$(1) CHECK_COUNTS=$(OWN_DIR)/$(2).counts $(LAYOUT) scripts/slvt_share.tcl > $(OWN_DIR)/$(2).log 2>&1
	$(call require,$(OWN_DIR)/$(2).counts)
	@CHECK_DEF=$(OUT)/$(SLVT_STAGE).def CHECK_BLOCKS=$(OWN_DIR)/$(2).counts CHECK_BLOCK_LEFS="$(SLVT_BLOCK_LEFS)" \
	    CHECK_MACROS="$(SLVT_MACROS)" $(LAYOUT) scripts/slvt_share.tcl > $(OWN_DIR)/$(2)_whole.log 2>&1; \
	echo $$? > $(OWN_DIR)/$(2)_whole.status; grep -h "^PASS\|^FAIL\|rror" $(OWN_DIR)/$(2)_whole.log
endef

.PHONY: slvt-share slvt-share-bad
slvt-share:
	$(call require,$(OUT)/$(SLVT_STAGE).def $(TILE_DEF) $(SLVT_BLOCK_LEFS))
	$(call whole_slvt,$(TILE_DEF),tile)
	@[ "$$(cat $(OWN_DIR)/tile_whole.status)" = 0 ] && grep -q "^PASS slvt" $(OWN_DIR)/tile_whole.log

# the same with every LVT cell of the tile swapped to SLVT, which it must refuse
slvt-share-bad:
	$(call require,$(OUT)/$(SLVT_STAGE).def $(TILE_DEF) $(SLVT_BLOCK_LEFS))
	@mkdir -p $(OWN_DIR)
	sed 's/_ASAP7_75t_L \([+;]\)/_ASAP7_75t_SL \1/' $(TILE_DEF) > $(OWN_DIR)/tile_all_slvt.def
	$(call whole_slvt,$(OWN_DIR)/tile_all_slvt.def,tile_all_slvt)
	@if [ "$$(cat $(OWN_DIR)/tile_all_slvt_whole.status)" != 1 ] || ! grep -q "^FAIL slvt" $(OWN_DIR)/tile_all_slvt_whole.log; then \
	    echo "block with all-SLVT tiles: not refused"; exit 1; fi; echo "block with all-SLVT tiles refused as expected"

# hold buffers of the final layout by class, with the hold slack of each chain's capturing endpoint
# Each mode and corner is timed in a session of its own, and the first one also classifies the chains.
HOLD_TOP_CHAINS ?= $(call chains_at,final)
HOLD_TILE_CHAINS ?= $(TILE_SCAN_CHAINS)
hold_session = HOLD_STEP=$(1) HOLD_MODE=$(2) HOLD_CORNER=$(3) HOLD_DIR=$(OWN_DIR) HOLD_ODB=$(OUT)/final.odb \
    HOLD_SPEF=$(OUT)/final.spef HOLD_TOP_CHAINS=$(HOLD_TOP_CHAINS) HOLD_TILE_CHAINS=$(HOLD_TILE_CHAINS) \
    $(LAYOUT) scripts/hold_buffer_classes.tcl > $(OWN_DIR)/hold_$(1)$(if $(2),_$(2)_$(3)).log 2>&1 \
    || { grep -h "^hold classes\|rror" $(OWN_DIR)/hold_$(1)$(if $(2),_$(2)_$(3)).log | tail -40; exit 1; }

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/hold_classes.txt $(OWN_DIR)/hold_chains.txt $(OWN_DIR)/hold_slacks_*.txt
	@$(call hold_session,classify,func,fast)
	@$(call hold_session,time,func,slow)
	@$(call hold_session,time,shift,fast)
	@$(call hold_session,time,shift,slow)
	@$(call hold_session,table)
	@cat $(OWN_DIR)/hold_classes.txt


endif

# clock figures of the final layout: clock cells by clock, arrival at each group of sinks at SS and FF, each
# corner timed in a session of its own, and the power of the clock network in the last sign-off run
CLOCK_FIGURES_DIR = $(OWN_DIR)/clock
CLOCK_FIGURES_CORNERS := slow fast
CLOCK_FIGURES_TILE_REPORT = $(if $(filter koper_fma,$(LEVEL)),$(BUILD)/signoff/fma_slot/report.json)
CLOCK_FIGURES_INPUTS = $(OUT)/final.odb $(OUT)/final.def $(OUT)/final.spef $(SIGNOFF_OUT)/report.json \
    $(SIGNOFF_OUT)/power/instances.tsv $(CLOCK_FIGURES_TILE_REPORT) $(if $(filter koper_fma,$(LEVEL)),\
    $(BUILD)/fma_slot/views/fma_slot.lef $(foreach corner,$(CLOCK_FIGURES_CORNERS),$(BUILD)/fma_slot/views/fma_slot_$(corner).lib))

define clock_sessions
	@rm -rf $(1) && mkdir -p $(1)
	@$(foreach corner,$(CLOCK_FIGURES_CORNERS),CLOCK_CORNER=$(corner) CLOCK_DIR=$(1) $(LAYOUT) scripts/clock_figures.tcl \
	    > $(1)/$(corner).log 2>&1 || { grep -h "^clock figures\|rror" $(1)/$(corner).log | tail -20; exit 1; };)
endef
clock_table = python3 scripts/clock_figures.py $(LEVEL) $(OUT)/final.def $(1) $(SIGNOFF_OUT) $(2) $(3) $(CLOCK_FIGURES_TILE_REPORT)

.PHONY: clock-figures clock-figures-bad
clock-figures:
	$(call require,$(CLOCK_FIGURES_INPUTS))
	$(call clock_sessions,$(CLOCK_FIGURES_DIR))
	@$(call clock_table,$(CLOCK_FIGURES_DIR),$(SIGNOFF_OUT)/power/instances.tsv,$(OWN_DIR)/clock_figures.txt)
	@cat $(OWN_DIR)/clock_figures.txt

# the same with the clock root buffer's row taken out of the power table, which it must refuse
clock-figures-bad:
	$(call require,$(CLOCK_FIGURES_INPUTS))
	$(call clock_sessions,$(CLOCK_FIGURES_DIR)_bad)
	@awk -F'\t' '$$1 != "clkbuf_0_clk"' $(SIGNOFF_OUT)/power/instances.tsv > $(CLOCK_FIGURES_DIR)_bad/instances.tsv
	@$(call clock_table,$(CLOCK_FIGURES_DIR)_bad,$(CLOCK_FIGURES_DIR)_bad/instances.tsv,$(CLOCK_FIGURES_DIR)_bad/clock_figures.txt) \
	    > $(CLOCK_FIGURES_DIR)_bad/refusal.txt; status=$$?; cat $(CLOCK_FIGURES_DIR)_bad/refusal.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^clock figures: .* has no row for the clk clock cell clkbuf_0_clk$$" $(CLOCK_FIGURES_DIR)_bad/refusal.txt; then \
	    echo "power table without the clock root buffer: not refused"; exit 1; fi; \
	echo "power table without the clock root buffer refused as expected"


# sign-off of both levels
# Every level is built to its GDS, each sign-off configuration runs whole and alone under the release bars, and then every own check of
# both levels runs with the bad case that it must refuse, and last the hand-off views are built and read. A failed step does not stop the next ones, and the
# summary fails unless each step passed and each configuration gave SIGNOFF PASS.
SIGNOFF_DIR := $(BUILD)/signoff_run
# The sign-off command may take more cores than the layout steps, whose thread count is kept for repeatable results.
SIGNOFF_JOBS ?= $(THREADS)
TILE_CHECKS := scan-sim scan-sim-bad slvt-share slvt-share-bad check-layout check-layout-bad correlation correlation-bad
TOP_CHECKS := scan-sim scan-sim-bad slvt-share slvt-share-bad x-check x-check-bad x-check-netlist x-check-netlist-bad \
    flat-timing flat-timing-bad check-layout check-layout-bad correlation correlation-bad hold-classes clock-figures clock-figures-bad
# a change's layout is judged by the same checks, which have seen their bad cases on the release
ECO_CHECKS := check-layout scan-sim flat-timing hold-classes clock-figures x-check x-check-netlist
signoff_step = mkdir -p $(SIGNOFF_DIR); { $(2); } > $(SIGNOFF_DIR)/$(1).log 2>&1; echo "$(1) $$?" >> $(SIGNOFF_DIR)/status; \
    tail -1 $(SIGNOFF_DIR)/$(1).log
signoff_level = mkdir -p $(SIGNOFF_DIR); signoff run -j $(SIGNOFF_JOBS) --release signoff/$(1).toml > $(SIGNOFF_DIR)/signoff_$(1).log 2>&1; \
    verdict=$$(grep "^SIGNOFF" $(SIGNOFF_DIR)/signoff_$(1).log | tail -1); echo "$${verdict:-signoff $(1): no verdict}"; \
    echo "signoff_$(1) $$(case "$$verdict" in "SIGNOFF PASS"*) echo 0;; *) echo 1;; esac)" >> $(SIGNOFF_DIR)/status

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	@$(call signoff_step,build_fma_slot,$(MAKE) LEVEL=fma_slot gds)
	@$(call signoff_step,build_tile_views,$(MAKE) LEVEL=koper_fma tile_views)
	@$(call signoff_step,build_koper_fma,$(MAKE) LEVEL=koper_fma gds)
	@$(call signoff_step,build_views,$(MAKE) views)
	@$(foreach eco,$(ECO_NAMES),$(call signoff_step,build_koper_fma_$(eco),$(MAKE) LEVEL=koper_fma ECO=$(eco) synth gds);)
	@$(call signoff_level,fma_slot)
	@$(call signoff_level,koper_fma)
	@$(foreach eco,$(ECO_NAMES),$(call signoff_level,koper_fma_$(eco));)
	@$(foreach check,$(TILE_CHECKS),$(call signoff_step,fma_slot_$(check),$(MAKE) LEVEL=fma_slot $(check));)
	@$(foreach check,$(TOP_CHECKS),$(call signoff_step,koper_fma_$(check),$(MAKE) LEVEL=koper_fma CHECK_STAGE=final $(check));)
	@$(call signoff_step,eco1_proof,$(MAKE) eco1-proof)
	@$(call signoff_step,eco1_proof_bad,$(MAKE) eco1-proof-bad)
	@$(foreach eco,$(ECO_NAMES),$(foreach check,$(ECO_CHECKS),$(call signoff_step,koper_fma_$(eco)_$(check),$(MAKE) LEVEL=koper_fma ECO=$(eco) CHECK_STAGE=final $(check));))
	@$(call signoff_step,handoff,$(MAKE) handoff)
	@$(call signoff_step,handoff_check_bad,$(MAKE) handoff-check-bad)
	@awk '{ printf "%-36s %s\n", $$1, $$2 == 0 ? "pass" : "FAIL" } $$2 != 0 { failed++ } \
	    END { printf "signoff: %d steps, %d failed\n", NR, failed; exit failed > 0 }' $(SIGNOFF_DIR)/status
include flow/handoff.mk
include eco/eco.mk
