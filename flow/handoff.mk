# Rysy-PCE hand-off views of both levels, from the final layouts and from
# sign-off's netlists and extraction of them
#
# Sign-off's outputs serve only while its report lists the present final
# layout among its inputs, so every view of a level waits for that check.
# The views name the layouts in their recipes, never as prerequisites: make
# views must not lay a level out again, only find that sign-off is stale.

# Release 1.1, the ECO'd slice in the top's 1.0 layout, is the default
# hand-off; HANDOFF_RELEASE=1.0 (make views-1.0) writes release 1.0's into a
# folder of its own. The two share the top's layout. HANDOFF_RELEASE=1.2
# (make views-1.2) is the 1.1 GHz grade, with layouts of its own at both
# levels and its own constraints. HANDOFF_RELEASE=1.3 (make views-1.3) is the
# grade laid out again with spare cells, under the grade's constraints, and
# adds each level's spare-cell map. HANDOFF_RELEASE=1.4 (make views-1.4) is
# release 1.3's slice beside release 1.4's top, with both spare-cell maps.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.1)
VIEWS_DIR := $(BUILD)/views
HANDOFF_SLICE := $(BUILD)/eco/slice
HANDOFF_TOP := $(TOP_DIR)
HANDOFF_TOP_GDS := $(BUILD)/eco/top/final.gds
HANDOFF_CONFIG := _eco1
HANDOFF_SDC_TAG :=
else ifeq ($(HANDOFF_RELEASE),1.0)
VIEWS_DIR := $(BUILD)/views-1.0
HANDOFF_SLICE := $(SLICE_DIR)
HANDOFF_TOP := $(TOP_DIR)
HANDOFF_TOP_GDS := $(TOP_DIR)/final.gds
HANDOFF_CONFIG :=
HANDOFF_SDC_TAG :=
else ifeq ($(HANDOFF_RELEASE),1.2)
VIEWS_DIR := $(BUILD)/views-1.2
HANDOFF_SLICE := $(BUILD)/grade/slice
HANDOFF_TOP := $(BUILD)/grade/top
HANDOFF_TOP_GDS := $(HANDOFF_TOP)/final.gds
HANDOFF_CONFIG := _1100
HANDOFF_SDC_TAG := _1100
else ifeq ($(HANDOFF_RELEASE),1.3)
VIEWS_DIR := $(BUILD)/views-1.3
HANDOFF_SLICE := $(BUILD)/r13/slice
HANDOFF_TOP := $(BUILD)/r13/top
HANDOFF_TOP_GDS := $(HANDOFF_TOP)/final.gds
HANDOFF_CONFIG := _r13
HANDOFF_SDC_TAG := _1100
HANDOFF_SPARES := 1
else ifeq ($(HANDOFF_RELEASE),1.4)
VIEWS_DIR := $(BUILD)/views-1.4
HANDOFF_SLICE := $(BUILD)/r13/slice
HANDOFF_TOP := $(BUILD)/r14/top
HANDOFF_TOP_GDS := $(HANDOFF_TOP)/final.gds
HANDOFF_CONFIG := _r14
HANDOFF_SLICE_CONFIG := _r13
HANDOFF_SDC_TAG := _1100
HANDOFF_SPARES := 1
else
$(error HANDOFF_RELEASE is 1.1, 1.0, 1.2, 1.3 or 1.4, not $(HANDOFF_RELEASE))
endif
VIEWS_LOGS := $(VIEWS_DIR)/logs
SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 2
HANDOFF_PNR = $(subst -threads $(PCE_THREADS),-threads $(HANDOFF_THREADS),$(PNR))
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# sign-off's name of a corner
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# each level's sign-off outputs, and the layout sessions' settings
SLICE_SIGNOFF := $(SIGNOFF_OUT)/pce_slice$(or $(HANDOFF_SLICE_CONFIG),$(HANDOFF_CONFIG))
TOP_SIGNOFF := $(SIGNOFF_OUT)/pce_top$(HANDOFF_CONFIG)
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/views/pce_slice.lef \
  $(foreach corner,slow typical fast,$(HANDOFF_SLICE)/views/pce_slice_$(corner).lib)
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_SLICE_ENV = $(GRADE_SLICE_ENV)
HANDOFF_TOP_ENV = $(subst PCE_SLICE_VIEWS=$(GRADE_TOP_SLICE_VIEWS),PCE_SLICE_VIEWS=$(HANDOFF_SLICE)/views,$(GRADE_TOP_ENV))
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_SLICE_ENV = $(R13_SLICE_ENV)
HANDOFF_TOP_ENV = $(subst PCE_SLICE_VIEWS=$(R13_TOP_SLICE_VIEWS),PCE_SLICE_VIEWS=$(HANDOFF_SLICE)/views,$(R13_TOP_ENV))
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_SLICE_ENV = $(R13_SLICE_ENV)
HANDOFF_TOP_ENV = $(R14_TOP_ENV)
else
HANDOFF_SLICE_ENV = $(subst PCE_BUILD=$(SLICE_DIR),PCE_BUILD=$(HANDOFF_SLICE),$(SLICE_ENV))
HANDOFF_TOP_ENV = $(subst PCE_SLICE_VIEWS=$(SLICE_DIR)/views,PCE_SLICE_VIEWS=$(HANDOFF_SLICE)/views,$(TOP_ENV))
endif

# a level's constraints of the release: $(call handoff_sdc,DESIGN,MODE). The
# grade's files set the main period and source release 1.0's, so those are
# prerequisites of its SDC views too.
handoff_sdc = constraints/$(1)$(HANDOFF_SDC_TAG).$(2).sdc
HANDOFF_SDC_SOURCES := $(if $(HANDOFF_SDC_TAG),$(foreach design,pce_slice pce_top,\
  $(foreach mode,flow func shift,constraints/$(design).$(mode).sdc)))

# every view of a level: $(call level_views,DESIGN)
level_views = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v .pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc) \
  $(if $(HANDOFF_SPARES),.spares.tsv))
SLICE_HANDOFF := $(call level_views,pce_slice)
TOP_HANDOFF := $(call level_views,pce_top)

.PHONY: views-slice views-top views-check views-1.2 views-1.3 views-1.4

views-slice: $(SLICE_HANDOFF)
views-top: $(TOP_HANDOFF)
views-check: $(VIEWS_DIR)/checks.txt

views-1.2:
	$(MAKE) views HANDOFF_RELEASE=1.2

views-1.3:
	$(MAKE) views HANDOFF_RELEASE=1.3

views-1.4:
	$(MAKE) views integration-tables HANDOFF_RELEASE=1.4

$(SIGNOFF_OUT)/%:
	@echo "error: no sign-off output $@; run make signoff first"; exit 1

# sign-off's outputs against the present layouts, checked at every call; the
# stamp changes only with sign-off's report or the files it was made from
SLICE_SIGNED := $(HANDOFF_SLICE)/final.def $(HANDOFF_SLICE)/final.gds $(foreach mode,$(VIEW_MODES),$(call handoff_sdc,pce_slice,$(mode)))
TOP_SIGNED := $(HANDOFF_TOP)/final.def $(HANDOFF_TOP_GDS) $(HANDOFF_SLICE_VIEWS) $(foreach mode,$(VIEW_MODES),$(call handoff_sdc,pce_top,$(mode)))

$(VIEWS_DIR)/pce_slice/signoff.match: $(SLICE_SIGNOFF)/report.json scripts/signoff_inputs.py FORCE
	@python3 scripts/signoff_inputs.py --stamp $@ $< $(SLICE_SIGNED)

$(VIEWS_DIR)/pce_top/signoff.match: $(TOP_SIGNOFF)/report.json scripts/signoff_inputs.py FORCE
	@python3 scripts/signoff_inputs.py --stamp $@ $< $(TOP_SIGNED)

# views taken as they are: $(call copied_views,DESIGN,GDS,SIGNOFF)
define copied_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/signoff.match
	cp $(2) $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(3)/layout/final.v $(VIEWS_DIR)/$(1)/signoff.match
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).pg.v: $(3)/layout/final.pg.v $(VIEWS_DIR)/$(1)/signoff.match
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef: $(3)/parasitics/$(call corner_tag,$(corner)).spef $(VIEWS_DIR)/$(1)/signoff.match
	cp $$< $$@
)
endef

$(eval $(call copied_views,pce_slice,$(HANDOFF_SLICE)/final.gds,$(SLICE_SIGNOFF)))
$(eval $(call copied_views,pce_top,$(HANDOFF_TOP_GDS),$(TOP_SIGNOFF)))

# The slice's abstract and timing models are the ones that the top was laid
# out and signed off with, as the top's sign-off report shows.
$(VIEWS_DIR)/pce_slice/pce_slice.lef: $(VIEWS_DIR)/pce_top/signoff.match
	cp $(HANDOFF_SLICE)/views/pce_slice.lef $@

$(VIEWS_DIR)/pce_slice/pce_slice_%.lib: $(VIEWS_DIR)/pce_top/signoff.match
	cp $(HANDOFF_SLICE)/views/pce_slice_$*.lib $@

# The spare-cell map of a level: every spare cell of its final DEF with its
# master, place, orientation, tie net and, for a flop, its clock net. Given
# the list of spares that a metal-only fix used, it marks each used or free.
# The list is the fix's own output, so it is named in the recipe alone, as
# the layouts are, and the map follows it through the stamp of the DEF.
define spare_map
$(VIEWS_DIR)/$(1)/$(1).spares.tsv: $(VIEWS_DIR)/$(1)/signoff.match scripts/spare_map.py scripts/check_floorplan.py \
  scripts/check_spares.py
	python3 scripts/spare_map.py $(2)/final.def -o $$@$(if $(3), --used $(3))
endef

ifdef HANDOFF_SPARES
$(eval $(call spare_map,pce_slice,$(HANDOFF_SLICE)))
$(eval $(call spare_map,pce_top,$(HANDOFF_TOP)))
endif

# each mode's constraints, written out whole: $(call mode_sdc,DESIGN,LEVEL,SDC,OUT,FOR_MODEL)
define mode_sdc
$(4): $(3) $($(2)_SDC) $(HANDOFF_SDC_SOURCES) flow/handoff_sdc.tcl $(FLOW_COMMON) $(VIEWS_DIR)/$(1)/signoff.match
	@mkdir -p $(VIEWS_LOGS) $$(@D)
	$$(call run_stage,$(VIEWS_LOGS)/$$(notdir $$@).log,$$(HANDOFF_$(2)_ENV) PCE_THREADS=$(HANDOFF_THREADS) \
	  PCE_PARASITICS=$($(2)_SIGNOFF)/parasitics PCE_SDC=$(3) PCE_SDC_OUT=$$@ PCE_FOR_MODEL=$(5) \
	  $$(HANDOFF_PNR) flow/handoff_sdc.tcl)
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc,pce_slice,SLICE,$(call handoff_sdc,pce_slice,$(mode)),$(VIEWS_DIR)/pce_slice/pce_slice.$(mode).sdc,0)))
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc,pce_top,TOP,$(call handoff_sdc,pce_top,$(mode)),$(VIEWS_DIR)/pce_top/pce_top.$(mode).sdc,0)))

# The engine's timing model is written from its layout constraints, with
# scan_en free as in the slice's, so that it has the shift paths' arcs too.
TOP_MODEL_SDC := $(VIEWS_DIR)/model/pce_top.model.sdc
$(eval $(call mode_sdc,pce_top,TOP,$(call handoff_sdc,pce_top,flow),$(TOP_MODEL_SDC),1))

# the engine's timing model, one corner a session, and its abstract with the
# slow one
$(VIEWS_DIR)/pce_top/pce_top_slow.lib $(VIEWS_DIR)/pce_top/pce_top.lef &: $(TOP_MODEL_SDC) flow/handoff_model.tcl
	$(call run_stage,$(VIEWS_LOGS)/pce_top_slow.lib.log,$(HANDOFF_TOP_ENV) PCE_THREADS=$(HANDOFF_THREADS) PCE_CORNER=slow \
	  PCE_PARASITICS=$(TOP_SIGNOFF)/parasitics PCE_MODEL_SDC=$(TOP_MODEL_SDC) PCE_VIEWS=$(VIEWS_DIR)/pce_top \
	  $(HANDOFF_PNR) flow/handoff_model.tcl)

$(VIEWS_DIR)/pce_top/pce_top_typical.lib $(VIEWS_DIR)/pce_top/pce_top_fast.lib: $(VIEWS_DIR)/pce_top/pce_top_%.lib: \
  $(TOP_MODEL_SDC) flow/handoff_model.tcl
	$(call run_stage,$(VIEWS_LOGS)/$(notdir $@).log,$(HANDOFF_TOP_ENV) PCE_THREADS=$(HANDOFF_THREADS) PCE_CORNER=$* \
	  PCE_PARASITICS=$(TOP_SIGNOFF)/parasitics PCE_MODEL_SDC=$(TOP_MODEL_SDC) PCE_VIEWS=$(VIEWS_DIR)/pce_top \
	  $(HANDOFF_PNR) flow/handoff_model.tcl)

# Each level's views are read back in a fresh session a mode and corner,
# the engine on the slice's hand-off views, and its Liberty alone in one a
# corner; then they are held against each other.
# A session may fail: the check reports it.
VIEWS_CHECKS := $(VIEWS_DIR)/checks

# $(call readback,LEVEL,MODE,CORNER)
define readback
VIEWS_READBACK += $(VIEWS_CHECKS)/readback_pce_$(1)_$(2)_$(3).log
$(VIEWS_CHECKS)/readback_pce_$(1)_$(2)_$(3).log: $$(call level_views,pce_$(1)) $(SLICE_HANDOFF) scripts/check_views.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)
	@echo "  read back pce_$(1) $(2) $(3)"
	@PCE_LEVEL=$(1) PCE_BUILD=$(VIEWS_CHECKS) PCE_THREADS=$(HANDOFF_THREADS) PCE_VIEWS=$(VIEWS_DIR)/pce_$(1) \
	  PCE_SLICE_VIEWS=$(VIEWS_DIR)/pce_slice PCE_MODE=$(2) PCE_CORNER=$(3) \
	  $$(HANDOFF_PNR) scripts/check_views.tcl > $$@ 2>&1 || true
endef

$(foreach level,slice top,$(foreach mode,$(VIEW_MODES) liberty,$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call readback,$(level),$(mode),$(corner))))))

# The grade's engine must fit in the place of release 1.1's, so its abstract
# is also held pin by pin to that release's, which make views writes.
# Release 1.3's is held to release 1.2's in the same way, and release 1.4's
# to release 1.3's.
ifeq ($(HANDOFF_RELEASE),1.4)
VIEWS_PIN_RELEASE := 1.3
VIEWS_PIN_TARGET := views-1.3
VIEWS_PIN_REFERENCE ?= $(BUILD)/views-1.3/pce_top/pce_top.lef
else ifeq ($(HANDOFF_RELEASE),1.3)
VIEWS_PIN_RELEASE := 1.2
VIEWS_PIN_TARGET := views-1.2
VIEWS_PIN_REFERENCE ?= $(BUILD)/views-1.2/pce_top/pce_top.lef
else
VIEWS_PIN_RELEASE := 1.1
VIEWS_PIN_TARGET := views
VIEWS_PIN_REFERENCE ?= $(BUILD)/views/pce_top/pce_top.lef
endif
LEF_PIN_CHECK = python3 scripts/check_lef_pins.py --name "release $(VIEWS_PIN_RELEASE)" $(VIEWS_PIN_REFERENCE)

ifneq ($(filter 1.2 1.3 1.4,$(HANDOFF_RELEASE)),)
VIEWS_PIN_CHECK = $(LEF_PIN_CHECK) $(VIEWS_DIR)/pce_top/pce_top.lef
endif

# Release 1.4's engine GDS must hold release 1.3's slice, shape for shape:
# the two pce_slice cells are compared by XOR, hierarchically, layers that
# one of them lacks taken as empty.
HANDOFF_SLICE_GDS_CHECK = $(if $(filter 1.4,$(HANDOFF_RELEASE)),$(HANDOFF_SLICE)/final.gds)
GDS_SLICE_XOR = strmxor -l -u -n $(HANDOFF_THREADS) -ta pce_slice -tb pce_slice

ifneq ($(HANDOFF_RELEASE),1.1)
$(VIEWS_PIN_REFERENCE):
	@echo "error: no abstract of release $(VIEWS_PIN_RELEASE) ($@) to compare with; run make $(VIEWS_PIN_TARGET) first"; exit 1
endif

# each level's spare-cell map against its final DEF, both ways
SPARE_MAP_CHECK = --spare-map $(VIEWS_DIR)/pce_$$level/pce_$$level.spares.tsv \
  --def $$(if [ $$level = slice ]; then echo $(HANDOFF_SLICE); else echo $(HANDOFF_TOP); fi)/final.def

$(VIEWS_DIR)/checks.txt: $(VIEWS_READBACK) $(SLICE_HANDOFF) $(TOP_HANDOFF) scripts/check_views.py \
  $(if $(VIEWS_PIN_CHECK),$(VIEWS_PIN_REFERENCE) scripts/check_lef_pins.py) $(if $(HANDOFF_SPARES),scripts/spare_map.py)
	@failed=0; for level in slice top; do \
	  python3 scripts/check_views.py $$level --views $(VIEWS_DIR)/pce_$$level --logs $(VIEWS_CHECKS)$(if $(HANDOFF_SPARES), $(SPARE_MAP_CHECK)) || failed=1; \
	done > $@.new; $(if $(VIEWS_PIN_CHECK),{ $(VIEWS_PIN_CHECK) || failed=1; } >> $@.new; )$(if $(HANDOFF_SLICE_GDS_CHECK),\
	if $(GDS_SLICE_XOR) $(VIEWS_DIR)/pce_top/pce_top.gds $(HANDOFF_SLICE_GDS_CHECK) > $(VIEWS_CHECKS)/slice_gds.log 2>&1; then \
	  echo "pce_top GDS holds $(HANDOFF_SLICE_GDS_CHECK) as pce_slice: PASS"; \
	else echo "pce_top GDS holds $(HANDOFF_SLICE_GDS_CHECK) as pce_slice: FAIL ($(VIEWS_CHECKS)/slice_gds.log)"; failed=1; fi >> $@.new; )cat $@.new; \
	if [ $$failed = 0 ]; then mv $@.new $@; else echo "hand-off views: checks failed"; exit 1; fi

# The pin comparison on two faulty copies of release 1.1's abstract, which it
# must fail: two bus bits' pins swapped, and the clock pin moved 1.44 um along
# its edge. The abstract itself must pass. With HANDOFF_RELEASE=1.3 (make
# views-selftest-1.3) the copies are of release 1.2's abstract.
VIEWS_SELFTEST := $(CHECKS_DIR)/views-selftest$(if $(HANDOFF_SPARES),-$(HANDOFF_RELEASE))

# Release 1.3 adds the spare-cell map's cases on the slice's final DEF and
# map. The map's check must fail on a copy of the DEF with a spare flop
# moved 1.08 um east and on a copy of the map without a tie cell's row, and
# no map may be written from a DEF with a spare input on the next cluster's
# tie net. $(call spare_case,NAME,PATTERN,COMMAND)
spare_case = status=0; $(3) > $(VIEWS_SELFTEST)/$(1).log 2>&1 || status=$$?; \
  line=$$(grep -m1 -E '$(2)' $(VIEWS_SELFTEST)/$(1).log || true); \
  if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
    echo "caught  $(1)  $$line"; \
  else \
    echo "MISSED  $(1)  exit $$status, no line matching '$(2)' ($(VIEWS_SELFTEST)/$(1).log)"; missed=1; \
  fi;
spare_bad = python3 scripts/bad_inputs.py $(2) > $(VIEWS_SELFTEST)/$(1).bad.log 2>&1 \
  || { echo "MISSED  $(1)  bad input not made ($(VIEWS_SELFTEST)/$(1).bad.log)"; missed=1; };

VIEWS_SPARE_DEF := $(HANDOFF_SLICE)/final.def
VIEWS_SPARE_MAP := $(VIEWS_DIR)/pce_slice/pce_slice.spares.tsv
VIEWS_SPARE_CASES = \
  $(call spare_bad,flop-moved,move --instance spare_00_flop0 --east-um 1.08 $(VIEWS_SPARE_DEF) $(VIEWS_SELFTEST)/flop-moved.def) \
  $(call spare_case,flop-moved,^FAIL: spare_00_flop0 is at,python3 scripts/spare_map.py $(VIEWS_SELFTEST)/flop-moved.def --check $(VIEWS_SPARE_MAP)) \
  $(call spare_bad,tie-row-missing,replace --pattern '^spare_00_tie\t.*\n' --replacement '' $(VIEWS_SPARE_MAP) $(VIEWS_SELFTEST)/tie-row-missing.tsv) \
  $(call spare_case,tie-row-missing,^FAIL: spare_00_tie is in the DEF. not in the map,python3 scripts/spare_map.py $(VIEWS_SPARE_DEF) --check $(VIEWS_SELFTEST)/tie-row-missing.tsv) \
  $(call spare_bad,input-rewired,reconnect --instance spare_00_nand2 --pin B --net spare_01_lo $(VIEWS_SPARE_DEF) $(VIEWS_SELFTEST)/input-rewired.def) \
  $(call spare_case,input-rewired,spare_00_nand2/B is on spare_01_lo,python3 scripts/spare_map.py $(VIEWS_SELFTEST)/input-rewired.def -o $(VIEWS_SELFTEST)/input-rewired.tsv)

# Release 1.4's top map must fail against release 1.3's top DEF, which it
# was not written from, and the engine GDS against the grade's slice GDS.
VIEWS_TOP_SPARE_MAP := $(VIEWS_DIR)/pce_top/pce_top.spares.tsv
VIEWS_WRONG_DEF ?= $(BUILD)/r13/top/final.def
VIEWS_WRONG_SLICE_GDS ?= $(BUILD)/grade/slice/final.gds
VIEWS_SLICE_GDS_CASES = \
  $(call spare_case,wrong-def,spare cells in $(VIEWS_WRONG_DEF): FAIL,\
    python3 scripts/spare_map.py $(VIEWS_WRONG_DEF) --check $(VIEWS_TOP_SPARE_MAP)) \
  $(call spare_case,slice-gds,^ +[0-9]+/[0-9]+ ,\
    $(GDS_SLICE_XOR) $(VIEWS_DIR)/pce_top/pce_top.gds $(VIEWS_WRONG_SLICE_GDS))

.PHONY: views-selftest views-selftest-1.3 views-selftest-1.4

views-selftest-1.3:
	$(MAKE) views-selftest HANDOFF_RELEASE=1.3

views-selftest-1.4:
	$(MAKE) views-selftest HANDOFF_RELEASE=1.4

views-selftest: $(VIEWS_PIN_REFERENCE) scripts/check_lef_pins.py scripts/bad_inputs.py \
  $(if $(HANDOFF_SPARES),$(VIEWS_SPARE_MAP) scripts/spare_map.py) \
  $(if $(HANDOFF_SLICE_GDS_CHECK),$(VIEWS_TOP_SPARE_MAP) $(VIEWS_DIR)/pce_top/pce_top.gds)
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)
	@$(LEF_PIN_CHECK) $(VIEWS_PIN_REFERENCE) > $(VIEWS_SELFTEST)/reference.log \
	  || { cat $(VIEWS_SELFTEST)/reference.log; echo "views self-test: the reference fails against itself"; exit 1; }
	@python3 scripts/bad_inputs.py lef-swap --pins 'host_dsc_data[0]' 'host_dsc_data[1]' \
	  $(VIEWS_PIN_REFERENCE) $(VIEWS_SELFTEST)/swapped.lef
	@python3 scripts/bad_inputs.py lef-move --pin clk --east-um 1.44 $(VIEWS_PIN_REFERENCE) $(VIEWS_SELFTEST)/moved.lef
	@missed=0; for copy in swapped moved; do \
	  status=0; $(LEF_PIN_CHECK) $(VIEWS_SELFTEST)/$$copy.lef > $(VIEWS_SELFTEST)/$$copy.log || status=$$?; \
	  line=$$(grep -m1 '^pce_top LEF pin layers and shapes .*: FAIL' $(VIEWS_SELFTEST)/$$copy.log || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	    echo "caught  $$copy  $$line"; \
	  else \
	    echo "MISSED  $$copy  exit $$status, no failing shapes line ($(VIEWS_SELFTEST)/$$copy.log)"; missed=1; \
	  fi; \
	done; $(if $(HANDOFF_SPARES),$(VIEWS_SPARE_CASES) )$(if $(HANDOFF_SLICE_GDS_CHECK),$(VIEWS_SLICE_GDS_CASES) )exit $$missed

# the list of views with their sizes, digests and the commit they were made at
$(VIEWS_DIR)/manifest.tsv: $(VIEWS_DIR)/checks.txt scripts/views_manifest.py
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --release $(HANDOFF_RELEASE) \
	  --reports $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json $(SLICE_HANDOFF) $(TOP_HANDOFF) > $@.new
	@mv $@.new $@
	@column -t -s '	' $@

# the engine's pins by edge and its scan chains, as tables that the
# integration notes include, from the final DEF and the hand-off netlists
# (the grade's and releases 1.3's and 1.4's chains are stitched anew, so
# their scan tables have names of their own)
INTEGRATION_SUFFIX := $(if $(filter 1.2,$(HANDOFF_RELEASE)),_1100)$(if $(filter 1.3,$(HANDOFF_RELEASE)),_r13)$(if \
  $(filter 1.4,$(HANDOFF_RELEASE)),_r14)
INTEGRATION_TABLES := doc/generated/integration_pins$(INTEGRATION_SUFFIX).rst \
  doc/generated/integration_scan$(INTEGRATION_SUFFIX).rst

.PHONY: integration-tables

integration-tables: $(VIEWS_DIR)/pce_top/signoff.match $(VIEWS_DIR)/pce_top/pce_top.v $(VIEWS_DIR)/pce_slice/pce_slice.v
	@mkdir -p doc/generated
	python3 scripts/integration_tables.py --def $(HANDOFF_TOP)/final.def \
	  --netlists $(VIEWS_DIR)/pce_top/pce_top.v $(VIEWS_DIR)/pce_slice/pce_slice.v \
	  --pins-out $(word 1,$(INTEGRATION_TABLES)) --scan-out $(word 2,$(INTEGRATION_TABLES))
