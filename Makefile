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
include flow/handoff.mk
include eco/eco.mk
include flow/grade.mk
include flow/r13.mk
include eco/metal.mk
include flow/r14.mk
include scripts/power.mk

.PHONY: help test ci model-check views views-1.0 signoff signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1 \
  signoff-slice-1100 signoff-top-1100 signoff-slice-r13 signoff-top-r13 signoff-top-r14 release release-1.0 release-1100 release-slice release-top release-slice-eco1 \
  release-top-eco1 release-slice-1100 release-top-1100 release-r13 release-slice-r13 release-top-r13 \
  release-r14 release-top-r14 readme-images clean

help:
	@echo "make test       CI: lock, design, bench, mutants and coverage at both levels, of release 1.0"
	@echo "                and of the patched 1.1, slice flow through global placement, equivalence,"
	@echo "                early sign-off, floorplan check"
	@echo "make bench      every testbench run on the RTL"
	@echo "make model      protocol models of the generation check (outside CI)"
	@echo "make proofs     equivalence proofs of the mutants that no bench run can show"
	@echo "make views      hand-off views of release 1.1 into build/views, from the layouts that"
	@echo "                make signoff left: GDS, LEF, Liberty, netlists, SPEF and SDC, checked"
	@echo "make views-1.0  the same of release 1.0, into build/views-1.0"
	@echo "make views-1.2  the same of release 1.2, the 1.1 GHz grade, into build/views-1.2; its engine's"
	@echo "                LEF is also held pin by pin to release 1.1's, so make views comes first"
	@echo "make views-selftest  the grade's pin comparison run on faulty copies of release 1.1's"
	@echo "                engine LEF, which it must fail"
	@echo "make views-1.4  the views of release 1.4 into build/views-1.4, with both spare-cell maps and"
	@echo "                its integration tables; make views-1.3 comes first"
	@echo "make views-selftest-1.4  the same faulty copies, and a wrong spare-cell map and slice GDS"
	@echo "make integration-tables  the engine's pin order and scan chains for doc/integration.rst"
	@echo "make signoff    both levels of release 1.0 from a clean checkout to GDS, then the 1.1 ECO,"
	@echo "                both levels of the 1.1 GHz grade (release 1.2) and of release 1.3, release 1.4's"
	@echo "                top, sign-off of all nine configurations and the own checks on the five releases"
	@echo "make checks-eco1  the own checks on the 1.1 layouts alone (make checks: on 1.0)"
	@echo "make checks-1100  the own checks on the 1.1 GHz grade, at its period"
	@echo "make checks-r13  the own checks on release 1.3 at the grade's period, with the spare cells of"
	@echo "                both levels and the trim figures of the top's tree"
	@echo "make checks-r14  the same on release 1.4, with the routed top held to its blocks and chains"
	@echo "make release    sign-off of release 1.1 under the release bars, into build/release"
	@echo "make release-1.0  the same of release 1.0"
	@echo "make release-1100  the same of release 1.2, the 1.1 GHz grade"
	@echo "make release-r13  the same of release 1.3, the grade with spare cells"
	@echo "make release-r14  the same of release 1.4: release 1.3's slice and the top with slice fencing"
	@echo "make eco-metal-rehearsal  the metal-only ECO stage on release 1.3's routed slice with the"
	@echo "                rehearsal patch, in build/r13eco (not a release; make eco-metal-signoff judges it)"
	@echo "make readme-images  the README's layout pictures from the final layouts"
	@echo "make checks-selftest  every own check run on a faulty copy of its input, which it must fail"
	@echo "make checks-r14-selftest  release 1.3's cases on release 1.4's layouts"
	@echo "make power-table-r14  power at TT of release 1.4 beside release 1.3, into runs/power_r14.rst"

# CI entry point
test: ci

ci:
	scripts/ci.sh

# model self-test
model-check:
	python3 model/test_model.py

views: $(VIEWS_DIR)/manifest.tsv

views-1.0:
	$(MAKE) views HANDOFF_RELEASE=1.0

# make -j2 signoff builds releases 1.3 and 1.4 beside the chain of releases 1.0 to
# 1.2; the feed points of releases 1.0 and 1.1 are made in the recipes, after
# the layouts they read. The own checks run one at a time.
# The slice's drop run is fed where the top's via stacks land, so the top is
# laid out before the slice is signed off; the top's is fed at the bump sites
# of the assumed bump map. Sign-off writes each level's final
# netlist and SPEF, which the flat-timing check then reads. A run that is to
# renew runs/signoff.csv is made with SIGNOFF_FLAGS=--record. The file keeps
# the figures of each configuration under its own name, so such a run renews
# the rows of all nine.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: signoff-top signoff-top-eco1 signoff-top-1100 signoff-top-r13 signoff-top-r14
	$(MAKE) -j1 -k checks checks-eco1 checks-1100 checks-r13 checks-r14

signoff-slice: slice-final top-final
	$(MAKE) slice-power-sources
	signoff run signoff/pce_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice
	$(MAKE) top-power-sources
	signoff run signoff/pce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.1 is laid out as an ECO on the routed 1.0 slice, and the top's
# 1.0 layout takes the ECO'd slice. The slice's feed points are unchanged.
signoff-slice-eco1: signoff-top eco-slice-final eco-slice-views eco-top-final
	$(MAKE) slice-power-sources
	signoff run signoff/pce_slice_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco1: signoff-slice-eco1 $(ECO_TOP)/synth.v
	$(MAKE) top-power-sources
	signoff run signoff/pce_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.2, the 1.1 GHz grade, is laid out anew from release 1.1's
# patched sources; its slice is fed where the grade's own top lands its vias.
signoff-slice-1100: signoff-top-eco1 grade-slice-final grade-top-final grade-slice-power-sources
	signoff run signoff/pce_slice_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-1100: signoff-slice-1100 grade-top-power-sources
	signoff run signoff/pce_top_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.3 lays the grade out again with spare cells, from the grade's
# netlists; its slice is fed where release 1.3's own top lands its vias.
signoff-slice-r13: r13-slice-final r13-top-final r13-slice-power-sources
	signoff run signoff/pce_slice_r13.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-r13: signoff-slice-r13 r13-top-power-sources
	signoff run signoff/pce_top_r13.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.4's top is laid out again beside release 1.3's slice, and fed
# at the bump sites of its own straps.
signoff-top-r14: signoff-slice-r13 r14-top-final r14-top-power-sources
	signoff run signoff/pce_top_r14.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The release run applies the release bars, under which an item of
# signoff/pending fails, and writes each level's reports and outputs into a
# folder of its own, so that the last development run in build/signoff stays.
# make views SIGNOFF_OUT=$(RELEASE_OUT) takes the views from it, and make
# checks-eco1 SIGNOFF_OUT=$(RELEASE_OUT) runs the own checks on it.
RELEASE_OUT := $(BUILD)/release

release: release-top-eco1

release-1.0: release-top

release-1100: release-top-1100

release-r13: release-top-r13

release-r14: release-top-r14

release-slice-r13: r13-slice-final r13-top-final r13-slice-power-sources
	signoff run signoff/pce_slice_r13.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_slice_r13 $(SIGNOFF_FLAGS)

release-top-r13: release-slice-r13 r13-top-power-sources
	signoff run signoff/pce_top_r13.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_top_r13 $(SIGNOFF_FLAGS)

release-top-r14: release-slice-r13 r14-top-final r14-top-power-sources
	signoff run signoff/pce_top_r14.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_top_r14 $(SIGNOFF_FLAGS)

release-slice-1100: grade-slice-final grade-top-final grade-slice-power-sources
	signoff run signoff/pce_slice_1100.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_slice_1100 $(SIGNOFF_FLAGS)

release-top-1100: release-slice-1100 grade-top-power-sources
	signoff run signoff/pce_top_1100.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_top_1100 $(SIGNOFF_FLAGS)

release-slice-eco1: eco-slice-final eco-slice-views eco-top-final slice-power-sources
	signoff run signoff/pce_slice_eco1.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_slice_eco1 $(SIGNOFF_FLAGS)

release-top-eco1: release-slice-eco1 top-power-sources $(ECO_TOP)/synth.v
	signoff run signoff/pce_top_eco1.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_top_eco1 $(SIGNOFF_FLAGS)

release-slice: slice-final top-final slice-power-sources
	signoff run signoff/pce_slice.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_slice $(SIGNOFF_FLAGS)

release-top: release-slice
	signoff run signoff/pce_top.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/pce_top $(SIGNOFF_FLAGS)

# The README's layout pictures: each level's final picture (flow/picture.tcl),
# the grade's top and release 1.3's beside release 1.1's, the slice's of release 1.1, reduced
# to 1400 and 600 pixels wide and 256 colours by ImageMagick, the H-tree's
# routed wires from the top's final DEF, and the cells that the ECO added.
readme-images: eco-slice-final top-final eco-figure grade-top-final r13-top-final r14-top-final
	convert $(BUILD)/flow/top/final.png -resize 1400x -colors 256 PNG8:doc/images/pce_top.png
	convert $(GRADE_TOP)/final.png -resize 1400x -colors 256 PNG8:doc/images/pce_top_1100.png
	convert $(R13_TOP)/final.png -resize 1400x -colors 256 PNG8:doc/images/pce_top_r13.png
	convert $(R14_TOP)/final.png -resize 1400x -colors 256 PNG8:doc/images/pce_top_r14.png
	convert $(ECO_SLICE)/final.png -resize 600x -colors 256 PNG8:doc/images/pce_slice.png
	python3 scripts/htree_figure.py $(BUILD)/flow/top/final.def -o $(BUILD)/htree.svg \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(BUILD)/flow/slice/views/pce_slice.lef
	convert $(BUILD)/htree.svg -resize 1400x -colors 256 PNG8:doc/images/htree.png

clean:
	rm -rf $(BUILD)/*
