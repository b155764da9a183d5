# ECO variant rde_eco: patched copies of the frozen RTL and testbench, and its stages on the frozen database
#
# Nothing here is exported, and no name here begins with a prefix that a frozen stage takes into its
# stamp (ECO_, SYNTH_, RTL_FILES and the others in flow/flow.mk), so every frozen stage keeps its database.
VARIANT_DIR := build/eco
VARIANT_FLOW := $(VARIANT_DIR)/flow
VARIANT_PATCHES := $(sort $(wildcard eco/*.patch))
VARIANT_RTL := $(addprefix $(VARIANT_DIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
AGU_RTL := rtl/rde_pkg.sv rtl/rde_agu.sv
VARIANT_STAMP = $(PYTHON) flow/stamp.py --build $(VARIANT_FLOW)

# The frozen routed database and the synthesis it came from
VARIANT_START ?= $(BUILD)/final.odb
VARIANT_FROZEN_SYNTH ?= $(BUILD)/rde.synth.v

.PHONY: eco-sources eco-synth eco-agu-size eco-bench eco-design eco-patch eco-flow eco-views

eco-sources: $(VARIANT_DIR)/patched.stamp

$(VARIANT_DIR)/patched.stamp: $(VARIANT_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) eco/eco.mk
	rm -rf $(VARIANT_DIR)/rtl $(VARIANT_DIR)/tb
	mkdir -p $(VARIANT_DIR)
	cp -r rtl tb $(VARIANT_DIR)/
	for patch in $(VARIANT_PATCHES); do patch -d $(VARIANT_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the frozen script and settings
eco-synth: $(VARIANT_DIR)/synth/rde.synth.v

$(VARIANT_DIR)/synth/rde.synth.v: $(VARIANT_DIR)/patched.stamp FORCE
	@mkdir -p $(VARIANT_DIR)/synth
	@BUILD=$(VARIANT_DIR)/synth RTL_FILES="$(VARIANT_RTL)" $(VARIANT_STAMP) variant-synth \
	  --inputs flow/synth.tcl $(VARIANT_RTL) --vars SYNTH_ RTL_FILES $(LIBRARY_VARS) --outputs $@ \
	  -- $(YOSYS) -c flow/synth.tcl

# One AGU alone, frozen and patched, for the size of the change
eco-agu-size: $(VARIANT_DIR)/patched.stamp
	mkdir -p $(VARIANT_DIR)/agu_frozen $(VARIANT_DIR)/agu_eco
	BUILD=$(VARIANT_DIR)/agu_frozen SYNTH_TOP=rde_agu RTL_FILES="$(AGU_RTL)" $(YOSYS) -c flow/synth.tcl > $(VARIANT_DIR)/agu_frozen/synth.log
	BUILD=$(VARIANT_DIR)/agu_eco SYNTH_TOP=rde_agu RTL_FILES="$(addprefix $(VARIANT_DIR)/,$(AGU_RTL))" $(YOSYS) -c flow/synth.tcl > $(VARIANT_DIR)/agu_eco/synth.log
	grep -H "cells$$" $(VARIANT_DIR)/agu_frozen/synth_stat.txt $(VARIANT_DIR)/agu_eco/synth_stat.txt

# Design description and bench configuration of the variant, beside its patched sources
eco-design: $(VARIANT_DIR)/design.json

$(VARIANT_DIR)/design.json: $(VARIANT_DIR)/patched.stamp eco/design.py design.json signoff/rde.toml
	$(PYTHON) eco/design.py $(VARIANT_DIR)

# The bench of the patched testbench on the patched RTL
eco-bench: $(VARIANT_DIR)/design.json
	$(SIGNOFF) validate $(VARIANT_DIR)/bench.toml
	$(SIGNOFF) run $(VARIANT_DIR)/bench.toml --only design,bench -j 3 --out $(VARIANT_DIR)/signoff

# The changed registers and their logic, proved against both syntheses and the start database
eco-patch: $(VARIANT_FLOW)/patch.txt

$(VARIANT_FLOW)/patch.txt: $(VARIANT_START) $(VARIANT_FROZEN_SYNTH) $(VARIANT_DIR)/synth/rde.synth.v FORCE
	@$(VARIANT_STAMP) variant-patch --after variant-synth \
	  --inputs eco/patch.py eco/logic.py signoff/rde.toml $(VARIANT_START) $(VARIANT_FROZEN_SYNTH) \
	  --vars $(LIBRARY_VARS) --outputs $@ $(VARIANT_FLOW)/patch.rpt \
	  -- $(OPENROAD_PYTHON) eco/patch.py $(VARIANT_FROZEN_SYNTH) $(VARIANT_DIR)/synth/rde.synth.v $(VARIANT_START) \
	  signoff/rde.toml $(VARIANT_FLOW)

# Parasitics of the start database, in a session of its own
$(VARIANT_FLOW)/start.spef: $(VARIANT_START) FORCE
	@STAGE_INPUT=$(VARIANT_START) STAGE_OUTPUT=$@ $(VARIANT_STAMP) variant-extract \
	  --inputs flow/extract.tcl $(VARIANT_START) --vars VIEW_RCX_RULES FLOW_THREADS --outputs $@ \
	  -- $(OPENROAD_TCL) flow/extract.tcl

# Patch, placement, repair, incremental route, fill, and the timing of the result. The repair
# takes only what misses outright.
VARIANT_MARGINS = VARIANT_SLEW_MARGIN=0 VARIANT_CAP_MARGIN=0 VARIANT_SETUP_MARGIN=0 VARIANT_HOLD_MARGIN=0
# The frozen repair stage's router took 38 GB at 14 threads, about 6 GB of it before the workers start.
# The router's check in this stage (about 34 GB) does not fit beside a sign-off run: one such pair ran
# the machine out of memory and the kernel ended the stage (run record *Clock arrivals by flavour, and
# the ECO with the vt stage*). make signoff runs them one after the other.
VARIANT_DRT_THREADS = 8
# The router on the whole database, after the held tries, mended the 23 new markers left and
# changed the wires of 213 nets besides the 179 that the stage routed; the nets among them that no
# new marker needs get their start wires back, in a second session (eco/restore.tcl), over at most
# this many rounds of the router's check (run record *Mirroring in a session of its own, and wires
# given back after the ECO's route*)
VARIANT_RESTORE_ROUNDS = 6
# Held tries with the new markers as routing obstructions before the router on the whole database
# (flow/eco_route.tcl): 54, 18 and 23 new markers in the three tries on the database of flow 46cc875
VARIANT_HELD_KEEPOUT_TRIES = 2
# First session: patch, placement, repair and the held route, to the routed database before the
# wire restore
$(VARIANT_FLOW)/7_eco_routed.odb: $(VARIANT_FLOW)/patch.txt $(VARIANT_FLOW)/start.spef FORCE
	@BUILD=$(VARIANT_FLOW) VARIANT_START=$(VARIANT_START) VARIANT_PATCH=$(VARIANT_FLOW)/patch.txt \
	  VARIANT_SPEF=$(VARIANT_FLOW)/start.spef $(VARIANT_MARGINS) DRT_THREADS=$(VARIANT_DRT_THREADS) ECO_ROUTE_ALL=0 \
	  ECO_HELD_KEEPOUT_TRIES=$(VARIANT_HELD_KEEPOUT_TRIES) VARIANT_ROUTED=$@ $(VARIANT_STAMP) variant-route \
	  --after variant-patch variant-extract --inputs eco/eco.tcl flow/eco_route.tcl flow/held_route.py flow/whole_route.py flow/wire_ops.py \
	  $(CORNER_INPUTS) \
	  --vars VARIANT_SLEW_ VARIANT_CAP_ VARIANT_SETUP_ VARIANT_HOLD_ ECO_ DRT_ ROUTING_LAYERS $(LIBRARY_VARS) CTS_HOLD_CELLS CTS_MAX_DISPLACEMENT REPAIR_MAX_UTILIZATION $(TIMING_VARS) \
	  --outputs $@ $(VARIANT_FLOW)/variant.held.nets $(VARIANT_FLOW)/variant.held.input.check.rpt \
	  --fail-on $(STA_WARNINGS) -- "$(OPENROAD_TCL) eco/eco.tcl"

# Second session: the wire restore, the stage's outputs and their timing, and the router's check
# of the result against the start's (flow/eco_check.tcl)
$(VARIANT_FLOW)/7_eco.odb: $(VARIANT_FLOW)/7_eco_routed.odb FORCE
	@BUILD=$(VARIANT_FLOW) VARIANT_START=$(VARIANT_START) VARIANT_ROUTED=$< DRT_THREADS=$(VARIANT_DRT_THREADS) ECO_ROUTE_ALL=0 \
	  VARIANT_RESTORE_ROUNDS=$(VARIANT_RESTORE_ROUNDS) STAGE_OUTPUT=$@ $(VARIANT_STAMP) variant-eco \
	  --after variant-route --inputs eco/restore.tcl flow/eco_route.tcl flow/eco_check.tcl flow/whole_route.py flow/wire_ops.py \
	  flow/wire_restore.tcl flow/wire_restore.py $(CORNER_INPUTS) \
	  --vars VARIANT_RESTORE_ ECO_ DRT_ VIEW_RCX_RULES ROUTING_LAYERS $(TIMING_VARS) \
	  --outputs $@ $(VARIANT_FLOW)/7_eco.def $(VARIANT_FLOW)/7_eco.v $(VARIANT_FLOW)/7_eco.spef $(VARIANT_FLOW)/7_eco.timing.rpt \
	  --fail-on $(STA_WARNINGS) -- "$(OPENROAD_TCL) eco/restore.tcl && ECO_CHECK_PREFIX=variant ECO_CHECK_ODB=$@ $(OPENROAD_TCL) flow/eco_check.tcl"

# Threshold-voltage swaps on the stage's own extraction, with the frozen design's script and
# settings: the repair above judges the new nets by estimate, and on the first routed try they left
# setup at -23.3 ps over 67 endpoints of the AGUs (run record *Clock arrivals by flavour, and the
# ECO with the vt stage*). No wire moves, so the size of the change stays the stage's.
$(VARIANT_FLOW)/final.odb: $(VARIANT_FLOW)/7_eco.odb FORCE
	@BUILD=$(VARIANT_FLOW) STAGE_INPUT=$< STAGE_SPEF=$(VARIANT_FLOW)/7_eco.spef STAGE_OUTPUT=$@ $(VARIANT_STAMP) variant-vt \
	  --after variant-eco --inputs flow/vt_swap.tcl $(CORNER_INPUTS) --vars VT_CLOCK_ VT_SETUP_MARGIN $(TIMING_VARS) \
	  --outputs $@ $(VARIANT_FLOW)/final.def $(VARIANT_FLOW)/final.v --fail-on $(STA_WARNINGS) -- $(OPENROAD_TCL) flow/vt_swap.tcl

eco-flow: $(VARIANT_FLOW)/final.odb $(VARIANT_DIR)/design.json

# Hand-off views of the ECO's routed database, GDS among them, with the rules of the frozen design's views
$(eval $(call view_rules,eco-views,$(VARIANT_FLOW)))
