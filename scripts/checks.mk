# Rysy-PCE checks of our own on the final layouts: H-tree tap arrivals, flat
# timing across both levels, physical targets, scan shift, the routed slice's
# floorplan and chains, bump-site feed points and the top's pin order, and on
# the RTL and synthesized top, the four-state reset check and the slice boundary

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
  pin-order spare-cells top-final-check flat-clock-figures slice-power-sources top-power-sources checks-selftest

# make signoff runs them with -k: each runs even when an earlier one fails,
# and the target fails if any did
checks: tap-arrival flat-timing check-targets scan-shift xcheck slice-boundary slice-final-check

# H-tree taps, with the slices as their views
TAP_SDC ?= constraints/pce_top.func.sdc

tap-arrival:
	@mkdir -p $(CHECKS_DIR)/tap
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  log=$(CHECKS_DIR)/tap/$$corner.log; \
	  $(CHECK_ENV) TAP_CORNER=$$corner TAP_NETLIST=$(TOP_FINAL_NETLIST) TAP_SPEF=$(TOP_PARASITICS)/$$tag.spef \
	    TAP_SDC=$(TAP_SDC) $(CHECK_PNR) scripts/tap_arrival.tcl > $$log 2>&1 || failed=1; \
	  sed -n '/^tap (/,/^tap_spread/p' $$log; \
	  grep -q '^tap_spread_.* PASS$$' $$log || { failed=1; grep -m3 -i 'error' $$log || true; }; \
	done; exit $$failed

# Both levels flat, each mode and corner in a session of its own. The slew
# reports of an earlier run are removed first, so that check-targets never
# reads one that this run did not write. Each mode's SDC is
# $(FLAT_SDC_PREFIX).MODE.sdc. FLAT_CLOCK_MEANS, where set, adds the mean
# clock arrival at the top's flip-flops and at the slices' at the slow corner.
FLAT_SDC_PREFIX ?= constraints/pce_top
FLAT_CLOCK_MEANS ?=

flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@rm -f $(CHECKS_DIR)/flat/clock_slew_*.txt
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	  $(CHECK_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC_PREFIX=$(FLAT_SDC_PREFIX) \
	    $(if $(FLAT_CLOCK_MEANS),FLAT_CLOCK_MEANS=1) \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	    FLAT_TOP_SPEF=$(TOP_PARASITICS)/$$tag.spef FLAT_SLICE_SPEF=$(SLICE_PARASITICS)/$$tag.spef \
	    FLAT_SLEW_REPORT=$(CHECKS_DIR)/flat/clock_slew_$${mode}_$$corner.txt \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E ' (PASS|FAIL)$$|^clk:|^  (u_slice|top|SRAM)|^slice |^clock_mean_' $$log || { failed=1; grep -m3 -i 'error' $$log || true; }; \
	done; done; exit $$failed

# utilization, channels, SLVT, hold buffers and clock slew; the slew item
# reads the flat timing run's reports where an SDC limits clock slew
HOLD_PATTERN ?= ^hold[0-9]+$$

check-targets:
	python3 scripts/check_targets.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --slice-lef $(SLICE_VIEWS_DIR)/pce_slice.lef --hold-pattern '$(HOLD_PATTERN)' \
	  --slew-report $(wildcard $(CHECKS_DIR)/flat/clock_slew_*.txt)

# every chain flushed and loaded with a random pattern, holding scan_en high;
# SCAN_MAIN_PERIOD_NS, where set, is the layout's main period for the log
SCAN_MAIN_PERIOD_NS ?=

scan-shift:
	PNR="$(CHECK_PNR)" PCE_SLICE_VIEWS=$(SLICE_VIEWS_DIR) CHECK_THREADS=$(CHECK_THREADS) SCAN_SOURCES=$(SCAN_SOURCES) \
	  SCAN_MAIN_PERIOD_NS=$(SCAN_MAIN_PERIOD_NS) scripts/scan_shift_sim.sh $(SCAN_TOP) $(SCAN_SLICE) $(CHECKS_DIR)/scan

# no control output unknown after reset, on the RTL in four states, at the top
# and at the slice alone; XCHECK_TB is the testbench tree that goes with BENCH_RTL
XCHECK_TB ?= tb
XCHECK_CELLS = $(BENCH_RTL) $(sort $(wildcard $(XCHECK_TB)/cells/*.v))
XCHECK_LEVELS := top:pce_xcheck_tb slice:pce_xcheck_slice_tb

# XCHECK_PERIOD_NS, where set, is the clk period of a speed grade. The benches
# stay as they are, so each is simulated from a copy in CHECKS_DIR with its
# period line replaced, and the run fails unless each line to replace is found
# exactly once. The copy's time precision goes from 1 ps to 100 fs as well,
# because a half period such as 454.5 ps would otherwise round to 455 ps.
XCHECK_PERIOD_NS ?=
XCHECK_PERIOD_LINE := ^  localparam real CLK_PERIOD_NS = 1\.0;$$
XCHECK_PRECISION_LINE := ^  timeprecision 1ps;$$
XCHECK_PERIOD = $(if $(XCHECK_PERIOD_NS), at a clk period of $(XCHECK_PERIOD_NS) ns)

xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@failed=0; for level in $(XCHECK_LEVELS); do \
	  name=$${level%%:*}; bench=$${level#*:}; \
	  source=$(XCHECK_TB)/xcheck/$$bench.sv; \
	  log=$(CHECKS_DIR)/xcheck/$$name.log; \
	  : > $$log; \
	  if [ -n "$(XCHECK_PERIOD_NS)" ]; then \
	    for line in '$(XCHECK_PERIOD_LINE)' '$(XCHECK_PRECISION_LINE)'; do \
	      [ "$$(grep -c "$$line" $$source)" = 1 ] || \
	        { echo "xcheck $$name: FAIL (not exactly one line '$$line' in $$source)"; failed=1; continue 2; }; \
	    done; \
	    sed -e 's/$(XCHECK_PERIOD_LINE)/  localparam real CLK_PERIOD_NS = $(XCHECK_PERIOD_NS);/' \
	      -e 's/$(XCHECK_PRECISION_LINE)/  timeprecision 100fs;/' $$source > $(CHECKS_DIR)/xcheck/$$bench.sv; \
	    echo "clk period $(XCHECK_PERIOD_NS) ns at a precision of 100 fs, in a copy of $$source" > $$log; \
	    source=$(CHECKS_DIR)/xcheck/$$bench.sv; \
	  fi; \
	  printf '%s\n' $(XCHECK_CELLS) $$source > $(CHECKS_DIR)/xcheck/$$name.f; \
	  if $(SIMULATOR_4STATE) -f $(CHECKS_DIR)/xcheck/$$name.f --timescale 1ns/1ps --threads 2 --top $$bench --seed 1 \
	      >> $$log 2>&1 && grep -q '^XCHECK PASS' $$log; then \
	    echo "xcheck $$name: PASS$(XCHECK_PERIOD)"; \
	  else \
	    echo "xcheck $$name: FAIL$(XCHECK_PERIOD)"; grep -m5 'XCHECK FAIL' $$log || tail -n 5 $$log; failed=1; \
	  fi; \
	done; exit $$failed

# every slice pin meets a port register in the top's synthesized netlist
TOP_SYNTH_NETLIST ?= $(BUILD)/flow/top/synth.v

slice-boundary:
	python3 scripts/check_slice_boundary.py $(TOP_SYNTH_NETLIST)

# the routed slice held to its floorplan and scan plan
slice-final-check:
	python3 scripts/check_floorplan.py --final $(SLICE_FINAL_DEF)

# The top's pins held to a reference layout's: names, layers, positions and
# the order along each edge
PIN_ORDER_REFERENCE ?= $(BUILD)/flow/top/final.def

pin-order:
	python3 scripts/check_pin_order.py $(TOP_FINAL_DEF) $(PIN_ORDER_REFERENCE)

# The spare cells of both levels held to their plan: each cluster's mix, its
# tie net, open outputs, the flops on clk with no clock gate and outside the
# chains, locked in place, and every functional register within
# SPARE_REACH_UM of a cluster's centre. Each level's table is kept in
# $(CHECKS_DIR)/spares.
SPARE_REACH_UM ?= 20

# A metal-only fix lists the spares it used, one a line, for each level it
# changed (SLICE_SPARES_USED, TOP_SPARES_USED); a used spare is held to the
# chains instead of its tie net, and a list that is named must be there.
SLICE_SPARES_USED ?=
TOP_SPARES_USED ?=

spare-cells:
	@mkdir -p $(CHECKS_DIR)/spares
	@failed=0; for level in slice:$(SLICE_FINAL_DEF):$(SLICE_SPARES_USED) top:$(TOP_FINAL_DEF):$(TOP_SPARES_USED); do \
	  name=$${level%%:*}; def=$${level#*:}; used=$${def#*:}; def=$${def%%:*}; \
	  python3 scripts/check_spares.py $$def --lef $(SLICE_VIEWS_DIR)/pce_slice.lef --limit-um $(SPARE_REACH_UM) \
	    $${used:+--used $$used} > $(CHECKS_DIR)/spares/$$name.txt 2>&1 || failed=1; \
	  cat $(CHECKS_DIR)/spares/$$name.txt; echo; \
	done; exit $$failed

# the routed top held to its blocks, routing layers and chains through the
# slices, with the spares that a fix used in the chains
top-final-check:
	python3 scripts/check_floorplan.py --top --lef $(SLICE_VIEWS_DIR)/pce_slice.lef $(TOP_FINAL_DEF) \
	  $(if $(TOP_SPARES_USED),--used $(TOP_SPARES_USED))

# The figures of the flat timing run that judge the trim of the top's tree:
# the mean clock arrivals at the slow corner, skew at both corners and hold
# at the fast corner, read from its logs (FLAT_CLOCK_MEANS set)
flat-clock-figures:
	@failed=0; for mode in $(CHECK_MODES); do \
	  for figure in slow:clock_mean_top slow:clock_mean_slices slow:clock_mean_difference \
	      slow:clock_skew fast:clock_skew fast:flat_hold; do \
	    corner=$${figure%%:*}; name=$${figure#*:}_$${mode}_$$corner; \
	    line=$$(grep -s -m1 "^$${name}_ps " $(CHECKS_DIR)/flat/$${mode}_$$corner.log || true); \
	    if [ -n "$$line" ]; then echo "$$line"; else echo "$${name}_ps - - FAIL (not in $(CHECKS_DIR)/flat/$${mode}_$$corner.log)"; failed=1; fi; \
	  done; \
	done; exit $$failed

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

# A layout with spare cells (SPARES_PLACED_DEF, its slice placed, and
# SPARES_SLICE_DEF) adds the spare cells' cases; they are not run without one.
SPARES_PLACED_DEF ?=
SPARES_SLICE_DEF ?=

checks-selftest:
	SELFTEST_DIR=$(CHECKS_DIR)/selftest PNR="$(CHECK_PNR)" CHECK_THREADS=$(CHECK_THREADS) EQUIV_THREADS=$(CHECK_THREADS) \
	  SPARES_PLACED_DEF=$(SPARES_PLACED_DEF) SPARES_SLICE_DEF=$(SPARES_SLICE_DEF) TOP_SPARES_USED=$(TOP_SPARES_USED) \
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

# Release 1.2, the 1.1 GHz grade: every check above on the grade's layouts,
# with the grade's constraints and period, and the top's pins held to release
# 1.1's, whose top layout is release 1.0's. The period is read from the top's
# functional SDC for the four-state benches and the scan log.
CHECKS_1100_SLICE := $(BUILD)/grade/slice
CHECKS_1100_TOP := $(BUILD)/grade/top
CHECKS_1100_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "::pce_clk_period" { print $$3 / 1000 }' \
  constraints/pce_top_1100.func.sdc)

.PHONY: checks-1100

checks-1100: eco-src $(CHECKS_1100_TOP)/synth.v
	$(if $(CHECKS_1100_PERIOD_NS),,$(error no ::pce_clk_period set in constraints/pce_top_1100.func.sdc))
	$(MAKE) --no-print-directory checks pin-order CHECKS_DIR=$(CHECKS_DIR)/1100 \
	  FLAT_SDC_PREFIX=constraints/pce_top_1100 TAP_SDC=constraints/pce_top_1100.func.sdc \
	  TOP_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_top_1100/layout/final.v TOP_PARASITICS=$(SIGNOFF_OUT)/pce_top_1100/parasitics \
	  SLICE_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_slice_1100/layout/final.v SLICE_PARASITICS=$(SIGNOFF_OUT)/pce_slice_1100/parasitics \
	  SLICE_FINAL_DEF=$(CHECKS_1100_SLICE)/final.def TOP_FINAL_DEF=$(CHECKS_1100_TOP)/final.def \
	  SLICE_VIEWS_DIR=$(CHECKS_1100_SLICE)/views SCAN_TOP=$(CHECKS_1100_TOP)/final.odb SCAN_SLICE=$(CHECKS_1100_SLICE)/final.odb \
	  SCAN_SOURCES=$(ECO1_SOURCES) BENCH_RTL="$(ECO1_RTL)" XCHECK_TB=$(ECO1_SOURCES)/tb \
	  TOP_SYNTH_NETLIST=$(CHECKS_1100_TOP)/synth.v HOLD_PATTERN='^hold[0-9]+$$$$' \
	  XCHECK_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) SCAN_MAIN_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) \
	  PIN_ORDER_REFERENCE=$(BUILD)/flow/top/final.def

# Release 1.3: the grade laid out again with spare cells (flow/r13.mk), held
# as the grade is, at its period and with its constraints, which it keeps.
# The spare cells of both levels are checked as well, and flat timing gives
# the mean clock arrivals that judge the trim of the top's tree. The top's
# pins are held to the grade's.
CHECKS_R13_SLICE := $(BUILD)/r13/slice
CHECKS_R13_TOP := $(BUILD)/r13/top
CHECKS_R13_INPUTS = TOP_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_top_r13/layout/final.v \
  TOP_PARASITICS=$(SIGNOFF_OUT)/pce_top_r13/parasitics \
  SLICE_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_slice_r13/layout/final.v \
  SLICE_PARASITICS=$(SIGNOFF_OUT)/pce_slice_r13/parasitics \
  SLICE_FINAL_DEF=$(CHECKS_R13_SLICE)/final.def TOP_FINAL_DEF=$(CHECKS_R13_TOP)/final.def \
  SLICE_VIEWS_DIR=$(CHECKS_R13_SLICE)/views TOP_SYNTH_NETLIST=$(CHECKS_R13_TOP)/synth.v

.PHONY: checks-r13 checks-r13-selftest

checks-r13: eco-src $(CHECKS_R13_TOP)/synth.v
	$(if $(CHECKS_1100_PERIOD_NS),,$(error no ::pce_clk_period set in constraints/pce_top_1100.func.sdc))
	$(MAKE) --no-print-directory checks pin-order spare-cells flat-clock-figures CHECKS_DIR=$(CHECKS_DIR)/r13 \
	  $(CHECKS_R13_INPUTS) FLAT_SDC_PREFIX=constraints/pce_top_1100 TAP_SDC=constraints/pce_top_1100.func.sdc \
	  FLAT_CLOCK_MEANS=1 SCAN_TOP=$(CHECKS_R13_TOP)/final.odb SCAN_SLICE=$(CHECKS_R13_SLICE)/final.odb \
	  SCAN_SOURCES=$(ECO1_SOURCES) BENCH_RTL="$(ECO1_RTL)" XCHECK_TB=$(ECO1_SOURCES)/tb \
	  HOLD_PATTERN='^hold[0-9]+$$$$' XCHECK_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) SCAN_MAIN_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) \
	  PIN_ORDER_REFERENCE=$(BUILD)/grade/top/final.def

# The self-test's cases on release 1.3's layouts, the spare cells' among them.
# The cases whose inputs belong to release 1.0 alone (the four-state check on
# its RTL, the CI gates on its constraints, equivalence with its RTL, and its
# power reports) are left out.
CHECKS_R13_SELFTEST_CASES ?= utilization channels slvt hold taps skew insertion ports bumps pin-order scan \
  boundary floorplan floorplan-final floorplan-spares spares-reach spares-tie spares-clock

checks-r13-selftest:
	$(MAKE) --no-print-directory checks-selftest CHECKS_DIR=$(CHECKS_DIR)/r13 $(CHECKS_R13_INPUTS) \
	  SELFTEST_CASES="$(CHECKS_R13_SELFTEST_CASES)" FLAT_SDC_PREFIX=constraints/pce_top_1100 \
	  TAP_SDC=constraints/pce_top_1100.func.sdc SLICE_PLACED_DEF=$(CHECKS_R13_SLICE)/place.def \
	  SCAN_SOURCES=$(ECO1_SOURCES) SCAN_MAIN_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) \
	  SPARES_PLACED_DEF=$(CHECKS_R13_SLICE)/place.def SPARES_SLICE_DEF=$(CHECKS_R13_SLICE)/final.def

# Release 1.4: release 1.3's slice, byte for byte, beside release 1.4's top,
# laid out again with release 1.3's top flow, with release 1.4's sources, at
# the grade's period and with its constraints. The top's pins are held to
# release 1.3's, and the routed top to its blocks, layers and chains.
CHECKS_R14_TOP := $(BUILD)/r14/top
CHECKS_R14_SOURCES := $(BUILD)/r14/src
CHECKS_R14_RTL = $(CHECKS_R14_SOURCES)/rtl/pce_pkg.sv \
  $(filter-out $(CHECKS_R14_SOURCES)/rtl/pce_pkg.sv,$(sort $(wildcard $(CHECKS_R14_SOURCES)/rtl/*.sv))) \
  $(sort $(wildcard $(CHECKS_R14_SOURCES)/rtl/macros/*.sv))
CHECKS_R14_INPUTS = TOP_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_top_r14/layout/final.v \
  TOP_PARASITICS=$(SIGNOFF_OUT)/pce_top_r14/parasitics \
  SLICE_FINAL_NETLIST=$(SIGNOFF_OUT)/pce_slice_r13/layout/final.v \
  SLICE_PARASITICS=$(SIGNOFF_OUT)/pce_slice_r13/parasitics \
  SLICE_FINAL_DEF=$(CHECKS_R13_SLICE)/final.def TOP_FINAL_DEF=$(CHECKS_R14_TOP)/final.def \
  SLICE_VIEWS_DIR=$(CHECKS_R13_SLICE)/views TOP_SYNTH_NETLIST=$(CHECKS_R14_TOP)/synth.v

.PHONY: checks-r14 checks-r14-selftest

checks-r14: r14-src $(CHECKS_R14_TOP)/synth.v
	$(if $(CHECKS_1100_PERIOD_NS),,$(error no ::pce_clk_period set in constraints/pce_top_1100.func.sdc))
	$(MAKE) --no-print-directory checks pin-order spare-cells top-final-check flat-clock-figures CHECKS_DIR=$(CHECKS_DIR)/r14 \
	  $(CHECKS_R14_INPUTS) FLAT_SDC_PREFIX=constraints/pce_top_1100 TAP_SDC=constraints/pce_top_1100.func.sdc \
	  FLAT_CLOCK_MEANS=1 SCAN_TOP=$(CHECKS_R14_TOP)/final.odb SCAN_SLICE=$(CHECKS_R13_SLICE)/final.odb \
	  SCAN_SOURCES=$(CHECKS_R14_SOURCES) BENCH_RTL="$(CHECKS_R14_RTL)" XCHECK_TB=$(CHECKS_R14_SOURCES)/tb \
	  HOLD_PATTERN='^hold[0-9]+$$$$' XCHECK_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) SCAN_MAIN_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) \
	  PIN_ORDER_REFERENCE=$(CHECKS_R13_TOP)/final.def

# release 1.3's cases on release 1.4's layouts
checks-r14-selftest: r14-src
	$(MAKE) --no-print-directory checks-selftest CHECKS_DIR=$(CHECKS_DIR)/r14 $(CHECKS_R14_INPUTS) \
	  SELFTEST_CASES="$(CHECKS_R13_SELFTEST_CASES)" FLAT_SDC_PREFIX=constraints/pce_top_1100 \
	  TAP_SDC=constraints/pce_top_1100.func.sdc SLICE_PLACED_DEF=$(CHECKS_R13_SLICE)/place.def \
	  SCAN_SOURCES=$(CHECKS_R14_SOURCES) SCAN_MAIN_PERIOD_NS=$(CHECKS_1100_PERIOD_NS) \
	  SPARES_PLACED_DEF=$(CHECKS_R13_SLICE)/place.def SPARES_SLICE_DEF=$(CHECKS_R13_SLICE)/final.def

# The far slices' buses of a routed top for the run records, at the slow
# corner on extracted wires: make bus-delays BUS_LEVEL=build/grade (or
# build/r13), each with its own slice views
BUS_LEVEL ?= $(BUILD)/r13
BUS_SDC ?= constraints/pce_top_1100.func.sdc

.PHONY: bus-delays

bus-delays:
	@mkdir -p $(CHECKS_DIR)/bus
	PCE_LEVEL=top PCE_BUILD=$(CHECKS_DIR)/bus PCE_SLICE_VIEWS=$(BUS_LEVEL)/slice/views CHECK_THREADS=$(CHECK_THREADS) \
	  BUS_DB=$(BUS_LEVEL)/top/final.odb BUS_SDC=$(BUS_SDC) BUS_TABLE=$(CHECKS_DIR)/bus/$(notdir $(BUS_LEVEL)).tsv \
	  $(CHECK_PNR) scripts/bus_delays.tcl > $(CHECKS_DIR)/bus/$(notdir $(BUS_LEVEL)).log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/bus/$(notdir $(BUS_LEVEL)).log; exit 1; }
	@grep -E '^bus ' $(CHECKS_DIR)/bus/$(notdir $(BUS_LEVEL)).log

include scripts/flat_paths.mk
