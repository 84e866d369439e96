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
