SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
PICTURE_TOOL := openroad

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# synthesis script and its reference writer
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# layout steps: one session a stage, pinned to the thread count
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# simulation of a netlist with the kit's cell models, timing checks off
NETLIST_SIM = $(SIM_TOOL) sim -nospecify --threads $(THREADS)

# four-state simulation of the RTL, every register and memory unknown at the start
RTL_SIM = $(SIM_TOOL) sim --threads $(THREADS)

# the same from a random two-state start of one module, seeded by SEED
RTL_SIM_RANDOM = $(RTL_SIM) --two-state=random:$(SEED) --two-state-module $(RANDOM_MODULE)

# parasitics of a saved stage, extracted from its DEF as sign-off extracts them
# The layout tool's own extraction read about 15% more wire capacitance than sign-off's on the tile's final
# layout, so the final stage and the routed repair's first look take this one.
export FLOW_EXTRACT := $(PICTURE_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# pictures from a DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# the open timer, which reads the hand-off views as chip integration reads them
TIMER_TOOL := sta
TIMER = $(TIMER_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# messages of the open timer for a constraint whose names match nothing
TIMER_UNMATCHED := ^Warning [0-9]+: .*( not found\.| no valid objects)

# messages of a layout log that fail the stage: a constraint whose names match nothing
LAYOUT_FATAL := STA-0366|STA-0349|STA-0350|STA-0351|STA-0352|STA-0363|STA-0471

# layout hooks named by the flow's stages, a folder for each level
export FLOW_HOOKS := tools/hooks/$(LEVEL)

# equivalence of the last layout netlist with the RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in the build folder's real path
# with each input one folder below. Scan is held off and the scan outputs leave both designs.
EQUIV_STAGE ?= detail_place
EQUIV_DIR = $(realpath $(BUILD))/$(LEVEL)/equiv
EQUIV_LIBS = $(shell printf 'source flow/lib/platform.tcl\nputs [concat [kit_libs slow {LVT SLVT}] [kit_seq_lib slow RVT]]\n' | tclsh)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)
EQUIV_WALL_S ?= 1200
comma := ,

define equiv_job
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$(RTL_TOP)'
verilog_design2_top: '$(RTL_TOP)'
liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(EQUIV_CLOCKS)]
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
report_json: 'report.json'
endef

equiv: $(OUT)/$(EQUIV_STAGE).odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/stages
	$(SYNTH_TOOL) ref --top $(RTL_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/ref/ref.v --findings $(EQUIV_DIR)/ref/findings.txt $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/net/net.v $(LAYOUT) tools/equiv_netlist.tcl > $(EQUIV_DIR)/net.log 2>&1 \
	    || { tail $(EQUIV_DIR)/net.log; exit 1; }
	cp -r $(OUT)/synth/stages/. $(EQUIV_DIR)/stages/
	$(file >$(OUT)/equiv_job.yaml,$(subst $(comma)],],$(equiv_job)))
	cp $(OUT)/equiv_job.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, only 0 passes"; exit 1; fi

# every command that the flow runs is installed
tools:
	@for command in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(PICTURE_TOOL) $(TIMER_TOOL) signoff tclsh python3 sha256sum; do \
	    command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; done
	@echo "$(TOOL_VERSIONS)"
