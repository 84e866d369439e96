# Rysy-PCE power by kind of cell, release 1.1 beside the 1.1 GHz grade, from
# sign-off's power runs of both levels and the routed DEFs they read

POWER_TABLE ?= $(BUILD)/power/power_1100.rst
POWER_LABELS ?= "Release 1.1" "1.1 GHz grade"
POWER_SLICE_RUNS ?= $(SIGNOFF_OUT)/pce_slice_eco1 $(SIGNOFF_OUT)/pce_slice_1100
POWER_TOP_RUNS ?= $(SIGNOFF_OUT)/pce_top_eco1 $(SIGNOFF_OUT)/pce_top_1100
POWER_SLICE_DEFS ?= $(ECO_SLICE)/final.def $(GRADE_SLICE)/final.def
POWER_TOP_DEFS ?= $(BUILD)/flow/top/final.def $(GRADE_TOP)/final.def

.PHONY: power-table

power-table:
	python3 scripts/power_table.py --slice $(POWER_SLICE_RUNS) --top $(POWER_TOP_RUNS) \
	  --slice-def $(POWER_SLICE_DEFS) --top-def $(POWER_TOP_DEFS) --labels $(POWER_LABELS) -o $(POWER_TABLE)
