# Flow stages under make. A stage keeps its database while the content of its inputs
# (scripts, settings, RTL and the stages before it) is unchanged, whatever the file dates.
BUILD ?= build/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

include flow/settings.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/rde_pkg.sv $(filter-out rtl/rde_pkg.sv,$(sort $(wildcard rtl/rde_*.sv)))
endif
export BUILD RTL_FILES

STAMP = $(PYTHON) flow/stamp.py --build $(BUILD)
OPENROAD_PYTHON = $(OPENROAD) -python -exit
OPENROAD_TCL = $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS)
LIBRARY_VARS = PLATFORM_DIR LIB_DIR LEF_DIR VT_FLAVORS MACRO_NAMES FLOW_THREADS
TIMING_INPUTS = flow/libraries.tcl flow/rde_flow.sdc constraints/rde_func.sdc
TIMING_VARS = $(LIBRARY_VARS) SYNTH_DONT_USE REPAIR_DONT_USE ROUTING_LAYERS CLOCK_WIRE_LAYER

# Any STA warning while the constraints are read (a name that matches nothing, say) or any
# finding of check_setup fails the stage
SDC_WARNINGS = '\[WARNING STA-|^Warning: '
# The detailed router writes its own 'Warning: ' lines, so a stage that routes takes only the first kind
STA_WARNINGS = '\[WARNING STA-'

.PHONY: synth floorplan gplace place place-report place-picture flow-ci FORCE
FORCE:

synth: $(BUILD)/rde.synth.v
floorplan: $(BUILD)/2_5_pdn.odb
gplace: $(BUILD)/3_2_stitch.odb
place: $(BUILD)/3_place.odb
place-report: $(BUILD)/3_place.timing.rpt
place-picture: $(BUILD)/3_place.png

$(BUILD)/rde.synth.v: FORCE
	@$(STAMP) synth --inputs flow/synth.tcl $(RTL_FILES) --vars SYNTH_ RTL_FILES $(LIBRARY_VARS) --outputs $@ \
	  -- $(YOSYS) -c flow/synth.tcl

$(BUILD)/2_1_floorplan.odb: $(BUILD)/rde.synth.v FORCE
	@$(STAMP) floorplan --after synth --inputs flow/floorplan.py --vars FLOORPLAN_ SYNTH_TOP $(LIBRARY_VARS) --outputs $@ \
	  -- $(OPENROAD_PYTHON) flow/floorplan.py $@

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) scan --after floorplan --inputs flow/scan_swap.py flow/tracing.py --vars SCAN_ FLOW_THREADS --outputs $@ \
	  -- $(OPENROAD_PYTHON) flow/scan_swap.py $< $@

$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_scan.odb FORCE
	@$(STAMP) macros --after scan --inputs flow/macros.py --vars MACRO_ FLOW_THREADS --outputs $@ \
	  -- $(OPENROAD_PYTHON) flow/macros.py $< $@

$(BUILD)/2_4_pins.odb: $(BUILD)/2_3_macros.odb FORCE
	@$(STAMP) pins --after macros --inputs flow/pins.py --vars PINS_ FLOW_THREADS --outputs $@ \
	  -- $(OPENROAD_PYTHON) flow/pins.py $< $@

$(BUILD)/2_5_pdn.odb: $(BUILD)/2_4_pins.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) pdn --after pins --inputs flow/pdn.tcl --vars TAP_ PDN_ MACRO_ MACRO_NAMES FLOW_THREADS --outputs $@ \
	  -- $(OPENROAD_TCL) flow/pdn.tcl

$(BUILD)/3_1_gplace.odb: $(BUILD)/2_5_pdn.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) gplace --after pdn --inputs flow/gplace.tcl $(TIMING_INPUTS) --vars PLACE_ $(TIMING_VARS) \
	  --outputs $@ --fail-on $(SDC_WARNINGS) -- $(OPENROAD_TCL) flow/gplace.tcl

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_gplace.odb FORCE
	@$(STAMP) stitch --after gplace --inputs flow/stitch.py flow/tracing.py --vars SCAN_ FLOW_THREADS --outputs $@ \
	  -- $(OPENROAD_PYTHON) flow/stitch.py $< $@

$(BUILD)/3_3_resize.odb: $(BUILD)/3_2_stitch.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) resize --after stitch --inputs flow/resize.tcl $(TIMING_INPUTS) --vars REPAIR_ SLVT_ SYNTH_TIE_ $(TIMING_VARS) \
	  --outputs $@ --fail-on $(SDC_WARNINGS) -- $(OPENROAD_TCL) flow/resize.tcl

$(BUILD)/3_place.odb: $(BUILD)/3_3_resize.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) dplace --after resize --inputs flow/dplace.tcl --vars FLOW_THREADS $(LIBRARY_VARS) \
	  --outputs $@ $(BUILD)/3_place.def -- $(OPENROAD_TCL) flow/dplace.tcl

$(BUILD)/3_place.timing.rpt: $(BUILD)/3_place.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) report --after dplace --inputs flow/report.tcl $(TIMING_INPUTS) constraints/rde_shift.sdc \
	  --vars $(TIMING_VARS) --outputs $@ --fail-on $(SDC_WARNINGS) -- $(OPENROAD_TCL) flow/report.tcl

$(BUILD)/3_place.png: $(BUILD)/3_place.odb FORCE
	@$(STAMP) picture --after dplace --inputs flow/picture.py --vars $(LIBRARY_VARS) --outputs $@ \
	  -- $(PYTHON_EXE) flow/picture.py $(BUILD)/3_place.def $@

# CI: through global placement and scan stitching, then the constraint, macro and supply checks
flow-ci: $(BUILD)/3_2_stitch.odb FORCE
	@STAGE_INPUT=$< $(STAMP) ci-checks --after stitch --inputs flow/ci_checks.tcl $(TIMING_INPUTS) constraints/rde_shift.sdc \
	  --vars $(TIMING_VARS) --fail-on $(SDC_WARNINGS) \
	  -- 'for sdc in flow/rde_flow.sdc constraints/rde_func.sdc constraints/rde_shift.sdc; do CHECK_SDC=$$sdc $(OPENROAD_TCL) flow/ci_checks.tcl || exit 1; done'

# Clock tree, routing, stream and reports
CORNER_INPUTS = flow/corners.tcl flow/figures.tcl flow/rde_flow.sdc constraints/rde_func.sdc
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(SYNTH_TOP)_$(corner).spef)

.PHONY: cts grt drt route gds final-report final-picture final-units
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
drt: $(BUILD)/6_route.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/views/$(SYNTH_TOP).gds
final-report: $(BUILD)/final.timing.rpt
final-picture: $(BUILD)/final.png
final-units: $(BUILD)/final_units.png

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb FORCE
	@STAGE_INPUT=$< STAGE_TREE=$(BUILD)/4_1_cts_tree.odb STAGE_OUTPUT=$@ $(STAMP) cts --after dplace \
	  --inputs flow/cts.tcl flow/cts_mirror.tcl $(CORNER_INPUTS) --vars CTS_ REPAIR_ $(TIMING_VARS) \
	  --outputs $@ --fail-on $(SDC_WARNINGS) -- "$(OPENROAD_TCL) flow/cts.tcl && $(OPENROAD_TCL) flow/cts_mirror.tcl"

$(BUILD)/5_grt.odb: $(BUILD)/4_cts.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) grt --after cts --inputs flow/grt.tcl $(CORNER_INPUTS) --vars GRT_ CTS_HOLD_ CTS_MAX_ REPAIR_ $(TIMING_VARS) \
	  --outputs $@ --fail-on $(SDC_WARNINGS) -- $(OPENROAD_TCL) flow/grt.tcl

$(BUILD)/6_route.odb: $(BUILD)/5_grt.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) drt --after grt --inputs flow/drt.tcl --vars DRT_ ROUTING_LAYERS FLOW_THREADS $(LIBRARY_VARS) \
	  --outputs $@ -- $(OPENROAD_TCL) flow/drt.tcl

# Extraction in a session of its own: it rewrites the wires of the database that it reads
$(BUILD)/6_route.spef: $(BUILD)/6_route.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) extract --after drt --inputs flow/extract.tcl --vars VIEW_RCX_RULES FLOW_THREADS \
	  --outputs $@ -- $(OPENROAD_TCL) flow/extract.tcl

# Repair after routing, first round: the changed nets are routed with every other wire held
$(BUILD)/7_eco.odb: $(BUILD)/6_route.spef FORCE
	@STAGE_INPUT=$(BUILD)/6_route.odb STAGE_SPEF=$< STAGE_OUTPUT=$@ ECO_ROUND=eco ECO_REPAIR_ONLY_MISSES=0 \
	  $(STAMP) eco --after extract \
	  --inputs flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/held_route.py flow/whole_route.py flow/wire_ops.py $(CORNER_INPUTS) \
	  --vars ECO_ DRT_ VIEW_RCX_RULES ROUTING_LAYERS $(LIBRARY_VARS) \
	  CTS_HOLD_CELLS CTS_MAX_DISPLACEMENT REPAIR_MAX_UTILIZATION $(TIMING_VARS) \
	  --outputs $@ $(BUILD)/7_eco.def $(BUILD)/7_eco.v --fail-on $(STA_WARNINGS) -- "$(OPENROAD_TCL) flow/eco.tcl && ECO_CHECK_PREFIX=eco ECO_CHECK_ODB=$@ $(OPENROAD_TCL) flow/eco_check.tcl"

$(BUILD)/7_eco.spef: $(BUILD)/7_eco.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) extract-eco --after eco --inputs flow/extract.tcl \
	  --vars VIEW_RCX_RULES FLOW_THREADS --outputs $@ -- $(OPENROAD_TCL) flow/extract.tcl

# Second round on the first round's own extraction: far clock sinks go to a nearer leaf, the
# repair takes what misses outright, at its own margins, and the changed nets are routed
.PHONY: touchup
touchup: $(BUILD)/7_touchup.odb

$(BUILD)/7_touchup.odb: $(BUILD)/7_eco.spef FORCE
	@STAGE_INPUT=$(BUILD)/7_eco.odb STAGE_SPEF=$< STAGE_OUTPUT=$@ \
	  ECO_SLEW_MARGIN=$(ECO_TOUCHUP_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_TOUCHUP_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_TOUCHUP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_TOUCHUP_HOLD_MARGIN) \
	  ECO_SINK_REACH=$(ECO_TOUCHUP_SINK_REACH) ECO_SINK_NEAR=$(ECO_TOUCHUP_SINK_NEAR) \
	  $(STAMP) touchup --after extract-eco \
	  --inputs flow/touchup.tcl flow/eco_route.tcl flow/eco_check.tcl flow/held_route.py flow/whole_route.py flow/wire_ops.py $(CORNER_INPUTS) \
	  --vars ECO_ DRT_ VIEW_RCX_RULES ROUTING_LAYERS $(LIBRARY_VARS) \
	  CTS_HOLD_CELLS CTS_MAX_DISPLACEMENT REPAIR_MAX_UTILIZATION $(TIMING_VARS) \
	  --outputs $@ $(BUILD)/7_touchup.def $(BUILD)/7_touchup.v --fail-on $(STA_WARNINGS) -- "$(OPENROAD_TCL) flow/touchup.tcl && ECO_CHECK_PREFIX=touchup ECO_CHECK_ODB=$@ $(OPENROAD_TCL) flow/eco_check.tcl"

$(BUILD)/7_touchup.spef: $(BUILD)/7_touchup.odb FORCE
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(STAMP) extract-touchup --after touchup --inputs flow/extract.tcl \
	  --vars VIEW_RCX_RULES FLOW_THREADS --outputs $@ -- $(OPENROAD_TCL) flow/extract.tcl

# Threshold-voltage swaps on the second round's own extraction: no wire moves
$(BUILD)/7_vt.odb: $(BUILD)/7_touchup.spef FORCE
	@STAGE_INPUT=$(BUILD)/7_touchup.odb STAGE_SPEF=$< STAGE_OUTPUT=$@ $(STAMP) vt --after extract-touchup \
	  --inputs flow/vt_swap.tcl $(CORNER_INPUTS) --vars VT_CLOCK_ VT_SETUP_MARGIN $(TIMING_VARS) \
	  --outputs $@ $(BUILD)/7_vt.def $(BUILD)/7_vt.v --fail-on $(STA_WARNINGS) -- $(OPENROAD_TCL) flow/vt_swap.tcl

$(BUILD)/final.odb: $(BUILD)/7_vt.odb FORCE
	@$(STAMP) final --after vt --outputs $@ $(BUILD)/final.def $(BUILD)/final.v \
	  -- "cp $(BUILD)/7_vt.odb $@ && cp $(BUILD)/7_vt.def $(BUILD)/final.def && cp $(BUILD)/7_vt.v $(BUILD)/final.v"

$(BUILD)/final.timing.rpt: $(VIEW_SPEF) FORCE
	@STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=$@ $(STAMP) final-report --after $(addprefix views-,$(VIEW_CORNERS)) \
	  --inputs flow/final_report.tcl $(CORNER_INPUTS) --vars SYNTH_TOP $(TIMING_VARS) --outputs $@ \
	  --fail-on $(SDC_WARNINGS) -- $(OPENROAD_TCL) flow/final_report.tcl

$(BUILD)/final.png: $(BUILD)/final.odb FORCE
	@$(STAMP) final-picture --after final --inputs flow/picture.py --vars $(LIBRARY_VARS) --outputs $@ \
	  -- $(PYTHON_EXE) flow/picture.py $(BUILD)/final.def $@

# Cells coloured by unit, with a table of cells per unit in the log
$(BUILD)/final_units.png: $(BUILD)/final.odb FORCE
	@$(STAMP) final-units --after final --inputs flow/unit_picture.py --vars $(LIBRARY_VARS) --outputs $@ \
	  -- $(PYTHON_EXE) flow/unit_picture.py $(BUILD)/final.def $@

include flow/views.mk
