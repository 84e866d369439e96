# Rysy-PCE checks of our own on the final layouts: H-tree tap arrivals, flat
# timing across both levels, physical targets, scan shift, the routed slice's
# floorplan and chains, bump-site feed points, and on the RTL and synthesized
# top, the four-state reset check and the slice boundary

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_PNR = $(subst -threads 8,-threads $(CHECK_THREADS),$(PNR))
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

# inputs: sign-off's final netlists and extraction, and the flow's final layouts
SIGNOFF_OUT ?= $(BUILD)/signoff
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/pce_top/layout/final.v
SLICE_FINAL_NETLIST ?= $(SIGNOFF_OUT)/pce_slice/layout/final.v
TOP_PARASITICS ?= $(SIGNOFF_OUT)/pce_top/parasitics
SLICE_PARASITICS ?= $(SIGNOFF_OUT)/pce_slice/parasitics
TOP_FINAL_DEF ?= $(BUILD)/flow/top/final.def
SLICE_FINAL_DEF ?= $(BUILD)/flow/slice/final.def
SLICE_VIEWS_DIR ?= $(BUILD)/flow/slice/views
SCAN_TOP ?= $(BUILD)/flow/top/final.odb
SCAN_SLICE ?= $(BUILD)/flow/slice/final.odb
SCAN_SOURCES ?= .

CHECK_ENV = PCE_LEVEL=top PCE_BUILD=$(CHECKS_DIR) PCE_SLICE_VIEWS=$(SLICE_VIEWS_DIR) CHECK_THREADS=$(CHECK_THREADS)

.PHONY: checks tap-arrival flat-timing check-targets scan-shift xcheck slice-boundary slice-final-check \
  slice-power-sources top-power-sources checks-selftest

# make signoff runs them with -k: each runs even when an earlier one fails,
# and the target fails if any did
checks: tap-arrival flat-timing check-targets scan-shift xcheck slice-boundary slice-final-check

# H-tree taps, with the slices as their views
tap-arrival:
	@mkdir -p $(CHECKS_DIR)/tap
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  log=$(CHECKS_DIR)/tap/$$corner.log; \
	  $(CHECK_ENV) TAP_CORNER=$$corner TAP_NETLIST=$(TOP_FINAL_NETLIST) TAP_SPEF=$(TOP_PARASITICS)/$$tag.spef \
	    TAP_SDC=constraints/pce_top.func.sdc $(CHECK_PNR) scripts/tap_arrival.tcl > $$log 2>&1 || failed=1; \
	  sed -n '/^tap (/,/^tap_spread/p' $$log; \
	  grep -q '^tap_spread_.* PASS$$' $$log || { failed=1; grep -m3 -i 'error' $$log || true; }; \
	done; exit $$failed

# Both levels flat, each mode and corner in a session of its own. The slew
# reports of an earlier run are removed first, so that check-targets never
# reads one that this run did not write.
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@rm -f $(CHECKS_DIR)/flat/clock_slew_*.txt
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	  $(CHECK_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    FLAT_TOP_SPEF=$(TOP_PARASITICS)/$$tag.spef FLAT_SLICE_SPEF=$(SLICE_PARASITICS)/$$tag.spef \
	    FLAT_SLEW_REPORT=$(CHECKS_DIR)/flat/clock_slew_$${mode}_$$corner.txt \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E ' (PASS|FAIL)$$|^clk:|^  (u_slice|top|SRAM)|^slice ' $$log || { failed=1; grep -m3 -i 'error' $$log || true; }; \
	done; done; exit $$failed

# utilization, channels, SLVT, hold buffers and clock slew; the slew item
# reads the flat timing run's reports where an SDC limits clock slew
HOLD_PATTERN ?= ^hold[0-9]+$$

check-targets:
	python3 scripts/check_targets.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --slice-lef $(SLICE_VIEWS_DIR)/pce_slice.lef --hold-pattern '$(HOLD_PATTERN)' \
	  --slew-report $(wildcard $(CHECKS_DIR)/flat/clock_slew_*.txt)

# every chain flushed and loaded with a random pattern, holding scan_en high
scan-shift:
	PNR="$(CHECK_PNR)" PCE_SLICE_VIEWS=$(SLICE_VIEWS_DIR) CHECK_THREADS=$(CHECK_THREADS) SCAN_SOURCES=$(SCAN_SOURCES) \
	  scripts/scan_shift_sim.sh $(SCAN_TOP) $(SCAN_SLICE) $(CHECKS_DIR)/scan

# no control output unknown after reset, on the RTL in four states, at the top
# and at the slice alone; XCHECK_TB is the testbench tree that goes with BENCH_RTL
XCHECK_TB ?= tb
XCHECK_CELLS = $(BENCH_RTL) $(sort $(wildcard $(XCHECK_TB)/cells/*.v))
XCHECK_LEVELS := top:pce_xcheck_tb slice:pce_xcheck_slice_tb

xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@failed=0; for level in $(XCHECK_LEVELS); do \
	  name=$${level%%:*}; bench=$${level#*:}; \
	  log=$(CHECKS_DIR)/xcheck/$$name.log; \
	  printf '%s\n' $(XCHECK_CELLS) $(XCHECK_TB)/xcheck/$$bench.sv > $(CHECKS_DIR)/xcheck/$$name.f; \
	  if $(SIMULATOR_4STATE) -f $(CHECKS_DIR)/xcheck/$$name.f --timescale 1ns/1ps --threads 2 --top $$bench --seed 1 \
	      > $$log 2>&1 && grep -q '^XCHECK PASS' $$log; then \
	    echo "xcheck $$name: PASS"; \
	  else \
	    echo "xcheck $$name: FAIL"; grep -m5 'XCHECK FAIL' $$log || tail -n 5 $$log; failed=1; \
	  fi; \
	done; exit $$failed

# every slice pin meets a port register in the top's synthesized netlist
TOP_SYNTH_NETLIST ?= $(BUILD)/flow/top/synth.v

slice-boundary:
	python3 scripts/check_slice_boundary.py $(TOP_SYNTH_NETLIST)

# the routed slice held to its floorplan and scan plan
slice-final-check:
	python3 scripts/check_floorplan.py --final $(SLICE_FINAL_DEF)

# the slice's supply feed points under the top's via stacks, for its [power] sources
slice-power-sources:
	python3 scripts/slice_power_sources.py $(TOP_FINAL_DEF) $(SLICE_VIEWS_DIR)/pce_slice.lef \
	  -o signoff/pce_slice.power.toml

# The top's feed points at the bump sites of the assumed map (integration
# notes, Power): 16 um pads, VDD and VSS alternating along three rows, each
# rail every 50 um. Sign-off's drop run of the top is fed there.
TOP_POWER_SOURCES ?= signoff/pce_top.power.toml

top-power-sources:
	python3 scripts/top_power_sources.py $(TOP_FINAL_DEF) -o $(TOP_POWER_SOURCES)

# Each check above, and the placed slice's own checks, run once on a faulty
# copy of its input (scripts/bad_inputs.py); the target fails if any check
# passes its copy or can't run.
SLICE_PLACED_DEF ?= $(BUILD)/flow/slice/place.def
SLICE_PLACED_DB ?= $(BUILD)/flow/slice/place.odb
SLICE_STAGES ?= $(BUILD)/flow/slice/stages

checks-selftest:
	SELFTEST_DIR=$(CHECKS_DIR)/selftest PNR="$(CHECK_PNR)" CHECK_THREADS=$(CHECK_THREADS) EQUIV_THREADS=$(CHECK_THREADS) \
	  SLICE_FINAL_DEF=$(SLICE_FINAL_DEF) TOP_FINAL_DEF=$(TOP_FINAL_DEF) \
	  SLICE_FINAL_NETLIST=$(SLICE_FINAL_NETLIST) TOP_FINAL_NETLIST=$(TOP_FINAL_NETLIST) \
	  SLICE_PARASITICS=$(SLICE_PARASITICS) TOP_PARASITICS=$(TOP_PARASITICS) TOP_SYNTH_NETLIST=$(TOP_SYNTH_NETLIST) \
	  SLICE_PLACED_DEF=$(SLICE_PLACED_DEF) SLICE_PLACED_DB=$(SLICE_PLACED_DB) SLICE_STAGES=$(SLICE_STAGES) \
	  scripts/check_selftest.sh

# Release 1.1: every check above on the ECO'd slice and the patched sources.
# The top keeps its release 1.0 layout; its final netlist and extraction are
# those of the pce_top_eco1 sign-off, made with the ECO'd slice's views. The
# ECO's own hold buffers are counted with hold repair's.
ECO1_SOURCES := $(BUILD)/eco/src
ECO1_SLICE := $(BUILD)/eco/slice
ECO1_RTL = $(ECO1_SOURCES)/rtl/pce_pkg.sv $(filter-out $(ECO1_SOURCES)/rtl/pce_pkg.sv,$(sort $(wildcard $(ECO1_SOURCES)/rtl/*.sv))) \
  $(sort $(wildcard $(ECO1_SOURCES)/rtl/macros/*.sv))

.PHONY: checks-eco1

checks-eco1: eco-src $(BUILD)/eco/top/synth.v
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(CHECKS_DIR)/eco1 \
	  TOP_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_top_eco1/layout/final.v TOP_PARASITICS=$(SIGNOFF_OUT)/pce_top_eco1/parasitics \
	  SLICE_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_slice_eco1/layout/final.v SLICE_PARASITICS=$(SIGNOFF_OUT)/pce_slice_eco1/parasitics \
	  SLICE_FINAL_DEF=$(ECO1_SLICE)/final.def SLICE_VIEWS_DIR=$(ECO1_SLICE)/views SCAN_SLICE=$(ECO1_SLICE)/final.odb \
	  SCAN_SOURCES=$(ECO1_SOURCES) BENCH_RTL="$(ECO1_RTL)" XCHECK_TB=$(ECO1_SOURCES)/tb \
	  TOP_SYNTH_NETLIST=$(BUILD)/eco/top/synth.v HOLD_PATTERN='^(eco_)?hold[0-9]+$$$$'
