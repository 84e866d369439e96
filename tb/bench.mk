# engine testbench: every run of tb/runs.txt in Verilator, or in the four-state simulator

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := pce_tb
BENCH_RTL ?= rtl/pce_pkg.sv $(filter-out rtl/pce_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
BENCH_FILES := tb/pce_tb.sv
BENCH_CELLS ?= $(sort $(wildcard tb/cells/*.v))
BENCH_RUNS := tb/runs.txt
BENCH_CLOCK := +period_ns=1
BENCH_JOBS ?= 2
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# A run passes when its last line of its own, before the simulator's closing report, is BENCH PASS.
define bench_verdict
sed -n '/^- .*: Verilog \$$finish\|^- S i m u l a t i o n/q;p' $(1) | grep -v '^FIGURE \|^SIGNOFF \|^[[:alnum:]_-]*: warning: \|^[[:space:]]*$$' | tail -n 1 || true
endef

define bench_runs
mkdir -p $(BENCH_DIR)/logs; \
failed=0; \
while read -r plusargs; do \
  [ -n "$$plusargs" ] || continue; \
  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
  log=$(BENCH_DIR)/logs/$(2)$$name.log; \
  start=$$(date +%s%N); \
  status=0; \
  $(1) > $$log 2>&1 || status=$$?; \
  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
  verdict=$$($(call bench_verdict,$$log)); \
  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $$log; then \
    printf 'pass  %-32s %4d.%d s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)); \
  else \
    printf 'FAIL  %-32s %4d.%d s  %s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)) "$$(grep -m1 'ERROR\|BENCH FAIL\|%Error\|%Fatal' $$log || echo "$$verdict")"; \
    failed=1; \
  fi; \
done < $(BENCH_RUNS); \
exit $$failed
endef

.PHONY: bench bench-build bench-4state

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@$(call bench_runs,$(BENCH_BINARY) $$plusargs $(BENCH_CLOCK),)

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $@

# The run's own seed also seeds the simulator.
bench-4state: $(BENCH_DIR)/files.f
	@$(call bench_runs,$(SIMULATOR_4STATE) -f $(BENCH_DIR)/files.f --timescale 1ns/1ps --threads $(BENCH_JOBS) --top $(BENCH_TOP) --seed $$(echo "$$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p') $$plusargs $(BENCH_CLOCK),4state.)

# Skid buffer depths, with a probe bound into the staging and the fill control. The
# sequence run must fill a staging skid buffer to its five places and bring a restart
# marker in behind a beat that waits for the full SRAM; the slice run must fill the
# standalone slice's fill skid buffer to its four.
DEPTH_DIR := $(BENCH_DIR)/depth
DEPTH_PROBE := tb/depth/pce_depth_probe.sv

.PHONY: bench-depth

bench-depth: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(DEPTH_PROBE)
	@mkdir -p $(DEPTH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) $(DEPTH_PROBE) > $(DEPTH_DIR)/files.f
	@failed=0; \
	for run in "sequence 9" "slice 12"; do \
	  set -- $$run; \
	  log=$(DEPTH_DIR)/$$1.log; \
	  $(SIMULATOR_4STATE) -f $(DEPTH_DIR)/files.f --timescale 1ns/1ps --threads $(BENCH_JOBS) --top $(BENCH_TOP) --seed $$2 \
	    +test=$$1 +seed=$$2 $(BENCH_CLOCK) > $$log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $$log || { echo "depth: $$1 run failed ($$log)"; failed=1; }; \
	  grep '^DEPTH .*\(u_staging\|solo\)' $$log | sed 's/^DEPTH pce_tb\./depth: /'; \
	done; \
	grep -q '^DEPTH .*u_staging.* 5 of 5' $(DEPTH_DIR)/sequence.log || { echo "depth: no staging skid buffer filled to 5"; failed=1; }; \
	grep -q '^DEPTH .*u_staging.* [1-9][0-9]* markers behind' $(DEPTH_DIR)/sequence.log || { echo "depth: no restart marker behind a held beat"; failed=1; }; \
	grep -q '^DEPTH pce_tb.solo.u_fill.* 4 of 4' $(DEPTH_DIR)/slice.log || { echo "depth: the slice's fill skid buffer not filled to 4"; failed=1; }; \
	exit $$failed
