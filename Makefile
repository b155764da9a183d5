# Atikokan-RDE build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/rde.toml
BUILD ?= build/flow

.PHONY: all ci test-model four-state bench signoff-ci early check-floorplan model scan-shift clock-skew signoff clean

all: place

# Checks run by CI on every landing
ci:
	bash scripts/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests

signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench

four-state: $(BUILD)/rde.synth.v
	NETLIST=$(BUILD)/rde.synth.v sh scripts/four_state.sh

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD)

scan-shift: route
	NETLIST=$(BUILD)/final.v sh scripts/scan_shift.sh

clock-skew: rde-views
	bash scripts/clock_skew.sh -odb $(BUILD)/final.odb

# Full sign-off from a clean checkout: the flow to GDS and the hand-off views, our own checks and the command
signoff: rde-views final-report final-picture final-units eco-flow eco-views
	BUILD=$(BUILD) bash scripts/signoff.sh

include flow/flow.mk
include murphi/model.mk
include eco/eco.mk

clean:
	rm -rf build/flow build/signoff build/tb
