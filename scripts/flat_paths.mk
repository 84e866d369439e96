# Rysy-PCE worst flat paths by class, for the run records

# make flat-paths-NAME times a release flat, each mode at SS and FF, and lists
# the worst setup and hold path of each class (scripts/flat_paths.tcl) with
# the clock latency at both ends. Each entry is the name, the top's sign-off
# configuration and the slice's, whose final netlists and extraction under
# SIGNOFF_OUT are read. Releases 1.2 and later keep the grade's constraints.
FLAT_PATHS_RELEASES := 1100:pce_top_1100:pce_slice_1100
FLAT_PATHS_RELEASES += r13:pce_top_r13:pce_slice_r13
FLAT_PATHS_RELEASES += r14:pce_top_r14:pce_slice_r13
FLAT_PATHS_SDC_PREFIX ?= constraints/pce_top_1100
FLAT_PATHS_DIR ?= $(BUILD)/flatpaths

flat_paths_entry = $(subst :, ,$(filter $(1):%,$(FLAT_PATHS_RELEASES)))
FLAT_PATHS_TARGETS = $(foreach entry,$(FLAT_PATHS_RELEASES),flat-paths-$(firstword $(subst :, ,$(entry))))

.PHONY: flat-paths flat-paths-selftest $(FLAT_PATHS_TARGETS)

$(FLAT_PATHS_TARGETS): flat-paths-%:
	$(MAKE) --no-print-directory flat-paths FLAT_PATHS_OUT=$(FLAT_PATHS_DIR)/$* \
	  TOP_FINAL_NETLIST=$(SIGNOFF_OUT)/$(word 2,$(call flat_paths_entry,$*))/layout/final.v \
	  TOP_PARASITICS=$(SIGNOFF_OUT)/$(word 2,$(call flat_paths_entry,$*))/parasitics \
	  SLICE_FINAL_NETLIST=$(SIGNOFF_OUT)/$(word 3,$(call flat_paths_entry,$*))/layout/final.v \
	  SLICE_PARASITICS=$(SIGNOFF_OUT)/$(word 3,$(call flat_paths_entry,$*))/parasitics

# one session a mode and corner on the netlists and extraction named as for
# make flat-timing; a session that fails leaves no table, so the check fails
FLAT_PATHS_OUT ?= $(FLAT_PATHS_DIR)/paths

flat-paths:
	@mkdir -p $(FLAT_PATHS_OUT)
	@rm -f $(FLAT_PATHS_OUT)/*.tsv $(FLAT_PATHS_OUT)/*.log
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  log=$(FLAT_PATHS_OUT)/$${mode}_$$corner.log; \
	  PCE_LEVEL=top PCE_BUILD=$(FLAT_PATHS_OUT) CHECK_THREADS=$(CHECK_THREADS) \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC_PREFIX=$(FLAT_PATHS_SDC_PREFIX) \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    FLAT_TOP_SPEF=$(TOP_PARASITICS)/$$tag.spef FLAT_SLICE_SPEF=$(SLICE_PARASITICS)/$$tag.spef \
	    FLAT_PATHS_TABLE=$(FLAT_PATHS_OUT)/$${mode}_$$corner.tsv \
	    $(CHECK_PNR) scripts/flat_paths.tcl > $$log 2>&1 || grep -m3 -i 'error' $$log || tail -n 3 $$log; \
	done; done
	python3 scripts/flat_paths.py $(FLAT_PATHS_OUT) --modes "$(CHECK_MODES)" --corners "$(CHECK_CORNERS)" \
	  > $(FLAT_PATHS_OUT)/summary.txt; status=$$?; cat $(FLAT_PATHS_OUT)/summary.txt; exit $$status

# The check above on faulty copies of a finished run's folder
# (FLAT_PATHS_OUT): a class's rows taken out, a report section taken out and
# a session's table missing. The target fails if the check passes a copy.
flat-paths-selftest:
	@test -f $(FLAT_PATHS_OUT)/summary.txt || { echo "no finished run in $(FLAT_PATHS_OUT)"; exit 1; }
	@failed=0; base=$(FLAT_PATHS_OUT)/selftest; rm -rf $$base; \
	for case in class section table; do \
	  copy=$$base/$$case; mkdir -p $$copy; cp $(FLAT_PATHS_OUT)/*.tsv $(FLAT_PATHS_OUT)/*.log $$copy/; \
	  case $$case in \
	    class) sed -i '/\ttop_to_slice\tsetup\t/d' $$copy/func_slow.tsv;; \
	    section) sed -i '/^flat_path ports hold$$/,/slack (/d' $$copy/func_fast.log;; \
	    table) rm $$copy/shift_slow.tsv;; \
	  esac; \
	  if python3 scripts/flat_paths.py $$copy --modes "$(CHECK_MODES)" --corners "$(CHECK_CORNERS)" > $$copy/summary.txt; then \
	    echo "flat paths selftest $$case: the check passed a faulty copy"; failed=1; \
	  else \
	    echo "flat paths selftest $$case: caught ($$(grep -m1 '^FAIL' $$copy/summary.txt))"; \
	  fi; \
	done; exit $$failed
