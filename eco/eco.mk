# Rysy-PCE release 1.1: the stored limit as a functional ECO on the routed
# release 1.0 layouts. The frozen sources stay as they are; the patch is
# applied to a copy under build/eco/src, from which the patched slice is
# synthesized, simulated and signed off.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCES := $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc'))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sum: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(ECO_SOURCES))

$(ECO_SRC)/applied: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# patched synthesis of both levels, the reference of the ECO's equivalence
ECO_SLICE := $(ECO_DIR)/slice
ECO_TOP := $(ECO_DIR)/top
ECO_RTL_FILES = $(ECO_SRC)/rtl/pce_pkg.sv $(filter-out $(ECO_SRC)/rtl/pce_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-synth

eco-synth: $(ECO_SLICE)/synth.v $(ECO_TOP)/synth.v

$(ECO_SLICE)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(SLICE_SDC) constraints/pce_slice.flow.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(ECO_RTL_FILES),$(SYNTH) $(notdir $(ECO_RTL_FILES)))

$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.sum
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SLICE)/rtl.f
	$(call run_stage,$(ECO_SLICE)/synth.log,$(SYNTH) pce_slice $(ECO_SLICE) $(ECO_SLICE)/rtl.f "rst_n ring_rst_n")

$(ECO_TOP)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(TOP_SDC) constraints/pce_top.flow.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(ECO_RTL_FILES),$(SYNTH) $(notdir $(ECO_RTL_FILES)))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_TOP)/rtl.f
	$(call run_stage,$(ECO_TOP)/synth.log,$(SYNTH) pce_top $(ECO_TOP) $(ECO_TOP)/rtl.f "" pce_slice)

# The patch: registers whose next state changed get the patched netlist's
# cones, built from routed gates wherever one computes the same function.
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz)) \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
  $(ECO_LIB_DIR)/fakeram7_128x64.lib $(ECO_LIB_DIR)/fakeregfile_128x64.lib
ECO_PATCH_FILES := $(addprefix $(ECO_SLICE)/,edits.tcl nets.txt endpoints.txt patch.json frozen.toml)

.PHONY: eco-slice-final eco-slice-views eco-top-final eco-frozen

# The slice's [frozen] table lists the cells that the patch removes, so it is
# generated with the patch; sign-off's frozen check fails if the committed
# copy and the layout disagree.
eco-frozen: $(ECO_SLICE)/frozen.toml
	cp $(ECO_SLICE)/frozen.toml signoff/pce_slice_eco1.frozen.toml

$(ECO_SLICE)/patch.sum: $(SLICE_DIR)/final.def $(ECO_SLICE)/synth.v scripts/eco_patch.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(notdir $(ECO_LIBERTY)))

$(ECO_PATCH_FILES) &: $(ECO_SLICE)/patch.sum
	$(call run_stage,$(ECO_SLICE)/patch.log,python3 scripts/eco_patch.py --routed $(SLICE_DIR)/final.def \
	  --synth $(ECO_SLICE)/synth.v --liberty $(ECO_LIBERTY) --tcl $(ECO_SLICE)/edits.tcl \
	  --report $(ECO_SLICE)/patch.json --nets $(ECO_SLICE)/nets.txt --endpoints $(ECO_SLICE)/endpoints.txt \
	  --frozen $(ECO_SLICE)/frozen.toml --start $(SLICE_DIR)/final.def)

# the ECO on the routed 1.0 slice, written as this folder's routed stage
ECO_SLICE_ENV = $(subst PCE_BUILD=$(SLICE_DIR),PCE_BUILD=$(ECO_SLICE),$(SLICE_ENV)) PCE_ECO_START=$(SLICE_DIR)/final.odb \
  PCE_ECO_EDITS=$(ECO_SLICE)/edits.tcl PCE_ECO_NETS=$(ECO_SLICE)/nets.txt PCE_ECO_ENDPOINTS=$(ECO_SLICE)/endpoints.txt

$(ECO_SLICE)/route.sum: $(SLICE_DIR)/final.odb $(ECO_PATCH_FILES) flow/eco.tcl $(FLOW_COMMON) $(SLICE_SDC) \
  constraints/pce_slice.flow.sdc $(PNR_SETTINGS) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(ECO_SLICE_ENV))

$(ECO_SLICE)/route.odb $(ECO_SLICE)/route.def &: $(ECO_SLICE)/route.sum
	$(call run_stage,$(ECO_SLICE)/eco.log,$(ECO_SLICE_ENV) $(PNR) flow/eco.tcl)

# fillers, checks, figures, GDS and picture, as for the 1.0 slice
$(ECO_SLICE)/final.sum: $(ECO_SLICE)/route.odb flow/finish.tcl $(FLOW_COMMON) $(SLICE_SDC) constraints/pce_slice.func.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(ECO_SLICE_ENV))

$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.def $(ECO_SLICE)/reports/final_figures.txt &: $(ECO_SLICE)/final.sum
	$(call run_stage,$(ECO_SLICE)/final.log,$(ECO_SLICE_ENV) $(PNR) flow/finish.tcl)

$(ECO_SLICE)/gds.sum: $(ECO_SLICE)/final.def flow/stream.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(STREAM))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/gds.sum
	$(call run_stage,$(ECO_SLICE)/gds.log,$(STREAM) -rd tech=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" \
	  -rd def=$(ECO_SLICE)/final.def -rd gds="$(KIT_GDS)" -rd top=pce_slice \
	  -rd allow_empty='fake.*' -rd out=$(ECO_SLICE)/final.gds)

$(ECO_SLICE)/final_picture.sum: $(ECO_SLICE)/final.def flow/picture.tcl FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(DRAW))

$(ECO_SLICE)/final.png: $(ECO_SLICE)/final_picture.sum
	$(call run_stage,$(ECO_SLICE)/final_picture.log,$(ECO_SLICE_ENV) PCE_DEF=$(ECO_SLICE)/final.def \
	  PCE_IMAGE=$(abspath $(ECO_SLICE))/final.png PCE_CONGESTION_IMAGE=$(abspath $(ECO_SLICE))/final_congestion.png \
	  PCE_IMAGE_RESOLUTION=0.1 $(DRAW) flow/picture.tcl)

# the worst routed paths into the ECO's endpoints
$(ECO_SLICE)/eco_report.sum: $(ECO_SLICE)/final.odb $(ECO_SLICE)/endpoints.txt flow/eco_report.tcl $(FLOW_COMMON) constraints/pce_slice.func.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(ECO_SLICE)/reports/eco_paths.rpt: $(ECO_SLICE)/eco_report.sum
	$(call run_stage,$(ECO_SLICE)/eco_report.log,$(ECO_SLICE_ENV) $(PNR) flow/eco_report.tcl)

# The ECO'd slice held to the floorplan and scan plan before anything reads
# it: every scan flop on a chain that ends in its lockup latch.
$(ECO_SLICE)/reports/floorplan_check.txt: $(ECO_SLICE)/final.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --final $(ECO_SLICE)/final.def > $@.part || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

eco-slice-final: $(ECO_SLICE)/reports/final_figures.txt $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.png \
  $(ECO_SLICE)/reports/eco_paths.rpt $(ECO_SLICE)/reports/floorplan_check.txt
	@cat $(ECO_SLICE)/reports/final_figures.txt

# the ECO'd slice's views for the top, each corner in a session of its own
ECO_SLICE_VIEWS := $(ECO_SLICE)/views/pce_slice.lef \
  $(foreach corner,slow typical fast,$(ECO_SLICE)/views/pce_slice_$(corner).lib)

$(ECO_SLICE)/views.sum: $(ECO_SLICE)/final.odb flow/views.tcl $(FLOW_COMMON) $(SLICE_SDC) constraints/pce_slice.flow.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(ECO_SLICE_VIEWS) &: $(ECO_SLICE)/views.sum
	$(call run_stage,$(ECO_SLICE)/views_slow.log,$(ECO_SLICE_ENV) PCE_CORNER=slow $(PNR) flow/views.tcl)
	$(call run_stage,$(ECO_SLICE)/views_typical.log,$(ECO_SLICE_ENV) PCE_CORNER=typical $(PNR) flow/views.tcl)
	$(call run_stage,$(ECO_SLICE)/views_fast.log,$(ECO_SLICE_ENV) PCE_CORNER=fast $(PNR) flow/views.tcl)

eco-slice-views: $(ECO_SLICE_VIEWS)

# The top's layout is 1.0's: its GDS is merged again with the ECO'd slice,
# and its routed netlist is the start of the top's [frozen] check.
$(ECO_TOP)/gds.sum: $(TOP_DIR)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/pce_slice.lef flow/stream.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(STREAM))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sum
	$(call run_stage,$(ECO_TOP)/gds.log,$(STREAM) -rd tech=$(KIT_LYT) -rd lefs="$(KIT_LEFS) $(ECO_SLICE)/views/pce_slice.lef" \
	  -rd def=$(TOP_DIR)/final.def -rd gds="$(KIT_GDS) $(ECO_SLICE)/final.gds" -rd top=pce_top \
	  -rd allow_empty='fake.*' -rd out=$(ECO_TOP)/final.gds)

$(ECO_TOP)/start.sum: $(TOP_DIR)/final.odb scripts/write_netlist.tcl FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(ECO_TOP)/start.v: $(ECO_TOP)/start.sum
	$(call run_stage,$(ECO_TOP)/start.log,$(TOP_ENV) NETLIST_DB=$(TOP_DIR)/final.odb NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl)

eco-top-final: $(ECO_TOP)/final.gds $(ECO_TOP)/start.v

# the ECO's figure for its run record: the cells that it added over the
# release 1.0 slice
.PHONY: eco-figure

eco-figure: $(ECO_SLICE)/final.def
	python3 scripts/eco_figure.py $(ECO_SLICE)/final.def --start $(SLICE_DIR)/final.def \
	  --lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef -o $(BUILD)/eco_1_1.svg
	convert -font DejaVu-Sans $(BUILD)/eco_1_1.svg -resize 900x -colors 256 PNG8:doc/images/eco_1_1.png
