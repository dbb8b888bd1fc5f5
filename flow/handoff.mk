# hand-off views for chip integration
# Each level's views are made from its final layout into a folder of their own under HANDOFF_DIR, beside a
# manifest of every file. The level makes bring both layouts and the tile's views up to date first, as
# make signoff does, and a level's views are made again when the content of their inputs changes.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := fma_slot koper_fma
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# HANDOFF_REBUILD=0 takes the layouts and the tile's views as they stand, without running the level makes
HANDOFF_REBUILD ?= 1
HANDOFF_LAYOUTS := $(if $(filter 1,$(HANDOFF_REBUILD)),made by the level makes at this commit,taken as they stood in $(BUILD))
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain),+changes)

handoff_corners = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner)$(2))
handoff_modes = $(foreach mode,$(HANDOFF_MODES),$(call handoff_corners,$(1)_$(mode),$(2)))
handoff_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_lvs.v \
    $(call handoff_corners,$(HANDOFF_DIR)/$(1)/$(1),.spef) $(call handoff_modes,$(HANDOFF_DIR)/$(1)/$(1),.sdc)
# With ECO set, the top's views are those of that change, made from its own layout folder.
handoff_out = $(BUILD)/$(1)$(if $(and $(ECO),$(filter koper_fma,$(1))),_$(ECO))
handoff_session = LEVEL=$(1) OUT=$(call handoff_out,$(1)) FLOW_HOOKS=tools/hooks/$(1)

HANDOFF_TILE_VIEWS := $(HANDOFF_DIR)/fma_slot/fma_slot.lef $(call handoff_corners,$(HANDOFF_DIR)/fma_slot/fma_slot,.lib)
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_TILE_VIEWS)
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_modes,$(HANDOFF_LOGS)/$(level)/check,.log))

# what each level's views are made from
TILE_FINAL_VIEWS := $(BUILD)/fma_slot/views/fma_slot.lef $(call handoff_corners,$(BUILD)/fma_slot/views/fma_slot,.lib)
handoff_inputs.fma_slot = $(addprefix $(BUILD)/fma_slot/,final.odb final.spef final.gds) $(TILE_FINAL_VIEWS)
handoff_inputs.koper_fma = $(addprefix $(call handoff_out,koper_fma)/,final.odb final.spef final.gds) $(TILE_FINAL_VIEWS) \
    flow/koper_fma/blocks.tcl
handoff_settings = $(wildcard flow/handoff/*.tcl) flow/handoff.mk $(FLOW_LIB) flow/$(1)/setup.tcl \
    $(wildcard constraints/$(1)_*.sdc) $(wildcard tools/hooks/$(1)/*.tcl) tools/tools.mk

.PHONY: handoff handoff-layouts handoff-check-bad

handoff: $(HANDOFF_DIR)/manifest.tsv
	@cat $(HANDOFF_DIR)/sdc_check.txt
	@echo "hand-off: $$(grep -vc '^#\|^file' $<) files in $(HANDOFF_DIR), listed in $<"
# the top's views of the newest change, which carries every change before it
ifeq ($(ECO),)
	@$(foreach eco,$(lastword $(ECO_NAMES)),$(MAKE) --no-print-directory ECO=$(eco) HANDOFF_DIR=$(HANDOFF_DIR)/$(eco) HANDOFF_LEVELS=koper_fma handoff &&) true
endif

handoff-layouts:
ifeq ($(HANDOFF_REBUILD),1)
	$(MAKE) LEVEL=fma_slot ECO= gds
	$(MAKE) LEVEL=koper_fma ECO= tile_views gds
	$(if $(ECO),$(MAKE) LEVEL=koper_fma ECO=$(ECO) gds)
else
	@echo "hand-off: layouts and tile views taken as they stand"
endif

# content sum of a level's inputs, with the commit and the tools
# The inputs are listed in the sum, not as prerequisites, so that no level's own rules are reached from here.
$(HANDOFF_DIR)/sums/%.sum: handoff-layouts FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; $(TIMER_TOOL) -version; echo 'commit $(HANDOFF_COMMIT)'; echo 'layouts $(HANDOFF_LAYOUTS)'; \
	    sha256sum $(handoff_inputs.$*) $(call handoff_settings,$*); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# views of one level
# The netlists and each mode's constraints at each corner are written in sessions of their own. The level has
# one extraction, which the final stage reads at every corner, so each corner's SPEF is a copy of it.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/sums/$(1).sum
	@mkdir -p $$(@D)
	cp $(call handoff_out,$(1))/final.gds $$@

$(call handoff_corners,$(HANDOFF_DIR)/$(1)/$(1),.spef): $(HANDOFF_DIR)/sums/$(1).sum
	@mkdir -p $$(@D)
	cp $(call handoff_out,$(1))/final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_lvs.v &: $(HANDOFF_DIR)/sums/$(1).sum
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	$(call handoff_session,$(1)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_LVS_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_lvs.v \
	    $(LAYOUT) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/$(1)/netlist.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/netlist.log; exit 1; }

$(call handoff_modes,$(HANDOFF_DIR)/$(1)/$(1),.sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/sums/$(1).sum
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	$(call handoff_session,$(1)) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    HANDOFF_WRITTEN=$(HANDOFF_LOGS)/$(1)/written_$$*.sdc HANDOFF_SDC=$$@ \
	    $(LAYOUT) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/$(1)/sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$$*.log; exit 1; }
	@if grep -E "$(LAYOUT_FATAL)" $(HANDOFF_LOGS)/$(1)/sdc_$$*.log; then rm -f $$@; exit 1; fi

# each hand-off constraint file read once in the open timer with the level's hand-off netlist and SPEF
# A failed reading still leaves its log, which the summary below judges.
$(HANDOFF_LOGS)/$(1)/check_%.log: $(HANDOFF_DIR)/$(1)/$(1)_%.sdc $(call handoff_views,$(1)) $(if $(filter koper_fma,$(1)),$(HANDOFF_TILE_VIEWS))
	-$(call handoff_session,$(1)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) \
	    HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) $(TIMER) flow/handoff/check.tcl > $$@ 2>&1
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the tile's abstract and timing views, as the top reads them
$(HANDOFF_DIR)/fma_slot/fma_slot.lef: $(HANDOFF_DIR)/sums/fma_slot.sum
	@mkdir -p $(@D)
	cp $(BUILD)/fma_slot/views/fma_slot.lef $@

$(HANDOFF_DIR)/fma_slot/fma_slot_%.lib: $(HANDOFF_DIR)/sums/fma_slot.sum
	@mkdir -p $(@D)
	cp $(BUILD)/fma_slot/views/fma_slot_$*.lib $@

# one row of the constraint check: a reading passes when the file was read to its end with no error and no
# warning, unmatched names included
handoff_row = commands=$$(sed -n 's/^sdc check: \([0-9]*\) commands.*/\1/p' $(1)); \
    errors=$$(grep -c '^Error' $(1)); unmatched=$$(grep -cE '$(TIMER_UNMATCHED)' $(1)); warnings=$$(grep -c '^Warning' $(1)); \
    result=$$(if [ -n "$$commands" ] && [ "$$errors$$warnings" = 00 ]; then echo pass; else echo FAIL; fi); \
    printf '%-10s %-6s %-8s %9s %7s %10s %9s  %s\n' $(2) "$${commands:-none}" $$errors $$unmatched $$warnings $$result

HANDOFF_CHECK_HEAD := printf '%-10s %-6s %-8s %9s %7s %10s %9s  %s\n' level mode corner commands errors unmatched warnings result

$(HANDOFF_DIR)/sdc_check.txt: $(HANDOFF_CHECKS)
	@{ echo "Each hand-off SDC read once in $(TIMER_TOOL) $$($(TIMER_TOOL) -version), after the kit's cell libraries at its corner,"; \
	  echo "the tile's hand-off Liberty view and the bank's typical view where the level holds them, the level's"; \
	  echo "hand-off netlist and its SPEF at that corner. Logs: $(HANDOFF_LOGS)/LEVEL/check_MODE_CORNER.log"; \
	  echo; $(HANDOFF_CHECK_HEAD); \
	  for log in $^; do \
	    level=$$(basename $$(dirname $$log)); run=$$(basename $$log .log); run=$${run#check_}; \
	    $(call handoff_row,$$log,$$level $${run%_*} $${run#*_}); \
	  done; } > $@.rows
	@{ cat $@.rows; echo; echo "pass: $$(grep -c ' pass$$' $@.rows) of $(words $^)"; } > $@
	@rm $@.rows

# The manifest is written only when every check passed and no input of the views changed while they were made.
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/sdc_check.txt flow/handoff/manifest.tcl
	@rm -f $@
	@grep -q '^pass: \([0-9]*\) of \1$$' $(HANDOFF_DIR)/sdc_check.txt \
	    || { grep FAIL $(HANDOFF_DIR)/sdc_check.txt; echo "hand-off: a constraint check failed, see $(HANDOFF_DIR)/sdc_check.txt"; exit 1; }
	@for level in $(HANDOFF_LEVELS); do grep -E '^[0-9a-f]{64}  ' $(HANDOFF_DIR)/sums/$$level.sum | sha256sum -c --quiet \
	    || { echo "hand-off: the inputs of $$level changed while its views were made, run again"; exit 1; }; done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" tclsh flow/handoff/manifest.tcl

# the same check on a copy of the tile's func constraints at SS with a port that does not exist and a command
# that fails, which it must refuse
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff-check-bad: $(call handoff_views,fma_slot)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/fma_slot
	@ln -s $(abspath $(HANDOFF_DIR)/fma_slot/fma_slot.v) $(abspath $(HANDOFF_DIR)/fma_slot/fma_slot_slow.spef) $(HANDOFF_BAD)/fma_slot/
	@{ cat $(HANDOFF_DIR)/fma_slot/fma_slot_func_slow.sdc; echo 'set_input_delay 100 -clock [get_clocks {clk}] [get_ports {no_such_port}]'; \
	    echo 'set_load 4 -no_such_option [get_ports {cy_out}]'; } > $(HANDOFF_BAD)/fma_slot/fma_slot_func_slow.sdc
	-$(call handoff_session,fma_slot) HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_MODE=func HANDOFF_CORNER=slow \
	    $(TIMER) flow/handoff/check.tcl > $(HANDOFF_BAD)/check.log 2>&1
	@row=$$($(call handoff_row,$(HANDOFF_BAD)/check.log,fma_slot func slow)); $(HANDOFF_CHECK_HEAD); echo "$$row"; \
	set -- $$row; if [ "$$8" != FAIL ] || [ "$$5" = 0 ] || [ "$$6" = 0 ]; then echo "bad constraints: not refused"; exit 1; fi; \
	echo "bad constraints refused as expected"
