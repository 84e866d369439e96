# Rysy-PCE release 1.4's metal-only stage at the top, which the build no
# longer includes: release 1.4's top is laid out again (flow/r14.mk). These
# rules, with the patch of their time, run at commit daed6aa.
#
# Rysy-PCE release 1.4: slice fencing as a metal-only ECO on release 1.3's
# routed top. Release 1.4's patch goes on release 1.1's patched sources; the
# slice is release 1.3's.

R14_DIR := $(BUILD)/r14
R14_SRC := $(R14_DIR)/src
R14_PATCH := eco/release_1_4.patch
R14_TOP := $(R14_DIR)/top
R14_RTL_FILES = $(R14_SRC)/rtl/pce_pkg.sv $(filter-out $(R14_SRC)/rtl/pce_pkg.sv,$(sort $(wildcard $(R14_SRC)/rtl/*.sv)))

.PHONY: r14-src r14-synth

r14-src: $(R14_SRC)/applied

$(R14_DIR)/src.sum: $(ECO_SRC)/applied $(R14_PATCH) $(ECO_SOURCES) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(R14_PATCH))

$(R14_SRC)/applied: $(R14_DIR)/src.sum
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(R14_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(R14_SRC) < $(R14_PATCH)
	touch $@

# patched synthesis of the top with the grade's settings, the reference of
# equivalence
r14-synth: $(R14_DIR)/synth.v

$(R14_DIR)/synth.sum: $(R14_SRC)/applied tools/synth.tcl $(GRADE_TOP_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(R14_RTL_FILES),$(call GRADE_SYNTH,,constraints/pce_top_1100.flow.sdc) $(notdir $(R14_RTL_FILES)))

$(R14_DIR)/synth.v: $(R14_DIR)/synth.sum
	@printf '%s\n' $(R14_RTL_FILES) > $(R14_DIR)/rtl.f
	$(call run_stage,$(R14_DIR)/synth.log,$(call GRADE_SYNTH,,constraints/pce_top_1100.flow.sdc) \
	  pce_top $(R14_DIR) $(R14_DIR)/rtl.f "" pce_slice)

# The metal-only stage at the top: release 1.4's patch mapped onto the spare
# cells of release 1.3's routed top, whose slices stay fixed blocks.
R14_START := $(R13_TOP)
R14_SLICE := $(R13_SLICE)
R14_SLICE_VIEWS := $(R14_SLICE)/views
R14_LIBERTY = $(ECO_LIBERTY) $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeram_256x128.lib \
  $(R14_SLICE_VIEWS)/pce_slice_typical.lib

# Spares count within 40 um of the cells that the patch connects, about the
# distance from the top region's middle to the clusters beside it; a hop
# longer than 20 um gets a spare buffer.
R14_REACH ?= 40
R14_HOP ?= 20

.PHONY: r14-patch r14-top-final r14-frozen

R14_PATCH_FILES := $(addprefix $(R14_TOP)/,edits.tcl nets.txt endpoints.txt flops.txt through.txt loaded.txt \
  patch.json frozen.toml spares_used.txt)

# setup slack of the start layout, which the patch reads to choose its taps
# and gating pins and to weigh its hops
$(R14_TOP)/start_slack.sum: $(R14_START)/final.odb flow/eco_metal_timing.tcl $(FLOW_COMMON) $(R13_TOP_SDC) \
  $(addprefix $(R14_SLICE_VIEWS)/,pce_slice.lef pce_slice_slow.lib pce_slice_fast.lib) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR))

$(R14_TOP)/start_slack.txt: $(R14_TOP)/start_slack.sum
	$(call run_stage,$(R14_TOP)/start_slack.log,PCE_LEVEL=top PCE_BUILD=$(R14_TOP) PCE_THREADS=$(PCE_THREADS) \
	  PCE_SLICE_VIEWS=$(R14_SLICE_VIEWS) PCE_ECO_MODE=start PCE_ECO_MODE_SDC=constraints/pce_top_1100.func.sdc \
	  PCE_ECO_START_ODB=$(R14_START)/final.odb PCE_ECO_SLACK=$@ $(PNR) flow/eco_metal_timing.tcl)

$(R14_TOP)/patch.sum: $(R14_START)/final.def $(R14_TOP)/start_slack.txt $(R14_DIR)/synth.v scripts/eco_spares.py scripts/eco_patch.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(R14_SLICE_VIEWS)/pce_slice_typical.lib,$(notdir $(R14_LIBERTY)) $(R14_REACH) $(R14_HOP))

$(R14_PATCH_FILES) &: $(R14_TOP)/patch.sum
	$(call run_stage,$(R14_TOP)/patch.log,python3 scripts/eco_spares.py --routed $(R14_START)/final.def \
	  --synth $(R14_DIR)/synth.v --liberty $(R14_LIBERTY) --tcl $(R14_TOP)/edits.tcl \
	  --report $(R14_TOP)/patch.json --nets $(R14_TOP)/nets.txt --endpoints $(R14_TOP)/endpoints.txt \
	  --flops $(R14_TOP)/flops.txt --through $(R14_TOP)/through.txt --loaded $(R14_TOP)/loaded.txt \
	  --used $(R14_TOP)/spares_used.txt --frozen $(R14_TOP)/frozen.toml --start $(R13_TOP)/final.def \
	  --frozen-target "make r14-frozen" --gated-rewiring --difference --paired --improve --slack $(R14_TOP)/start_slack.txt --reach $(R14_REACH) --hop-buffer $(R14_HOP))

r14-patch: $(R14_PATCH_FILES)

r14-frozen: $(R14_TOP)/frozen.toml
	cp $(R14_TOP)/frozen.toml signoff/pce_top_r14.frozen.toml

# spares connected and the touched nets routed again on the routed top, the
# slices, the H-tree's band and the far-bus lanes closed to them
R14_ECO_ENV = PCE_LEVEL=top PCE_BUILD=$(R14_TOP) PCE_THREADS=$(PCE_THREADS) PCE_SIGNAL_LAYERS=M2-M7 \
  PCE_SLICE_VIEWS=$(R14_SLICE_VIEWS) PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) \
  PCE_ECO_START_DEF=$(R14_START)/final.def PCE_ECO_EDITS=$(R14_TOP)/edits.tcl PCE_ECO_NETS=$(R14_TOP)/nets.txt \
  PCE_ECO_ENDPOINTS=$(R14_TOP)/endpoints.txt PCE_ECO_FLOPS=$(R14_TOP)/flops.txt \
  PCE_ECO_THROUGH=$(R14_TOP)/through.txt PCE_ECO_LOADED=$(R14_TOP)/loaded.txt

$(R14_TOP)/final.sum: $(R14_START)/final.def $(R14_PATCH_FILES) flow/eco_metal.tcl flow/tracks.tcl \
  $(FLOW_COMMON) $(PNR_SETTINGS) $(R14_SLICE_VIEWS)/pce_slice.lef FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(R14_ECO_ENV))

$(R14_TOP)/final.odb $(R14_TOP)/final.def &: $(R14_TOP)/final.sum
	$(call run_stage,$(R14_TOP)/eco.log,$(R14_ECO_ENV) $(PNR) flow/eco_metal.tcl)

# paths through the patch and through every net that gains a load, in both
# modes at both corners, on extracted wires
$(R14_TOP)/timing.sum: $(R14_TOP)/final.odb $(addprefix $(R14_TOP)/,endpoints.txt flops.txt through.txt loaded.txt) \
  flow/eco_metal_timing.tcl $(FLOW_COMMON) $(R13_TOP_SDC) constraints/pce_top_1100.shift.sdc $(addprefix $(R14_SLICE_VIEWS)/,pce_slice.lef pce_slice_slow.lib pce_slice_fast.lib) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(R14_ECO_ENV))

$(R14_TOP)/reports/eco_timing_func.txt $(R14_TOP)/reports/eco_timing_shift.txt &: $(R14_TOP)/timing.sum
	$(call run_stage,$(R14_TOP)/timing_func.log,$(R14_ECO_ENV) PCE_ECO_MODE=func \
	  PCE_ECO_MODE_SDC=constraints/pce_top_1100.func.sdc $(PNR) flow/eco_metal_timing.tcl)
	$(call run_stage,$(R14_TOP)/timing_shift.log,$(R14_ECO_ENV) PCE_ECO_MODE=shift \
	  PCE_ECO_MODE_SDC=constraints/pce_top_1100.shift.sdc $(PNR) flow/eco_metal_timing.tcl)

# streamed as release 1.3's top is, with the slice's GDS merged
$(R14_TOP)/gds.sum: $(R14_TOP)/final.def flow/stream.py $(R14_SLICE)/final.gds $(R14_SLICE_VIEWS)/pce_slice.lef FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(STREAM) $(R14_SLICE_VIEWS)/pce_slice.lef $(R14_SLICE)/final.gds)

$(R14_TOP)/final.gds: $(R14_TOP)/gds.sum
	$(call run_stage,$(R14_TOP)/gds.log,$(STREAM) -rd tech=$(KIT_LYT) -rd lefs="$(KIT_LEFS) $(R14_SLICE_VIEWS)/pce_slice.lef" \
	  -rd def=$(R14_TOP)/final.def -rd gds="$(KIT_GDS) $(R14_SLICE)/final.gds" -rd top=pce_top \
	  -rd allow_empty='fake.*' -rd out=$(R14_TOP)/final.gds)

# the stage's record: spares, hops, slews, chains and slack
$(R14_TOP)/record.sum: $(R14_TOP)/patch.json $(R14_TOP)/nets.txt $(R14_TOP)/reports/eco_timing_func.txt \
  $(R14_TOP)/reports/eco_timing_shift.txt scripts/eco_spares.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),)

$(R14_TOP)/record.json: $(R14_TOP)/record.sum
	$(call run_stage,$(R14_TOP)/record.log,python3 scripts/eco_spares.py record --report $(R14_TOP)/patch.json \
	  --nets $(R14_TOP)/nets.txt --timing $(R14_TOP)/reports/eco_timing_func.txt $(R14_TOP)/reports/eco_timing_shift.txt \
	  -o $@)

r14-top-final: $(R14_TOP)/final.gds $(R14_TOP)/record.json
	@cat $(R14_TOP)/reports/eco_timing_func.txt $(R14_TOP)/reports/eco_timing_shift.txt
