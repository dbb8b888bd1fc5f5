# sources of a functional change: copies of the RTL, testbench and model with the change's patches applied
# The testbench and model stay as they are in the repository. A change's design file names the copies.
# Each change is made on the layout of the one before it, so its copies carry the patches of every earlier change
# first.
eco_patches = $(foreach eco,$(call eco_chain,$(1)),$(sort $(wildcard eco/$(eco)/*.patch)))

define eco_sources
$(BUILD)/$(1)/sums/sources.sum: $(call eco_patches,$(1)) $(wildcard rtl/*.sv tb/*.sv model/*.sv) FORCE
	$$(call content_sum,patch -p1)

$(BUILD)/$(1)/src/applied: $(BUILD)/$(1)/sums/sources.sum
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl tb model $$(@D)/
	for patch in $(call eco_patches,$(1)); do patch -s -p1 -d $$(@D) < $$$$patch || exit 1; done
	@touch $$@

$(BUILD)/$(1)/src/rtl/%.sv $(BUILD)/$(1)/src/tb/%.sv $(BUILD)/$(1)/src/model/%.sv: $(BUILD)/$(1)/src/applied ;

.PHONY: $(1)-sources
$(1)-sources: $(BUILD)/$(1)/src/applied
endef

$(foreach eco,$(ECO_NAMES),$(eval $(call eco_sources,$(eco))))

# ECO 1: a time-out and an ERROR write never meet at one edge, proved on the patched debug slave, and the proof's
# harness reaches the time-out, which its bad case must show
ECO1_PROOF_DIR := $(BUILD)/eco1/proof
.PHONY: eco1-proof eco1-proof-bad
eco1-proof: $(BUILD)/eco1/src/applied
	@mkdir -p $(ECO1_PROOF_DIR)
	sby -f -d $(ECO1_PROOF_DIR)/same_edge tests/formal/eco1_same_edge.sby > $(ECO1_PROOF_DIR)/same_edge.log 2>&1; \
	status=$$?; grep "DONE" $(ECO1_PROOF_DIR)/same_edge.log; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(ECO1_PROOF_DIR)/same_edge.log; then echo "same-edge proof: not proved"; exit 1; fi

eco1-proof-bad: $(BUILD)/eco1/src/applied
	@mkdir -p $(ECO1_PROOF_DIR)
	sby -f -d $(ECO1_PROOF_DIR)/same_edge_bad tests/formal/eco1_same_edge_bad.sby > $(ECO1_PROOF_DIR)/same_edge_bad.log 2>&1; \
	grep "DONE\|failed assertion" $(ECO1_PROOF_DIR)/same_edge_bad.log; \
	if ! grep -q "failed assertion eco1_same_edge.timeout_never" $(ECO1_PROOF_DIR)/same_edge_bad.log; then \
	    echo "time-out not reached: the proof's harness is vacuous"; exit 1; fi; echo "time-out reached as expected"
