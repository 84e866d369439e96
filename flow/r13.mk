# Rysy-PCE release 1.3: the 1.1 GHz grade laid out again with spare cells at
# both levels, the top's own tree trimmed to the slices' by measurement, on
# release 1.0's outlines, floorplan, H-tree and engine pins. The netlists are
# the grade's: release 1.1's patched sources synthesized at 909 ps.

R13_DIR := $(BUILD)/r13
R13_SLICE := $(R13_DIR)/slice
R13_TOP := $(R13_DIR)/top

R13_SLICE_SDC := $(GRADE_SLICE_SDC)
R13_TOP_SDC := $(GRADE_TOP_SDC)

# spare-cell grids, in um: pitch across and up; the top's covers the top
# region, channels included, the slice's its core
R13_SLICE_SPARES ?= 20 20
R13_TOP_SPARES ?= 24 24

.PHONY: r13-slice-place r13-top-place r13-slice-final r13-top-final r13-slice-views

$(R13_SLICE)/synth.v: $(GRADE_SLICE)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(R13_TOP)/synth.v: $(GRADE_TOP)/synth.v
	@mkdir -p $(@D)
	cp $< $@

R13_TOP_SLICE_VIEWS ?= $(R13_SLICE)/views
R13_SLICE_VIEWS := $(R13_SLICE)/views/pce_slice.lef \
  $(foreach corner,slow typical fast,$(R13_SLICE)/views/pce_slice_$(corner).lib)
R13_TOP_VIEW_FILES = $(R13_TOP_SLICE_VIEWS)/pce_slice.lef \
  $(foreach corner,slow typical fast,$(R13_TOP_SLICE_VIEWS)/pce_slice_$(corner).lib) \
  $(R13_TOP_SLICE_VIEWS)/clock_mean.txt

R13_SLICE_ENV = PCE_LEVEL=slice PCE_BUILD=$(R13_SLICE) PCE_NETLIST=$(R13_SLICE)/synth.v \
  PCE_SDC=constraints/pce_slice_1100.flow.sdc PCE_SIGN_SDC=constraints/pce_slice_1100.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M5 PCE_PLACE_DENSITY=$(SLICE_DENSITY) PCE_CHAIN_BLOCKS=self \
  PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_CORE_SIZE="$(GRADE_CORE_SIZE)" \
  PCE_SPARE_PITCH="$(R13_SLICE_SPARES)" PCE_SCAN_FROM=spares

# The ring node's hold paths at the top read up to 20 ps worse on extracted
# wires than on global routes (u_ring_node.status to ring_out_data: +18.0 ps
# after the route stage's repair, -2.2 ps at SS extracted), so the route
# stage repairs ring_clk's hold with the constraints' 8 ps of uncertainty
# raised by 20 ps, on that clock alone.
R13_TOP_RING_HOLD_UNCERTAINTY ?= 28

# The top's own tree is measured after it is built and the H-tree's fifth
# branch trimmed to the slices' mean register arrival (flow/htree.tcl), so
# the top carries no estimate of its tree. Its registers are held in the top
# region after timing-driven placement, and the far slices' buses and rst_n
# go on drawn M6 lanes over the inner slices (flow/far_tracks.tcl).
R13_TOP_ENV = PCE_LEVEL=top PCE_BUILD=$(R13_TOP) PCE_NETLIST=$(R13_TOP)/synth.v \
  PCE_SDC=constraints/pce_top_1100.flow.sdc PCE_SIGN_SDC=constraints/pce_top_1100.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M7 PCE_PLACE_DENSITY=$(TOP_DENSITY) \
  PCE_CHAIN_BLOCKS="u_slice0 u_slice1 self u_slice2 u_slice3" \
  PCE_SLICE_VIEWS=$(R13_TOP_SLICE_VIEWS) PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_PIN_PLACEMENT=flow/pce_top_pins.tcl \
  PCE_SETUP_MARGIN=$(GRADE_TOP_SETUP_MARGIN) PCE_TOP_TREE_TRIM=$(R13_TOP_SLICE_VIEWS)/clock_mean.txt \
  PCE_SPARE_PITCH="$(R13_TOP_SPARES)" PCE_SCAN_FROM=spares PCE_REGION_REGISTERS=1 PCE_PORT_REGISTER_BUFFERS=1 PCE_FAR_TRACKS=1 \
  PCE_TRIM_SWAPS=$(R13_TOP)/trim_swaps.tcl PCE_RING_HOLD_UNCERTAINTY=$(R13_TOP_RING_HOLD_UNCERTAINTY) PCE_FAR_RESETS=1

# spare cells, between the power grid and the scan stage
define spare_stage
$(1)/spares.sum: $(1)/pdn.odb flow/spares.tcl $(FLOW_COMMON) $(3) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR) $$($(2)))
$(1)/spares.odb: $(1)/spares.sum
	$$(call run_stage,$(1)/spares.log,$$($(2)) $$(PNR) flow/spares.tcl)
endef

$(eval $(call spare_stage,$(R13_SLICE),R13_SLICE_ENV,))
$(eval $(call spare_stage,$(R13_TOP),R13_TOP_ENV,$(R13_TOP_VIEW_FILES)))
$(eval $(call layout_stages,$(R13_SLICE),R13_SLICE_ENV,floorplan.tcl,pdn.tcl,$(R13_SLICE_SDC),,0.1,spares))
$(eval $(call layout_stages,$(R13_TOP),R13_TOP_ENV,top_floorplan.tcl,top_pdn.tcl,$(R13_TOP_SDC),$(R13_TOP_VIEW_FILES) flow/top_ports.tcl flow/tracks.tcl flow/pce_top_pins.tcl,0.25,spares))
$(eval $(call final_stages,$(R13_SLICE),R13_SLICE_ENV,$(R13_SLICE_SDC),,,,,0.1,pce_slice))
$(eval $(call final_stages,$(R13_TOP),R13_TOP_ENV,$(R13_TOP_SDC),$(R13_SLICE_VIEWS) $(R13_SLICE)/views/clock_mean.txt flow/tracks.tcl flow/far_tracks.tcl,$(wildcard flow/htree.tcl),$(R13_SLICE)/final.gds,$(R13_SLICE)/views/pce_slice.lef,0.25,pce_top))

# the routed top's tree measured on extracted wires and its branch's
# flavours chosen, which the finish stage applies
$(R13_TOP)/trim.sum: $(R13_TOP)/route.odb flow/trim.tcl $(FLOW_COMMON) $(R13_TOP_SDC) $(R13_TOP_VIEW_FILES) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(R13_TOP_ENV))
$(R13_TOP)/trim_swaps.tcl: $(R13_TOP)/trim.sum
	$(call run_stage,$(R13_TOP)/trim.log,$(R13_TOP_ENV) $(PNR) flow/trim.tcl)
$(R13_TOP)/final.sum: $(R13_TOP)/trim_swaps.tcl

r13-slice-place: $(R13_SLICE)/reports/place_figures.txt $(R13_SLICE)/place.png
	@cat $(R13_SLICE)/reports/place_figures.txt

r13-top-place: $(R13_TOP)/reports/place_figures.txt $(R13_TOP)/place.png
	@cat $(R13_TOP)/reports/place_figures.txt

r13-slice-final: $(R13_SLICE)/reports/final_figures.txt $(R13_SLICE)/final.gds $(R13_SLICE)/final.png
	@cat $(R13_SLICE)/reports/final_figures.txt

r13-top-final: $(R13_TOP)/reports/final_figures.txt $(R13_TOP)/final.gds $(R13_TOP)/final.png
	@cat $(R13_TOP)/reports/final_figures.txt

# the slice's views for its top, each corner in a session of its own, and
# the slice's mean register arrival from its clk pin at the slow corner,
# which the top's tree is trimmed to
$(R13_SLICE)/views.sum: $(R13_SLICE)/final.odb flow/views.tcl flow/clock_mean.tcl $(FLOW_COMMON) $(R13_SLICE_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(R13_SLICE_VIEWS) $(R13_SLICE)/views/clock_mean.txt &: $(R13_SLICE)/views.sum
	$(call run_stage,$(R13_SLICE)/views_slow.log,$(R13_SLICE_ENV) PCE_CORNER=slow $(PNR) flow/views.tcl)
	$(call run_stage,$(R13_SLICE)/views_typical.log,$(R13_SLICE_ENV) PCE_CORNER=typical $(PNR) flow/views.tcl)
	$(call run_stage,$(R13_SLICE)/views_fast.log,$(R13_SLICE_ENV) PCE_CORNER=fast $(PNR) flow/views.tcl)
	$(call run_stage,$(R13_SLICE)/clock_mean.log,$(R13_SLICE_ENV) PCE_CLOCK_MEAN=$(R13_SLICE)/views/clock_mean.txt \
	  $(PNR) flow/clock_mean.tcl)

r13-slice-views: $(R13_SLICE_VIEWS)

# release 1.3's supply feed points, from its own top layout
.PHONY: r13-slice-power-sources r13-top-power-sources

r13-slice-power-sources: $(R13_TOP)/final.def $(R13_SLICE)/views/pce_slice.lef
	python3 scripts/slice_power_sources.py $(R13_TOP)/final.def $(R13_SLICE)/views/pce_slice.lef \
	  -o signoff/pce_slice_r13.power.toml

r13-top-power-sources: $(R13_TOP)/final.def
	python3 scripts/top_power_sources.py $(R13_TOP)/final.def -o signoff/pce_top_r13.power.toml
