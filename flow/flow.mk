# Rysy-PCE synthesis and placement of the slice and the top
#
# A stage runs again when the content of its inputs or settings changes, not
# their dates. Each stage keeps a hash of them in a .sum file, which is
# rewritten only when the hash differs; the stage's outputs depend on that
# file alone.

BUILD ?= build
SLICE_DIR := $(BUILD)/flow/slice
TOP_DIR := $(BUILD)/flow/top
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

RTL_FILES ?= rtl/pce_pkg.sv $(filter-out rtl/pce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC := constraints/pce_clocks.sdc constraints/pce_slice.ports.sdc $(SIGNOFF_HELPER)
TOP_SDC := constraints/pce_clocks.sdc constraints/pce_top.ports.sdc $(SIGNOFF_HELPER)
FLOW_COMMON := flow/common.tcl

SLICE_DENSITY ?= 0.60
TOP_DENSITY ?= 0.60

.PHONY: FORCE synth-slice synth-top slice-place top-place slice-views slice-check slice-final top-final

# $(call inputs_sum,FILES,SETTINGS), in the recipe of a .sum file whose
# prerequisites are the stage's inputs
define inputs_sum
	@mkdir -p $(@D)
	@sum="$$(cat $(1) | sha256sum | cut -c1-64) $$(printf '%s' '$(2)' | sha256sum | cut -c1-16)"; \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

# $(call run_stage,LOG,COMMAND): keeps the log, shows its end on failure
define run_stage
	@echo "  $(notdir $(1:.log=))"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
endef

SLICE_ENV = PCE_LEVEL=slice PCE_BUILD=$(SLICE_DIR) PCE_NETLIST=$(SLICE_DIR)/synth.v \
  PCE_SDC=constraints/pce_slice.flow.sdc PCE_SIGN_SDC=constraints/pce_slice.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M5 PCE_PLACE_DENSITY=$(SLICE_DENSITY) PCE_CHAIN_BLOCKS=self \
  PCE_ROUTER_SETTINGS=$(PNR_SETTINGS)
# The engine's signal pins are release 1.0's as first laid out
# (flow/pce_top_pins.tcl), so that a top laid out again takes the same place
# in a chip; the pin placer would move them with the netlist. As in the
# grade, the top's registers and lockup latches are held in the top region,
# the far input port registers beside their edge drivers, and the far
# slices' rst_n crosses on its own driver and receiver. Left where the
# placer put them, 56 of the staging's registers stood in the edge strips
# and the far slices' rst_n arrived up to 435.7 ps outside, against 400.
# Held in the region, the top's own tree came out 274 ps long, where release
# 1.0's first layout had about 390, so the H-tree pads by the grade's
# estimate (GRADE_TOP_TREE_PS, flow/grade.mk).
TOP_ENV = PCE_LEVEL=top PCE_BUILD=$(TOP_DIR) PCE_NETLIST=$(TOP_DIR)/synth.v \
  PCE_SDC=constraints/pce_top.flow.sdc PCE_SIGN_SDC=constraints/pce_top.func.sdc \
  PCE_SIGNAL_LAYERS=M2-M7 PCE_PLACE_DENSITY=$(TOP_DENSITY) \
  PCE_CHAIN_BLOCKS="u_slice0 u_slice1 self u_slice2 u_slice3" \
  PCE_SLICE_VIEWS=$(SLICE_DIR)/views PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_PIN_PLACEMENT=flow/pce_top_pins.tcl \
  PCE_REGION_REGISTERS=1 PCE_REGION_LOCKUPS=1 PCE_PORT_REGISTER_BUFFERS=1 PCE_FAR_RESETS=1 \
  PCE_TOP_TREE_PS=$(GRADE_TOP_TREE_PS)

SLICE_VIEWS := $(SLICE_DIR)/views/pce_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_DIR)/views/pce_slice_$(corner).lib)

# synthesis
synth-slice: $(SLICE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(SLICE_DIR)/synth.sum: $(RTL_FILES) tools/synth.tcl $(SLICE_SDC) constraints/pce_slice.flow.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(SYNTH) $(RTL_FILES))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.sum
	@printf '%s\n' $(RTL_FILES) > $(SLICE_DIR)/rtl.f
	$(call run_stage,$(SLICE_DIR)/synth.log,$(SYNTH) pce_slice $(SLICE_DIR) $(SLICE_DIR)/rtl.f "rst_n ring_rst_n")

$(TOP_DIR)/synth.sum: $(RTL_FILES) tools/synth.tcl $(TOP_SDC) constraints/pce_top.flow.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(SYNTH) $(RTL_FILES))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	@printf '%s\n' $(RTL_FILES) > $(TOP_DIR)/rtl.f
	$(call run_stage,$(TOP_DIR)/synth.log,$(SYNTH) pce_top $(TOP_DIR) $(TOP_DIR)/rtl.f "" pce_slice)

# layout stages of one level:
# $(call layout_stages,DIR,ENV,FLOORPLAN,PDN,SDC,EXTRA,RESOLUTION[,SCAN_FROM])
# where SCAN_FROM names a stage between the grid and scan (pdn if none)
define layout_stages
$(1)/floorplan.sum: $(1)/synth.v flow/$(3) $(FLOW_COMMON) $(5) $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR))
$(1)/floorplan.odb: $(1)/floorplan.sum
	$$(call run_stage,$(1)/floorplan.log,$$($(2)) $$(PNR) flow/$(3))

$(1)/pdn.sum: $(1)/floorplan.odb flow/$(4) $(FLOW_COMMON) $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR))
$(1)/pdn.odb: $(1)/pdn.sum
	$$(call run_stage,$(1)/pdn.log,$$($(2)) $$(PNR) flow/$(4))

$(1)/scan.sum: $(1)/$(if $(8),$(8),pdn).odb flow/scan.tcl $(FLOW_COMMON) $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR))
$(1)/scan.odb: $(1)/scan.sum
	$$(call run_stage,$(1)/scan.log,$$($(2)) $$(PNR) flow/scan.tcl)

$(1)/place.sum: $(1)/scan.odb flow/place.tcl flow/chains.tcl $(FLOW_COMMON) $(5) $$(PNR_SETTINGS) $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR) $$($(2)))
$(1)/place.odb $(1)/place.def &: $(1)/place.sum
	$$(call run_stage,$(1)/place.log,$$($(2)) $$(PNR) flow/place.tcl)

$(1)/timing.sum: $(1)/place.odb flow/timing.tcl $(FLOW_COMMON) $(5) $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR) $$($(2)))
$(1)/reports/place_figures.txt: $(1)/timing.sum
	$$(call run_stage,$(1)/timing_place.log,$$($(2)) PCE_STAGE=place $$(PNR) flow/timing.tcl)

$(1)/picture.sum: $(1)/place.def flow/picture.tcl $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(DRAW))
$(1)/place.png: $(1)/picture.sum
	$$(call run_stage,$(1)/picture.log,$$($(2)) PCE_DEF=$(1)/place.def PCE_IMAGE=$(abspath $(1))/place.png \
	  PCE_CONGESTION_IMAGE=$(abspath $(1))/place_congestion.png PCE_IMAGE_RESOLUTION=$(7) $$(DRAW) flow/picture.tcl)
endef

$(eval $(call layout_stages,$(SLICE_DIR),SLICE_ENV,floorplan.tcl,pdn.tcl,$(SLICE_SDC) constraints/pce_slice.flow.sdc constraints/pce_slice.func.sdc,,0.1))
$(eval $(call layout_stages,$(TOP_DIR),TOP_ENV,top_floorplan.tcl,top_pdn.tcl,$(TOP_SDC) constraints/pce_top.flow.sdc constraints/pce_top.func.sdc,$(SLICE_VIEWS) flow/top_ports.tcl flow/tracks.tcl flow/pce_top_pins.tcl,0.25))

# clock trees, routing, fillers, GDS and picture of one level:
# $(call final_stages,DIR,ENV,SDC,EXTRA,TREE,BLOCK_GDS,BLOCK_LEFS,RESOLUTION,DESIGN)
define final_stages
$(1)/cts.sum: $(1)/place.odb flow/cts.tcl $(FLOW_COMMON) $(3) $$(PNR_SETTINGS) $(4) $(5) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR) $$($(2)))
$(1)/cts.odb $(1)/cts.def &: $(1)/cts.sum
	$$(call run_stage,$(1)/cts.log,$$($(2)) $$(PNR) flow/cts.tcl)

$(1)/route.sum: $(1)/cts.odb flow/route.tcl $(FLOW_COMMON) $(3) $$(PNR_SETTINGS) $(4) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR) $$($(2)))
$(1)/route.odb $(1)/route.def &: $(1)/route.sum
	$$(call run_stage,$(1)/route.log,$$($(2)) $$(PNR) flow/route.tcl)

$(1)/final.sum: $(1)/route.odb flow/finish.tcl $(FLOW_COMMON) $(3) $(4) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(PNR) $$($(2)))
$(1)/final.odb $(1)/final.def $(1)/reports/final_figures.txt &: $(1)/final.sum
	$$(call run_stage,$(1)/final.log,$$($(2)) $$(PNR) flow/finish.tcl)

$(1)/gds.sum: $(1)/final.def flow/stream.py $(6) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(STREAM) $(7) $(6))
$(1)/final.gds: $(1)/gds.sum
	$$(call run_stage,$(1)/gds.log,$$(STREAM) -rd tech=$$(KIT_LYT) -rd lefs="$$(KIT_LEFS) $(7)" \
	  -rd def=$(1)/final.def -rd gds="$$(KIT_GDS) $(6)" -rd top=$(9) \
	  -rd allow_empty='fake.*' -rd out=$(1)/final.gds)

$(1)/final_picture.sum: $(1)/final.def flow/picture.tcl $(4) FORCE
	$$(call inputs_sum,$$(filter-out FORCE,$$^),$$(DRAW))
$(1)/final.png: $(1)/final_picture.sum
	$$(call run_stage,$(1)/final_picture.log,$$($(2)) PCE_DEF=$(1)/final.def PCE_IMAGE=$(abspath $(1))/final.png \
	  PCE_CONGESTION_IMAGE=$(abspath $(1))/final_congestion.png PCE_IMAGE_RESOLUTION=$(8) $$(DRAW) flow/picture.tcl)
endef

# GDS merge: the kit's cells, and the SRAMs as empty cells, since the kit
# has no layout for them
STREAM := QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LYT = $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(KIT_DIR)/lef/$(sram).lef)
KIT_GDS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call final_stages,$(SLICE_DIR),SLICE_ENV,$(SLICE_SDC) constraints/pce_slice.flow.sdc constraints/pce_slice.func.sdc,,,,,0.1,pce_slice))
$(eval $(call final_stages,$(TOP_DIR),TOP_ENV,$(TOP_SDC) constraints/pce_top.flow.sdc constraints/pce_top.func.sdc,$(SLICE_VIEWS) flow/tracks.tcl,$(wildcard flow/htree.tcl),$(SLICE_DIR)/final.gds,$(SLICE_DIR)/views/pce_slice.lef,0.25,pce_top))

slice-final: $(SLICE_DIR)/reports/final_figures.txt $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.png
	@cat $(SLICE_DIR)/reports/final_figures.txt

top-final: $(TOP_DIR)/reports/final_figures.txt $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
	@cat $(TOP_DIR)/reports/final_figures.txt

# slice views for the top, from the routed slice: each corner's Liberty in a
# session of its own
$(SLICE_DIR)/views.sum: $(SLICE_DIR)/final.odb flow/views.tcl $(FLOW_COMMON) $(SLICE_SDC) constraints/pce_slice.flow.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(SLICE_VIEWS) &: $(SLICE_DIR)/views.sum
	$(call run_stage,$(SLICE_DIR)/views_slow.log,$(SLICE_ENV) PCE_CORNER=slow $(PNR) flow/views.tcl)
	$(call run_stage,$(SLICE_DIR)/views_typical.log,$(SLICE_ENV) PCE_CORNER=typical $(PNR) flow/views.tcl)
	$(call run_stage,$(SLICE_DIR)/views_fast.log,$(SLICE_ENV) PCE_CORNER=fast $(PNR) flow/views.tcl)

slice-views: $(SLICE_VIEWS)

# placed levels: timing, congestion and pictures
slice-place: $(SLICE_DIR)/reports/place_figures.txt $(SLICE_DIR)/place.png
	@cat $(SLICE_DIR)/reports/place_figures.txt

top-place: $(TOP_DIR)/reports/place_figures.txt $(TOP_DIR)/place.png
	@cat $(TOP_DIR)/reports/place_figures.txt

# the placed slice held to its floorplan and scan plan
slice-check: $(SLICE_DIR)/place.def
	python3 scripts/check_floorplan.py $(SLICE_DIR)/place.def

FORCE:

# trial synthesis of the slice for each legal MATCH_LANES, for the choice in runs/
LANES_DIR := $(BUILD)/flow/lanes
LANES_VALUES := 2 3 4 5 6

lanes-sweep:
	@for lanes in $(LANES_VALUES); do \
	  dir=$(LANES_DIR)/$$lanes; \
	  mkdir -p $$dir; \
	  sed "s/localparam int unsigned MATCH_LANES = [0-9]*;/localparam int unsigned MATCH_LANES = $$lanes;/" rtl/pce_pkg.sv > $$dir/pce_pkg.sv; \
	  { echo $$dir/pce_pkg.sv; printf '%s\n' $(filter-out rtl/pce_pkg.sv,$(RTL_FILES)); } > $$dir/rtl.f; \
	  $(SYNTH) pce_slice $$dir $$dir/rtl.f "rst_n ring_rst_n" > $$dir/synth.log 2>&1 || { tail -n 20 $$dir/synth.log; exit 1; }; \
	  printf 'MATCH_LANES %s: ' $$lanes; grep -m1 'FLOW-040' $$dir/synth.log | sed 's/.*\] //'; \
	done

# CI gate on the placed slice: unmatched constraints, unconstrained endpoints,
# illegal macros and unconnected supplies must all be 0
slice-ci-checks: $(SLICE_DIR)/place.odb
	$(call run_stage,$(SLICE_DIR)/ci_checks.log,$(SLICE_ENV) $(PNR) flow/ci_checks.tcl)
	@grep '^gate ' $(SLICE_DIR)/ci_checks.log
	@test "$$(grep -c '^gate ' $(SLICE_DIR)/ci_checks.log)" -eq 4
	@! grep -q '^gate .* [1-9][0-9]*$$' $(SLICE_DIR)/ci_checks.log

slice-equiv: $(SLICE_DIR)/place.odb
	@python3 -c "import json; print('\n'.join(json.load(open('designs/pce_slice.json'))['files']))" > $(SLICE_DIR)/slice_rtl.f
	$(EQUIV) $(SLICE_DIR) pce_slice $(SLICE_DIR)/slice_rtl.f "fakeram7_128x64 fakeregfile_128x64"
