# Rysy-PCE power by kind of cell from sign-off's power runs of both levels and
# the routed DEFs they read: release 1.1 beside the 1.1 GHz grade, release
# 1.3 beside release 1.2, and release 1.4 beside release 1.3

POWER_TABLE ?= $(BUILD)/power/power_1100.rst
POWER_LABELS ?= "Release 1.1" "1.1 GHz grade"
POWER_SLICE_RUNS ?= $(SIGNOFF_OUT)/pce_slice_eco1 $(SIGNOFF_OUT)/pce_slice_1100
POWER_TOP_RUNS ?= $(SIGNOFF_OUT)/pce_top_eco1 $(SIGNOFF_OUT)/pce_top_1100
POWER_SLICE_DEFS ?= $(ECO_SLICE)/final.def $(GRADE_SLICE)/final.def
POWER_TOP_DEFS ?= $(BUILD)/flow/top/final.def $(GRADE_TOP)/final.def

# Release 1.3 beside release 1.2, with the spare cells as a row of their own
POWER_R13_TABLE ?= runs/power_r13.rst
POWER_R13_LABELS ?= "Release 1.2" "Release 1.3"
POWER_R13_SLICE_RUNS ?= $(SIGNOFF_OUT)/pce_slice_1100 $(SIGNOFF_OUT)/pce_slice_r13
POWER_R13_TOP_RUNS ?= $(SIGNOFF_OUT)/pce_top_1100 $(SIGNOFF_OUT)/pce_top_r13
POWER_R13_SLICE_DEFS ?= $(GRADE_SLICE)/final.def $(R13_SLICE)/final.def
POWER_R13_TOP_DEFS ?= $(GRADE_TOP)/final.def $(R13_TOP)/final.def
POWER_R13 = python3 scripts/power_table.py --slice $(POWER_R13_SLICE_RUNS) --top $(POWER_R13_TOP_RUNS) \
  --slice-def $(POWER_R13_SLICE_DEFS) --top-def $(POWER_R13_TOP_DEFS) --labels $(POWER_R13_LABELS) --spares \
  -o $(POWER_R13_TABLE)

# Release 1.4 beside release 1.3: the same slice run on both sides, with the
# spare cells as a row of their own. Sign-off's power must come from the
# workload's run, which fences no slice.
POWER_R14_TABLE ?= runs/power_r14.rst
POWER_R14_LABELS ?= "Release 1.3" "Release 1.4"
POWER_R14_SLICE_RUNS ?= $(SIGNOFF_OUT)/pce_slice_r13 $(SIGNOFF_OUT)/pce_slice_r13
POWER_R14_TOP_RUNS ?= $(SIGNOFF_OUT)/pce_top_r13 $(SIGNOFF_OUT)/pce_top_r14
POWER_R14_SLICE_DEFS ?= $(R13_SLICE)/final.def $(R13_SLICE)/final.def
POWER_R14_TOP_DEFS ?= $(R13_TOP)/final.def $(BUILD)/r14/top/final.def
POWER_R14_UNFENCED_RUN ?= test=workload,seed=1

.PHONY: power-table power-table-r13 power-table-r14

power-table:
	python3 scripts/power_table.py --slice $(POWER_SLICE_RUNS) --top $(POWER_TOP_RUNS) \
	  --slice-def $(POWER_SLICE_DEFS) --top-def $(POWER_TOP_DEFS) --labels $(POWER_LABELS) -o $(POWER_TABLE)
	$(POWER_R13)

power-table-r13:
	$(POWER_R13)

power-table-r14:
	python3 scripts/power_table.py --slice $(POWER_R14_SLICE_RUNS) --top $(POWER_R14_TOP_RUNS) \
	  --slice-def $(POWER_R14_SLICE_DEFS) --top-def $(POWER_R14_TOP_DEFS) --labels $(POWER_R14_LABELS) --spares \
	  --unfenced-run $(POWER_R14_UNFENCED_RUN) -o $(POWER_R14_TABLE)
