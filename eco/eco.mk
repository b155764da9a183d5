# ECO variant rde_eco: patched copies of the frozen RTL and testbench
#
# Nothing here is exported, and no name here begins with a prefix that a frozen stage takes into its
# stamp (ECO_, SYNTH_, RTL_FILES and the others in flow/flow.mk), so every frozen stage keeps its database.
VARIANT_DIR := build/eco
VARIANT_PATCHES := $(sort $(wildcard eco/*.patch))
VARIANT_RTL := $(addprefix $(VARIANT_DIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
AGU_RTL := rtl/rde_pkg.sv rtl/rde_agu.sv

.PHONY: eco-sources eco-synth eco-agu-size eco-bench eco-views

eco-sources: $(VARIANT_DIR)/patched.stamp

$(VARIANT_DIR)/patched.stamp: $(VARIANT_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) eco/eco.mk
	rm -rf $(VARIANT_DIR)/rtl $(VARIANT_DIR)/tb
	mkdir -p $(VARIANT_DIR)
	cp -r rtl tb $(VARIANT_DIR)/
	for patch in $(VARIANT_PATCHES); do patch -d $(VARIANT_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the frozen script and settings
eco-synth: $(VARIANT_DIR)/synth/rde.synth.v

$(VARIANT_DIR)/synth/rde.synth.v: $(VARIANT_DIR)/patched.stamp flow/synth.tcl flow/settings.mk
	mkdir -p $(VARIANT_DIR)/synth
	BUILD=$(VARIANT_DIR)/synth RTL_FILES="$(VARIANT_RTL)" $(YOSYS) -c flow/synth.tcl > $(VARIANT_DIR)/synth/synth.log

# One AGU alone, frozen and patched, for the size of the change
eco-agu-size: $(VARIANT_DIR)/patched.stamp
	mkdir -p $(VARIANT_DIR)/agu_frozen $(VARIANT_DIR)/agu_eco
	BUILD=$(VARIANT_DIR)/agu_frozen SYNTH_TOP=rde_agu RTL_FILES="$(AGU_RTL)" $(YOSYS) -c flow/synth.tcl > $(VARIANT_DIR)/agu_frozen/synth.log
	BUILD=$(VARIANT_DIR)/agu_eco SYNTH_TOP=rde_agu RTL_FILES="$(addprefix $(VARIANT_DIR)/,$(AGU_RTL))" $(YOSYS) -c flow/synth.tcl > $(VARIANT_DIR)/agu_eco/synth.log
	grep -H "cells$$" $(VARIANT_DIR)/agu_frozen/synth_stat.txt $(VARIANT_DIR)/agu_eco/synth_stat.txt

# The bench of the patched testbench on the patched RTL
eco-bench: $(VARIANT_DIR)/patched.stamp
	$(PYTHON) eco/design.py $(VARIANT_DIR)
	$(SIGNOFF) validate $(VARIANT_DIR)/bench.toml
	$(SIGNOFF) run $(VARIANT_DIR)/bench.toml --only design,bench -j 3 --out $(VARIANT_DIR)/signoff

# Hand-off views of the ECO's routed database, with the rules of the frozen design's views
$(eval $(call view_rules,eco-views,$(VARIANT_DIR)/flow))
