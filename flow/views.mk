# Hand-off views of a routed database, in the views folder beside it. Every view comes from the folder's
# final.odb alone, so the same rules serve the frozen design and the ECO.
VIEW_MODES = func shift
VIEW_STAMP = $(PYTHON) flow/stamp.py --build

# view_rules TARGET,FOLDER
define view_rules
.PHONY: $(1)
$(1): $(2)/views/$(SYNTH_TOP).gds $(2)/views/$(SYNTH_TOP).lef $(2)/views/$(SYNTH_TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(SYNTH_TOP)_$(corner).lib $(2)/views/$(SYNTH_TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(2)/views/$(SYNTH_TOP)_$(mode).sdc)

# No extraction in this session: it would rewrite the wires before they are written
$(2)/views/$(SYNTH_TOP).lef $(2)/views/$(SYNTH_TOP).v $(2)/view_stream.def &: $(2)/final.odb FORCE
	@mkdir -p $(2)/views
	@STAGE_INPUT=$$< VIEW_DIR=$(2)/views VIEW_TARGET=$(1) VIEW_STREAM_DEF=$(2)/view_stream.def \
	  $(VIEW_STAMP) $(2) views-layout --inputs $$< flow/view_layout.tcl flow/view_files.tcl \
	  --vars VIEW_ SYNTH_TOP FLOW_THREADS $(LIBRARY_VARS) \
	  --outputs $(2)/views/$(SYNTH_TOP).lef $(2)/views/$(SYNTH_TOP).v $(2)/view_stream.def \
	  -- $(OPENROAD_TCL) flow/view_layout.tcl

$(2)/views/$(SYNTH_TOP).gds: $(2)/view_stream.def FORCE
	@$(VIEW_STAMP) $(2) views-gds --after views-layout --inputs flow/gds.py --vars GDS_ SYNTH_TOP $(LIBRARY_VARS) \
	  --outputs $$@ -- $(PYTHON_EXE) flow/gds.py $$< $$@

# One session for each corner: with both loaded, the fast view would take the slow clock-to-output
$(2)/views/$(SYNTH_TOP)_%.lib $(2)/views/$(SYNTH_TOP)_%.spef: $(2)/final.odb FORCE
	@mkdir -p $(2)/views
	@STAGE_INPUT=$$< VIEW_DIR=$(2)/views VIEW_TARGET=$(1) VIEW_CORNER=$$* \
	  $(VIEW_STAMP) $(2) views-$$* --inputs $$< flow/view_timing.tcl flow/view_files.tcl flow/corners.tcl constraints/rde_func.sdc \
	  --vars VIEW_ SYNTH_TOP $(TIMING_VARS) \
	  --outputs $(2)/views/$(SYNTH_TOP)_$$*.lib $(2)/views/$(SYNTH_TOP)_$$*.spef --fail-on $(SDC_WARNINGS) \
	  -- $(OPENROAD_TCL) flow/view_timing.tcl

$(2)/views/$(SYNTH_TOP)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(SYNTH_TOP)_$(corner).spef) FORCE
	@STAGE_INPUT=$(2)/final.odb VIEW_DIR=$(2)/views VIEW_TARGET=$(1) VIEW_MODE=$$* \
	  $(VIEW_STAMP) $(2) views-$$* --after $(addprefix views-,$(VIEW_CORNERS)) \
	  --inputs flow/view_sdc.tcl flow/view_files.tcl flow/corners.tcl constraints/rde_$$*.sdc \
	  --vars VIEW_ SYNTH_TOP $(TIMING_VARS) --outputs $$@ --fail-on $(SDC_WARNINGS) \
	  -- $(OPENROAD_TCL) flow/view_sdc.tcl
endef

.PHONY: views
views: rde-views eco-views
$(eval $(call view_rules,rde-views,$(BUILD)))
