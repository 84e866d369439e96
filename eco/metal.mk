# Rysy-PCE metal-only ECO: an RTL patch on release 1.1's patched sources,
# synthesized with the grade's settings and mapped onto the spare cells of a
# routed slice, whose cells and fill stay where they are. The rehearsal runs
# it on release 1.3's routed slice with eco/rehearsal_r13.patch.

METAL_DIR := $(BUILD)/r13eco
METAL_SRC := $(METAL_DIR)/src
METAL_SLICE := $(METAL_DIR)/slice
METAL_PATCH ?= eco/rehearsal_r13.patch
METAL_START ?= $(BUILD)/r13/slice
METAL_RTL_FILES = $(METAL_SRC)/rtl/pce_pkg.sv $(filter-out $(METAL_SRC)/rtl/pce_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))

.PHONY: eco-metal-src eco-metal-synth eco-metal-frozen eco-metal-final eco-metal-rehearsal eco-metal-signoff

# patched copy of release 1.1's sources
eco-metal-src: $(METAL_SRC)/applied

$(METAL_DIR)/src.sum: $(ECO_SRC)/applied $(METAL_PATCH) $(ECO_SOURCES) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(METAL_PATCH))

$(METAL_SRC)/applied: $(METAL_DIR)/src.sum
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(METAL_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(METAL_SRC) < $(METAL_PATCH)
	touch $@

# patched synthesis with the grade's settings, the reference of equivalence
eco-metal-synth: $(METAL_DIR)/synth.v

$(METAL_DIR)/synth.sum: $(METAL_SRC)/applied tools/synth.tcl $(GRADE_SLICE_SDC) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(METAL_RTL_FILES),$(call GRADE_SYNTH,,constraints/pce_slice_1100.flow.sdc) $(notdir $(METAL_RTL_FILES)))

$(METAL_DIR)/synth.v: $(METAL_DIR)/synth.sum
	@printf '%s\n' $(METAL_RTL_FILES) > $(METAL_DIR)/rtl.f
	$(call run_stage,$(METAL_DIR)/synth.log,$(call GRADE_SYNTH,,constraints/pce_slice_1100.flow.sdc) \
	  pce_slice $(METAL_DIR) $(METAL_DIR)/rtl.f "rst_n ring_rst_n")

# The patch: cones of the changed registers from routed nets, rewired pins
# and spare cells, with the sign-off's [frozen] table that names the spares
METAL_PATCH_FILES := $(addprefix $(METAL_SLICE)/,edits.tcl nets.txt endpoints.txt flops.txt through.txt patch.json frozen.toml)

$(METAL_SLICE)/patch.sum: $(METAL_START)/final.def $(METAL_DIR)/synth.v scripts/eco_spares.py scripts/eco_patch.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(notdir $(ECO_LIBERTY)))

$(METAL_PATCH_FILES) &: $(METAL_SLICE)/patch.sum
	$(call run_stage,$(METAL_SLICE)/patch.log,python3 scripts/eco_spares.py --routed $(METAL_START)/final.def \
	  --synth $(METAL_DIR)/synth.v --liberty $(ECO_LIBERTY) --tcl $(METAL_SLICE)/edits.tcl \
	  --report $(METAL_SLICE)/patch.json --nets $(METAL_SLICE)/nets.txt --endpoints $(METAL_SLICE)/endpoints.txt \
	  --flops $(METAL_SLICE)/flops.txt --through $(METAL_SLICE)/through.txt \
	  --frozen $(METAL_SLICE)/frozen.toml --start $(METAL_START)/final.def)

eco-metal-frozen: $(METAL_SLICE)/frozen.toml
	cp $(METAL_SLICE)/frozen.toml signoff/pce_slice_r13_eco.frozen.toml

# spares connected and the touched nets routed again, on the routed slice;
# METAL_EXTRA_NETS may name untouched nets to route again too, where a pin
# has no access point left beside their wires
METAL_EXTRA_NETS ?=
METAL_ENV = PCE_LEVEL=slice PCE_BUILD=$(METAL_SLICE) PCE_THREADS=$(PCE_THREADS) PCE_SIGNAL_LAYERS=M2-M5 \
  PCE_ROUTER_SETTINGS=$(PNR_SETTINGS) PCE_ECO_START_DEF=$(METAL_START)/final.def \
  PCE_ECO_EDITS=$(METAL_SLICE)/edits.tcl PCE_ECO_NETS=$(METAL_SLICE)/nets.txt \
  PCE_ECO_ENDPOINTS=$(METAL_SLICE)/endpoints.txt PCE_ECO_FLOPS=$(METAL_SLICE)/flops.txt \
  PCE_ECO_THROUGH=$(METAL_SLICE)/through.txt PCE_ECO_EXTRA_NETS="$(METAL_EXTRA_NETS)"

$(METAL_SLICE)/final.sum: $(METAL_START)/final.def $(METAL_START)/final.odb $(METAL_PATCH_FILES) flow/eco_metal.tcl \
  $(FLOW_COMMON) $(PNR_SETTINGS) FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(METAL_ENV))

$(METAL_SLICE)/final.odb $(METAL_SLICE)/final.def &: $(METAL_SLICE)/final.sum
	$(call run_stage,$(METAL_SLICE)/eco.log,$(METAL_ENV) $(PNR) flow/eco_metal.tcl)

# the new paths in both modes at both corners, on extracted wires
$(METAL_SLICE)/timing.sum: $(METAL_SLICE)/final.odb $(addprefix $(METAL_SLICE)/,endpoints.txt flops.txt through.txt) \
  flow/eco_metal_timing.tcl $(FLOW_COMMON) $(GRADE_SLICE_SDC) constraints/pce_slice_1100.shift.sdc FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(PNR) $(METAL_ENV))

$(METAL_SLICE)/reports/eco_timing_func.txt $(METAL_SLICE)/reports/eco_timing_shift.txt &: $(METAL_SLICE)/timing.sum
	$(call run_stage,$(METAL_SLICE)/timing_func.log,$(METAL_ENV) PCE_ECO_MODE=func \
	  PCE_ECO_MODE_SDC=constraints/pce_slice_1100.func.sdc $(PNR) flow/eco_metal_timing.tcl)
	$(call run_stage,$(METAL_SLICE)/timing_shift.log,$(METAL_ENV) PCE_ECO_MODE=shift \
	  PCE_ECO_MODE_SDC=constraints/pce_slice_1100.shift.sdc $(PNR) flow/eco_metal_timing.tcl)

$(METAL_SLICE)/gds.sum: $(METAL_SLICE)/final.def flow/stream.py FORCE
	$(call inputs_sum,$(filter-out FORCE,$^),$(STREAM))

$(METAL_SLICE)/final.gds: $(METAL_SLICE)/gds.sum
	$(call run_stage,$(METAL_SLICE)/gds.log,$(STREAM) -rd tech=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" \
	  -rd def=$(METAL_SLICE)/final.def -rd gds="$(KIT_GDS)" -rd top=pce_slice \
	  -rd allow_empty='fake.*' -rd out=$(METAL_SLICE)/final.gds)

eco-metal-final: $(METAL_SLICE)/final.gds $(METAL_SLICE)/reports/eco_timing_func.txt \
  $(METAL_SLICE)/reports/eco_timing_shift.txt
	@cat $(METAL_SLICE)/reports/eco_timing_func.txt $(METAL_SLICE)/reports/eco_timing_shift.txt

# The rehearsal on release 1.3's routed slice; its sign-off configuration is
# a scratch one, outside make signoff.
METAL_SIGNOFF_ITEMS ?= frozen,routing,lvs,equiv,rtl,slack,clocks,electrical,placement,goals

eco-metal-rehearsal: eco-metal-final
	@diff -q $(METAL_SLICE)/frozen.toml signoff/pce_slice_r13_eco.frozen.toml \
	  || { echo "signoff/pce_slice_r13_eco.frozen.toml is stale: make eco-metal-frozen"; exit 1; }

eco-metal-signoff: eco-metal-rehearsal
	signoff run signoff/pce_slice_r13_eco.toml --only $(METAL_SIGNOFF_ITEMS) -j $(SIGNOFF_JOBS) --out $(METAL_DIR)/signoff
