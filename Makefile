# Rysy-PCE build and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
include tools/simulator.mk
include tb/bench.mk
include formal/model.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help test ci model-check views signoff signoff-slice signoff-top clean

help:
	@echo "make test       CI: lock, design, bench, mutants and coverage at both levels, slice flow"
	@echo "                through global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      every testbench run on the RTL"
	@echo "make model      protocol models of the generation check (outside CI)"
	@echo "make views      hand-off layouts and views: both levels' GDS and DEF, the slice's LEF and Liberty"
	@echo "make signoff    both levels from a clean checkout to GDS, then sign-off"

# CI entry point
test: ci

ci:
	scripts/ci.sh

# model self-test
model-check:
	python3 model/test_model.py

views: slice-final slice-views top-final

# The slice's drop run is fed where the top's via stacks land, so the top is
# laid out before the slice is signed off. Sign-off writes each level's final
# netlist and SPEF, which the flat-timing check then reads. A run that is to
# renew runs/signoff.csv is made with SIGNOFF_FLAGS=--record.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: signoff-top
	$(MAKE) -k checks

signoff-slice: slice-final top-final slice-power-sources
	signoff run signoff/pce_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice
	signoff run signoff/pce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/*
