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
