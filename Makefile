# Rysy-PCE build and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
include tools/simulator.mk
include tb/bench.mk
include formal/model.mk
include formal/proofs.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help test ci model-check views signoff signoff-slice signoff-top readme-images clean

help:
	@echo "make test       CI: lock, design, bench, mutants and coverage at both levels, slice flow"
	@echo "                through global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      every testbench run on the RTL"
	@echo "make model      protocol models of the generation check (outside CI)"
	@echo "make proofs     equivalence proofs of the mutants that no bench run can show"
	@echo "make views      hand-off layouts and views: both levels' GDS and DEF, the slice's LEF and Liberty"
	@echo "make signoff    both levels from a clean checkout to GDS, then sign-off"
	@echo "make readme-images  the README's layout pictures from the final layouts"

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

# The README's layout pictures: each level's final picture (flow/picture.tcl),
# reduced to 1400 and 600 pixels wide and 256 colours by ImageMagick.
readme-images: slice-final top-final
	convert $(BUILD)/flow/top/final.png -resize 1400x -colors 256 PNG8:doc/images/pce_top.png
	convert $(BUILD)/flow/slice/final.png -resize 600x -colors 256 PNG8:doc/images/pce_slice.png

clean:
	rm -rf $(BUILD)/*
