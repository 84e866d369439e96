# Rysy-PCE release 1.2, the 1.1 GHz grade: release 1.1's function (the
# patched sources under build/eco/src) synthesized and laid out anew at a
# 909 ps main period, on release 1.0's outlines and floorplan. The stages are
# those of flow.mk, in build/grade, with the grade's constraints.

GRADE_DIR := $(BUILD)/grade
GRADE_SLICE := $(GRADE_DIR)/slice
GRADE_TOP := $(GRADE_DIR)/top

GRADE_SLICE_SDC := $(SLICE_SDC) constraints/pce_slice.flow.sdc constraints/pce_slice.func.sdc \
  constraints/pce_slice_1100.flow.sdc constraints/pce_slice_1100.func.sdc
GRADE_TOP_SDC := $(TOP_SDC) constraints/pce_top.flow.sdc constraints/pce_top.func.sdc \
  constraints/pce_top_1100.flow.sdc constraints/pce_top_1100.func.sdc

# release 1.0's slice core, in um (its floorplan log: 136.89 x 114.21); the
# top's outline follows from the slice's
GRADE_CORE_SIZE := 136.89 114.21

# threshold-voltage flavours that synthesis may map to
GRADE_SYNTH_VT ?= L R
GRADE_SYNTH = PCE_SYNTH_VT="$(GRADE_SYNTH_VT)" PCE_SYNTH_SDC=$(2) $(SYNTH)

.PHONY: grade-synth grade-slice-place grade-top-place grade-slice-final grade-top-final grade-slice-views

grade-synth: $(GRADE_SLICE)/synth.v $(GRADE_TOP)/synth.v

$(GRADE_SLICE)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(GRADE_SLICE_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(ECO_RTL_FILES),$(call GRADE_SYNTH,,constraints/pce_slice_1100.flow.sdc) $(notdir $(ECO_RTL_FILES)))

$(GRADE_SLICE)/synth.v: $(GRADE_SLICE)/synth.sum
	@printf '%s\n' $(ECO_RTL_FILES) > $(GRADE_SLICE)/rtl.f
	$(call run_stage,$(GRADE_SLICE)/synth.log,$(call GRADE_SYNTH,,constraints/pce_slice_1100.flow.sdc) \
	  pce_slice $(GRADE_SLICE) $(GRADE_SLICE)/rtl.f "rst_n ring_rst_n")

$(GRADE_TOP)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(GRADE_TOP_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(ECO_RTL_FILES),$(call GRADE_SYNTH,,constraints/pce_top_1100.flow.sdc) $(notdir $(ECO_RTL_FILES)))

$(GRADE_TOP)/synth.v: $(GRADE_TOP)/synth.sum
	@printf '%s\n' $(ECO_RTL_FILES) > $(GRADE_TOP)/rtl.f
	$(call run_stage,$(GRADE_TOP)/synth.log,$(call GRADE_SYNTH,,constraints/pce_top_1100.flow.sdc) \
	  pce_top $(GRADE_TOP) $(GRADE_TOP)/rtl.f "" pce_slice)

# The top takes the grade's slice views; GRADE_TOP_SLICE_VIEWS may name
# another slice's, for a trial placement of the top before the slice is routed.
GRADE_TOP_SLICE_VIEWS ?= $(GRADE_SLICE)/views
GRADE_SLICE_VIEWS := $(GRADE_SLICE)/views/pce_slice.lef \
  $(foreach corner,slow typical fast,$(GRADE_SLICE)/views/pce_slice_$(corner).lib)
GRADE_TOP_VIEW_FILES = $(GRADE_TOP_SLICE_VIEWS)/pce_slice.lef \
  $(foreach corner,slow typical fast,$(GRADE_TOP_SLICE_VIEWS)/pce_slice_$(corner).lib)

GRADE_SLICE_ENV = PCE_LEVEL=slice PCE_BUILD=$(GRADE_SLICE) PCE_NETLIST=$(GRADE_SLICE)/synth.v \
  PCE_SDC=constraints/pce_slice_1100.flow.sdc PCE_SIGN_SDC=constraints/pce_slice_1100.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M5 PCE_PLACE_DENSITY=$(SLICE_DENSITY) PCE_CHAIN_BLOCKS=self \
  PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_CORE_SIZE="$(GRADE_CORE_SIZE)"
# The engine's host inputs have 479 ps inside at 909 ps and carry hold
# buffers for the inputs' hold margin; without setup slack in hand, hold
# repair took the top's setup to +4.8 ps at sign-off.
GRADE_TOP_SETUP_MARGIN ?= 25

# The H-tree pads the top's own tree to the slices' by an estimate of that
# tree. Release 1.0's was about 390 ps; the grade's came out at 237 ps at SS
# (mean register arrival 382 ps less 145 ps at the top's tap), which left the
# top's registers 120 ps ahead of the slices' and flat skew at 154 ps.
GRADE_TOP_TREE_PS ?= 270

# The estimate holds only while the top's tree stays in the top region, so
# its registers and the chains' lockup latches are held there. Left where
# the placer pulls them, 22 of slot 2's fill beats stood beside u_slice3 and
# three latches beside the far slices' scan pins, and the top's registers
# came out 60 to 90 ps later than the slices'. As in release 1.3, the far
# slices' input port registers are held beside their edge drivers with the
# buffers that repair put behind them taken off, and the far slices' rst_n
# crosses the inner slices on a driver and receiver of its own
# (flow/top_ports.tcl).
GRADE_TOP_ENV = PCE_LEVEL=top PCE_BUILD=$(GRADE_TOP) PCE_NETLIST=$(GRADE_TOP)/synth.v \
  PCE_SDC=constraints/pce_top_1100.flow.sdc PCE_SIGN_SDC=constraints/pce_top_1100.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M7 PCE_PLACE_DENSITY=$(TOP_DENSITY) \
  PCE_CHAIN_BLOCKS="u_slice0 u_slice1 self u_slice2 u_slice3" \
  PCE_SLICE_VIEWS=$(GRADE_TOP_SLICE_VIEWS) PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_PIN_PLACEMENT=flow/pce_top_pins.tcl \
  PCE_SETUP_MARGIN=$(GRADE_TOP_SETUP_MARGIN) PCE_TOP_TREE_PS=$(GRADE_TOP_TREE_PS) \
  PCE_REGION_REGISTERS=1 PCE_REGION_LOCKUPS=1 PCE_PORT_REGISTER_BUFFERS=1 PCE_FAR_RESETS=1

$(eval $(call layout_stages,$(GRADE_SLICE),GRADE_SLICE_ENV,floorplan.tcl,pdn.tcl,$(GRADE_SLICE_SDC),,0.1))
$(eval $(call layout_stages,$(GRADE_TOP),GRADE_TOP_ENV,top_floorplan.tcl,top_pdn.tcl,$(GRADE_TOP_SDC),$(GRADE_TOP_VIEW_FILES) flow/top_ports.tcl flow/tracks.tcl flow/pce_top_pins.tcl,0.25))
$(eval $(call final_stages,$(GRADE_SLICE),GRADE_SLICE_ENV,$(GRADE_SLICE_SDC),,,,,0.1,pce_slice))
$(eval $(call final_stages,$(GRADE_TOP),GRADE_TOP_ENV,$(GRADE_TOP_SDC),$(GRADE_SLICE_VIEWS) flow/tracks.tcl,$(wildcard flow/htree.tcl),$(GRADE_SLICE)/final.gds,$(GRADE_SLICE)/views/pce_slice.lef,0.25,pce_top))

grade-slice-place: $(GRADE_SLICE)/reports/place_figures.txt $(GRADE_SLICE)/place.png
	@cat $(GRADE_SLICE)/reports/place_figures.txt

grade-top-place: $(GRADE_TOP)/reports/place_figures.txt $(GRADE_TOP)/place.png
	@cat $(GRADE_TOP)/reports/place_figures.txt

grade-slice-final: $(GRADE_SLICE)/reports/final_figures.txt $(GRADE_SLICE)/final.gds $(GRADE_SLICE)/final.png
	@cat $(GRADE_SLICE)/reports/final_figures.txt

grade-top-final: $(GRADE_TOP)/reports/final_figures.txt $(GRADE_TOP)/final.gds $(GRADE_TOP)/final.png
	@cat $(GRADE_TOP)/reports/final_figures.txt

# the grade's slice views for its top, each corner in a session of its own
$(GRADE_SLICE)/views.sum: $(GRADE_SLICE)/final.odb flow/views.tcl $(FLOW_COMMON) $(GRADE_SLICE_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(GRADE_SLICE_VIEWS) &: $(GRADE_SLICE)/views.sum
	$(call run_stage,$(GRADE_SLICE)/views_slow.log,$(GRADE_SLICE_ENV) PCE_CORNER=slow $(PNR) flow/views.tcl)
	$(call run_stage,$(GRADE_SLICE)/views_typical.log,$(GRADE_SLICE_ENV) PCE_CORNER=typical $(PNR) flow/views.tcl)
	$(call run_stage,$(GRADE_SLICE)/views_fast.log,$(GRADE_SLICE_ENV) PCE_CORNER=fast $(PNR) flow/views.tcl)

grade-slice-views: $(GRADE_SLICE_VIEWS)

# The engine's pins as release 1.0 placed them, which the grade's top takes
# exactly; generated from release 1.0's routed top and committed.
.PHONY: top-pin-placement

top-pin-placement: $(TOP_DIR)/final.def
	python3 scripts/def_pin_tcl.py $(TOP_DIR)/final.def -o flow/pce_top_pins.tcl

# the grade's supply feed points, from its own top layout
.PHONY: grade-slice-power-sources grade-top-power-sources

grade-slice-power-sources: $(GRADE_TOP)/final.def $(GRADE_SLICE)/views/pce_slice.lef
	python3 scripts/slice_power_sources.py $(GRADE_TOP)/final.def $(GRADE_SLICE)/views/pce_slice.lef \
	  -o signoff/pce_slice_1100.power.toml

grade-top-power-sources: $(GRADE_TOP)/final.def
	python3 scripts/top_power_sources.py $(GRADE_TOP)/final.def -o signoff/pce_top_1100.power.toml

# the worst setup paths of a placed or routed level, grouped by unit, for the
# grade's run record: make grade-paths PATHS_LEVEL=slice PATHS_STAGE=place
PATHS_LEVEL ?= slice
PATHS_STAGE ?= place
PATHS_COUNT ?= 400
PATHS_DIR = $(if $(filter slice,$(PATHS_LEVEL)),$(GRADE_SLICE),$(GRADE_TOP))

.PHONY: grade-paths

grade-paths: $(PATHS_DIR)/$(PATHS_STAGE).odb
	$(call run_stage,$(PATHS_DIR)/paths_$(PATHS_STAGE).log,$(if $(filter slice,$(PATHS_LEVEL)),$(GRADE_SLICE_ENV),$(GRADE_TOP_ENV)) \
	  PATHS_DB=$< PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(PATHS_DIR)/reports/$(PATHS_STAGE)_paths.tsv \
	  $(if $(filter place,$(PATHS_STAGE)),,PATHS_TREE_BUILT=1) $(PNR) flow/path_classes.tcl)
	python3 scripts/path_classes.py $(PATHS_DIR)/reports/$(PATHS_STAGE)_paths.tsv
