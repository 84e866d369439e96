# Rysy-PCE release 1.4: release 1.3's engine with slice fencing and the reset
# mends at the top. Release 1.4's patch goes on release 1.1's patched
# sources; the top is synthesized with the grade's settings and laid out
# again with release 1.3's top flow (spare cells, the trimmed tree, the
# far-bus lanes) beside release 1.3's slice, byte for byte.

R14_DIR := $(BUILD)/r14
R14_SRC := $(R14_DIR)/src
R14_PATCH := eco/release_1_4.patch
R14_TOP := $(R14_DIR)/top
R14_SLICE := $(R13_SLICE)
R14_SLICE_VIEWS := $(R14_SLICE)/views
R14_RTL_FILES = $(R14_SRC)/rtl/pce_pkg.sv $(filter-out $(R14_SRC)/rtl/pce_pkg.sv,$(sort $(wildcard $(R14_SRC)/rtl/*.sv)))

.PHONY: r14-src r14-synth r14-top-place r14-top-final r14-top-power-sources

r14-src: $(R14_SRC)/applied

$(R14_DIR)/src.sum: $(ECO_SRC)/applied $(R14_PATCH) $(ECO_SOURCES) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(R14_PATCH))

$(R14_SRC)/applied: $(R14_DIR)/src.sum
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(R14_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(R14_SRC) < $(R14_PATCH)
	touch $@

# the patched top synthesized with the grade's settings, as release 1.3's is
r14-synth: $(R14_DIR)/synth.v

$(R14_DIR)/synth.sum: $(R14_SRC)/applied tools/synth.tcl $(GRADE_TOP_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(R14_RTL_FILES),$(call GRADE_SYNTH,,constraints/pce_top_1100.flow.sdc) $(notdir $(R14_RTL_FILES)))

$(R14_DIR)/synth.v: $(R14_DIR)/synth.sum
	@printf '%s\n' $(R14_RTL_FILES) > $(R14_DIR)/rtl.f
	$(call run_stage,$(R14_DIR)/synth.log,$(call GRADE_SYNTH,,constraints/pce_top_1100.flow.sdc) \
	  pce_top $(R14_DIR) $(R14_DIR)/rtl.f "" pce_slice)

$(R14_TOP)/synth.v: $(R14_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@

# release 1.3's top flow and settings, on release 1.4's netlist and release
# 1.3's slice views; the top's tree is trimmed to that slice's mean arrival.
# The chains' lockup latches are held in the top region with the registers:
# left where the placer pulls them, beside u_slice2's scan pins, four of them
# drew the top's tree 300 um east and made it 98 ps later than the slices'
# registers, more than the trim can take back.
R14_TOP_SDC := $(R13_TOP_SDC)
R14_TOP_VIEW_FILES = $(R14_SLICE_VIEWS)/pce_slice.lef \
  $(foreach corner,slow typical fast,$(R14_SLICE_VIEWS)/pce_slice_$(corner).lib) \
  $(R14_SLICE_VIEWS)/clock_mean.txt

R14_TOP_ENV = PCE_LEVEL=top PCE_BUILD=$(R14_TOP) PCE_NETLIST=$(R14_TOP)/synth.v \
  PCE_SDC=constraints/pce_top_1100.flow.sdc PCE_SIGN_SDC=constraints/pce_top_1100.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M7 PCE_PLACE_DENSITY=$(TOP_DENSITY) \
  PCE_CHAIN_BLOCKS="u_slice0 u_slice1 self u_slice2 u_slice3" \
  PCE_SLICE_VIEWS=$(R14_SLICE_VIEWS) PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_PIN_PLACEMENT=flow/pce_top_pins.tcl \
  PCE_SETUP_MARGIN=$(GRADE_TOP_SETUP_MARGIN) PCE_TOP_TREE_TRIM=$(R14_SLICE_VIEWS)/clock_mean.txt \
  PCE_SPARE_PITCH="$(R13_TOP_SPARES)" PCE_SCAN_FROM=spares PCE_REGION_REGISTERS=1 PCE_REGION_LOCKUPS=1 PCE_PORT_REGISTER_BUFFERS=1 PCE_FAR_TRACKS=1 \
  PCE_TRIM_SWAPS=$(R14_TOP)/trim_swaps.tcl PCE_RING_HOLD_UNCERTAINTY=$(R13_TOP_RING_HOLD_UNCERTAINTY)

$(eval $(call spare_stage,$(R14_TOP),R14_TOP_ENV,$(R14_TOP_VIEW_FILES)))
$(eval $(call layout_stages,$(R14_TOP),R14_TOP_ENV,top_floorplan.tcl,top_pdn.tcl,$(R14_TOP_SDC),$(R14_TOP_VIEW_FILES) flow/top_ports.tcl flow/tracks.tcl flow/pce_top_pins.tcl,0.25,spares))
$(eval $(call final_stages,$(R14_TOP),R14_TOP_ENV,$(R14_TOP_SDC),$(R14_TOP_VIEW_FILES) flow/tracks.tcl flow/far_tracks.tcl,$(wildcard flow/htree.tcl),$(R14_SLICE)/final.gds,$(R14_SLICE_VIEWS)/pce_slice.lef,0.25,pce_top))

# the routed top's tree measured on extracted wires and its branch's
# flavours chosen, which the finish stage applies
$(R14_TOP)/trim.sum: $(R14_TOP)/route.odb flow/trim.tcl $(FLOW_COMMON) $(R14_TOP_SDC) $(R14_TOP_VIEW_FILES) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(R14_TOP_ENV))
$(R14_TOP)/trim_swaps.tcl: $(R14_TOP)/trim.sum
	$(call run_stage,$(R14_TOP)/trim.log,$(R14_TOP_ENV) $(PNR) flow/trim.tcl)
$(R14_TOP)/final.sum: $(R14_TOP)/trim_swaps.tcl

r14-top-place: $(R14_TOP)/reports/place_figures.txt $(R14_TOP)/place.png
	@cat $(R14_TOP)/reports/place_figures.txt

r14-top-final: $(R14_TOP)/reports/final_figures.txt $(R14_TOP)/final.gds $(R14_TOP)/final.png
	@cat $(R14_TOP)/reports/final_figures.txt

# the top's feed points at the bump sites of its own straps
r14-top-power-sources: $(R14_TOP)/final.def
	python3 scripts/top_power_sources.py $(R14_TOP)/final.def -o signoff/pce_top_r14.power.toml
