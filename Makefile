SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
# the tools take several threads each, so one job runs at a time
.NOTPARALLEL:

include tools/tools.mk
include tools/bet_top.mk
include ci.mk

PART := bet_part
PART_BUILD ?= build/$(PART)
RTL_DIR ?= rtl
PART_RTL := $(addprefix $(RTL_DIR)/,bet_clock_gate.sv bet_sync.sv bet_reset_sync.sv \
  bet_sram_128x64.sv bet_bank.sv bet_ingress.sv bet_update.sv bet_aging.sv \
  bet_tracker.sv bet_dump_rd.sv bet_part.sv)
PART_RTL += $(PART_GRADE_RTL)
PART_HEADERS := $(RTL_DIR)/bet_params.vh
PART_SETUP := flow/$(PART)/setup.tcl
PART_SDC := $(wildcard constraints/$(PART).*.sdc) $(PART_GRADE_SDC)
FLOW_LIB := $(wildcard flow/lib/*.tcl)
LOGS := $(PART_BUILD)/logs
export BUILD_DIR := $(PART_BUILD)

PART_VIEWS := $(PART_BUILD)/views
VIEW_CORNERS := slow typical fast

.PHONY: synth floorplan place picture equiv early check-floorplan ci-flow clean-part \
  cts route final views pictures part-checks

synth: $(PART_BUILD)/1_synth.v
floorplan: $(PART_BUILD)/2_floorplan.odb
place: $(PART_BUILD)/3_place.odb
picture: $(PART_BUILD)/3_place.png
cts: $(PART_BUILD)/4_cts.odb
route: $(PART_BUILD)/5_route.odb
final: $(PART_BUILD)/6_final.gds
views: $(PART_VIEWS)/$(PART).lef $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/$(PART).$(corner).lib)
pictures: $(foreach stage,3_place 4_cts 5_route 6_final,$(PART_BUILD)/$(stage).png) $(PART_BUILD)/6_final.mouth.png
equiv: $(PART_BUILD)/equiv/passed
early: $(PART_BUILD)/early.passed
check-floorplan: $(PART_BUILD)/3_place.def
	scripts/check_floorplan.py --setup $(PART_SETUP) --def $<

# stages
$(PART_BUILD)/1_synth.v: $(PART_RTL) $(PART_HEADERS) $(PART_SDC) $(PART_SETUP) $(SYNTH_SCRIPT)
	mkdir -p $(LOGS)
	$(call synthesize,$(PART),$(RTL_DIR),$(PART_RTL),$(LOGS)/1_synth.log)

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/1_synth.v flow/$(PART)/floorplan.tcl $(PART_SETUP) $(PART_SDC) $(FLOW_LIB)
	$(call place_and_route,flow/$(PART)/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(PART_BUILD)/3_place.odb: $(PART_BUILD)/2_floorplan.odb flow/$(PART)/place.tcl $(PART_SETUP) $(PART_SDC) $(FLOW_LIB)
	$(call place_and_route,flow/$(PART)/place.tcl,$(LOGS)/3_place.log)

$(PART_BUILD)/4_cts.odb: $(PART_BUILD)/3_place.odb flow/$(PART)/clock.tcl $(PART_SETUP) $(PART_SDC) $(FLOW_LIB)
	$(call place_and_route,flow/$(PART)/clock.tcl,$(LOGS)/4_cts.log)

$(PART_BUILD)/5_route.odb: $(PART_BUILD)/4_cts.odb flow/$(PART)/route.tcl $(PART_SETUP) $(PART_SDC) $(FLOW_LIB)
	$(call place_and_route,flow/$(PART)/route.tcl,$(LOGS)/5_route.log)

$(PART_BUILD)/6_final.odb: $(PART_BUILD)/5_route.odb flow/$(PART)/final.tcl flow/lib/stream_gds.py $(PART_SETUP) $(PART_SDC) $(FLOW_LIB)
	$(call place_and_route,flow/$(PART)/final.tcl,$(LOGS)/6_final.log)

$(PART_BUILD)/2_floorplan.def: $(PART_BUILD)/2_floorplan.odb ;
$(PART_BUILD)/3_place.def $(PART_BUILD)/3_place.v: $(PART_BUILD)/3_place.odb ;
$(PART_BUILD)/4_cts.def: $(PART_BUILD)/4_cts.odb ;
$(PART_BUILD)/5_route.def: $(PART_BUILD)/5_route.odb ;
$(PART_BUILD)/6_final.def $(PART_BUILD)/6_final.v $(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.odb ;

# views for the top, one corner a session
$(PART_VIEWS)/$(PART).%.lib: $(PART_BUILD)/6_final.odb flow/$(PART)/views.tcl constraints/$(PART).views.sdc constraints/$(PART).common.sdc \
  $(PART_VIEWS_SPEF)
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call place_and_route,flow/$(PART)/views.tcl,$(LOGS)/views.$*.log)

$(PART_VIEWS)/$(PART).lef: $(PART_VIEWS)/$(PART).slow.lib ;

$(PART_BUILD)/%.png: $(PART_BUILD)/%.def flow/$(PART)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/$(PART)/picture.tcl > $(LOGS)/$*.png.log

$(PART_BUILD)/6_final.mouth.png: $(PART_BUILD)/6_final.def flow/$(PART)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_MOUTH=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/$(PART)/picture.tcl > $(LOGS)/6_final.mouth.png.log

# checks
$(PART_BUILD)/equiv/passed: $(PART_BUILD)/3_place.v $(PART_BUILD)/1_synth.v $(EQUIV_FILES)
	$(call prove_equivalent,$(PART),$<,$(PART_BUILD)/synth_stages,$(@D),$(RTL_DIR),$(PART_RTL),$(LOGS)/equiv.log)
	touch $@

$(PART_BUILD)/early.passed: $(PART_BUILD)/3_place.def signoff/$(PART).toml signoff/$(PART).limits.toml designs/$(PART).json $(PART_SDC)
	signoff run signoff/$(PART).toml --early $< 2>&1 | tee $(LOGS)/early.log
	grep -q '^SIGNOFF PARTIAL' $(LOGS)/early.log
	touch $@

ci-flow: place equiv early check-floorplan

# the specification's targets that sign-off does not measure
part-checks: $(PART_BUILD)/2_floorplan.def $(PART_BUILD)/6_final.def $(PART_BUILD)/6_final.v
	scripts/check_utilization.py --setup $(PART_SETUP) --def $(PART_BUILD)/2_floorplan.def
	scripts/check_slvt.py --setup $(PART_SETUP) --def $(PART_BUILD)/6_final.def
	scripts/count_bank_hold_buffers.py --setup $(PART_SETUP) --def $(PART_BUILD)/6_final.def
	MODE=func sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $(LOGS)/bank_clock_slew.func.log 2>&1 || \
	  { grep '^bank clock slew\|rror' $(LOGS)/bank_clock_slew.func.log; exit 1; }
	grep '^bank clock slew' $(LOGS)/bank_clock_slew.func.log
	MODE=shift sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $(LOGS)/bank_clock_slew.shift.log 2>&1 || \
	  { grep '^bank clock slew\|rror' $(LOGS)/bank_clock_slew.shift.log; exit 1; }
	grep '^bank clock slew' $(LOGS)/bank_clock_slew.shift.log

clean-part:
	rm -rf $(PART_BUILD)

# sign-off from a clean checkout
# both levels are built to GDS, each by its own make, since the top's rules
# find the partition's databases when make reads them; then the sign-off
# command runs at each level and the project's own checks follow, every step
# running even after a failure, and the target fails if any step did
SIGNOFF_JOBS ?= 10
.PHONY: signoff layouts own-checks top-checks reset-x-final handoff

layouts:
	$(MAKE) final views pictures
	$(MAKE) bet_top-gds bet_top-pictures
	$(MAKE) eco
	$(MAKE) grade-top
	$(MAKE) compact-top
	$(MAKE) spare
	$(MAKE) revision revised-synth
	$(MAKE) meco

# an open item ends the command's run with exit 0, so each level's verdict is
# read from its last line, and only SIGNOFF PASS counts
signoff: layouts
	mkdir -p build/logs
	failed=""; \
	for level in $(PART) bet_top $(PART)_eco bet_top_eco $(PART)_900 bet_top_900 $(PART)_compact bet_top_compact \
	  $(PART)_spare bet_top_spare $(PART)_meco bet_top_meco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/logs/signoff.$$level.log || true; \
	  tail -1 build/logs/signoff.$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	$(MAKE) -k own-checks 2>&1 | tee build/logs/own-checks.log || failed="$$failed own-checks"; \
	$(MAKE) -k eco-checks 2>&1 | tee build/logs/eco-checks.log || failed="$$failed eco-checks"; \
	$(MAKE) -k grade-checks 2>&1 | tee build/logs/grade-checks.log || failed="$$failed grade-checks"; \
	$(MAKE) -k compact-checks 2>&1 | tee build/logs/compact-checks.log || failed="$$failed compact-checks"; \
	$(MAKE) -k spare-checks 2>&1 | tee build/logs/spare-checks.log || failed="$$failed spare-checks"; \
	$(MAKE) -k meco-checks 2>&1 | tee build/logs/meco-checks.log || failed="$$failed meco-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: all twelve levels and the own checks pass"

# the specification's targets that sign-off does not measure
own-checks: part-checks top-checks bet_top-flat bet_top-scan reset-x-final

top-checks: build/bet_top/6_final.def
	scripts/check_slvt.py --setup flow/bet_top/setup.tcl --def $<
	scripts/check_channels.py --setup flow/bet_top/setup.tcl --def $<
	scripts/check_ir_split.py build/signoff/$(PART)/report.json build/signoff/bet_top/report.json

reset-x-final: build/bet_top/6_final.v $(PART_BUILD)/6_final.v
	RESET_X_BUILD=build/reset_x_final tools/reset_x.sh $^


# the kit update, built from the installed kit; the frozen layouts hold banned
# cells until the ECO replaces them, so the count is not part of sign-off
KIT := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := build/kit_update
.PHONY: kit-update banned-cells

kit-update: $(KIT_UPDATE)/banned_cells.txt

$(KIT_UPDATE)/banned_cells.txt: scripts/kit_update.py scripts/check_floorplan.py \
  $(PART_SETUP) flow/bet_top/setup.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules
	python3 scripts/kit_update.py $(KIT_UPDATE)

banned-cells: $(KIT_UPDATE)/banned_cells.txt $(PART_BUILD)/6_final.def build/bet_top/6_final.def
	failed=0; \
	for layout in $(PART_BUILD)/6_final.def build/bet_top/6_final.def; do \
	  echo "$$layout"; python3 scripts/count_banned.py $< $$layout || failed=1; \
	done; \
	exit $$failed

# the top's supply feed points for sign-off, written from the floorplan
# settings and the partition's floorplan; the check fails on a stale copy
POWER_SOURCES := signoff/bet_top.power.toml
POWER_SOURCES_FRESH := build/power_sources/bet_top.power.toml
.PHONY: power-sources check-power-sources

power-sources: $(PART_BUILD)/2_floorplan.def
	python3 scripts/power_sources.py --partition-def $< --output $(POWER_SOURCES)

check-power-sources: $(PART_BUILD)/2_floorplan.def
	mkdir -p $(dir $(POWER_SOURCES_FRESH))
	python3 scripts/power_sources.py --partition-def $< --output $(POWER_SOURCES_FRESH)
	diff -u $(POWER_SOURCES) $(POWER_SOURCES_FRESH) || { echo "$(POWER_SOURCES) is stale: run make power-sources"; exit 1; }

ci-flow: check-power-sources

# the kit-update ECO of each level, on its frozen routed layout
# the top's ECO reads the partition ECO's views, and streams its layout
PART_ECO := build/$(PART)_eco
TOP_ECO := build/bet_top_eco
ECO_KIT := $(KIT_UPDATE)/banned_cells.txt
ECO_PART_VIEWS := $(PART_ECO)/views/$(PART).lef $(foreach corner,$(VIEW_CORNERS),$(PART_ECO)/views/$(PART).$(corner).lib)
.PHONY: eco eco-part eco-top eco-pictures

eco: eco-part eco-top eco-pictures
eco-part: $(PART_ECO)/6_final.gds $(ECO_PART_VIEWS)
eco-top: $(TOP_ECO)/6_final.gds
eco-pictures: $(PART_ECO)/6_final.png $(TOP_ECO)/6_final.png

$(PART_ECO)/5_route.odb: $(PART_BUILD)/6_final.odb $(ECO_KIT) flow/$(PART)/eco.tcl $(PART_SETUP) $(PART_SDC) $(FLOW_LIB)
	mkdir -p $(PART_ECO)/logs
	$(call place_and_route,flow/$(PART)/eco.tcl,$(PART_ECO)/logs/5_route.log)

$(PART_ECO)/6_final.odb: $(PART_ECO)/5_route.odb flow/$(PART)/eco_final.tcl flow/lib/stream_gds.py
	$(call place_and_route,flow/$(PART)/eco_final.tcl,$(PART_ECO)/logs/6_final.log)

$(PART_ECO)/6_final.def $(PART_ECO)/6_final.v $(PART_ECO)/6_final.gds $(PART_ECO)/6_final.spef: $(PART_ECO)/6_final.odb ;

$(PART_ECO)/views/$(PART).%.lib: $(PART_ECO)/6_final.odb flow/$(PART)/eco_views.tcl constraints/$(PART).views.sdc constraints/$(PART).common.sdc
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call place_and_route,flow/$(PART)/eco_views.tcl,$(PART_ECO)/logs/views.$*.log)

$(PART_ECO)/views/$(PART).lef: $(PART_ECO)/views/$(PART).slow.lib ;

$(TOP_ECO)/5_route.odb: build/bet_top/6_final.odb $(ECO_PART_VIEWS) $(ECO_KIT) flow/bet_top/eco.tcl flow/bet_top/setup.tcl $(BET_TOP_SDC) $(FLOW_LIB)
	mkdir -p $(TOP_ECO)/logs
	$(call place_and_route,flow/bet_top/eco.tcl,$(TOP_ECO)/logs/5_route.log)

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/5_route.odb $(PART_ECO)/6_final.gds flow/bet_top/eco_final.tcl flow/lib/stream_gds.py
	$(call place_and_route,flow/bet_top/eco_final.tcl,$(TOP_ECO)/logs/6_final.log)

$(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.spef: $(TOP_ECO)/6_final.odb ;

$(PART_ECO)/6_final.png: $(PART_ECO)/6_final.def flow/$(PART)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/$(PART)/picture.tcl > $(PART_ECO)/logs/6_final.png.log

$(TOP_ECO)/6_final.png: $(TOP_ECO)/6_final.def flow/bet_top/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 flow/bet_top/picture.tcl > $(TOP_ECO)/logs/6_final.png.log 2>&1

# the ECO's own targets: no banned cell, the frozen macros, outline and pins,
# the change count, and the specification's targets again on the ECO layouts
# (the starting utilization belongs to the floorplan, which the ECO keeps)
.PHONY: eco-checks eco-part-checks eco-top-checks reset-x-eco

eco-checks: eco-part-checks eco-top-checks eco-flat eco-scan reset-x-eco

eco-part-checks: $(PART_ECO)/6_final.def $(PART_ECO)/6_final.v $(ECO_KIT)
	python3 scripts/count_banned.py $(ECO_KIT) $(PART_ECO)/6_final.def
	python3 scripts/check_frozen_layout.py $(PART_BUILD)/6_final.def $(PART_ECO)/6_final.def
	python3 scripts/count_eco_changes.py $(PART_BUILD)/6_final.def $(PART_ECO)/6_final.def --banned $(ECO_KIT)
	scripts/check_slvt.py --setup $(PART_SETUP) --def $(PART_ECO)/6_final.def
	scripts/count_bank_hold_buffers.py --setup $(PART_SETUP) --def $(PART_ECO)/6_final.def
	for mode in func shift; do \
	  log=$(PART_ECO)/logs/bank_clock_slew.$$mode.log; \
	  BUILD_DIR=$(PART_ECO) KIT_DIR=$(KIT_UPDATE) MODE=$$mode sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $$log 2>&1 || \
	    { grep '^bank clock slew\|rror' $$log; exit 1; }; \
	  grep '^bank clock slew' $$log; \
	done

eco-top-checks: $(TOP_ECO)/6_final.def $(ECO_KIT)
	python3 scripts/count_banned.py $(ECO_KIT) $(TOP_ECO)/6_final.def
	python3 scripts/check_frozen_layout.py build/bet_top/6_final.def $(TOP_ECO)/6_final.def
	python3 scripts/count_eco_changes.py build/bet_top/6_final.def $(TOP_ECO)/6_final.def --banned $(ECO_KIT)
	scripts/check_slvt.py --setup flow/bet_top/setup.tcl --def $(TOP_ECO)/6_final.def
	scripts/check_channels.py --setup flow/bet_top/setup.tcl --def $(TOP_ECO)/6_final.def
	scripts/check_ir_split.py build/signoff/$(PART)_eco/report.json build/signoff/bet_top_eco/report.json

reset-x-eco: $(TOP_ECO)/6_final.v $(PART_ECO)/6_final.v
	RESET_X_BUILD=build/reset_x_eco tools/reset_x.sh $^

# views for chip integration, of the frozen design and of its ECO: each
# level's layout, netlist, parasitics and constraints by mode, and the
# partition's abstract and timing views (the top's own as well); the
# parasitics are those of the open extractor, as sign-off extracts them, and
# serve every corner, since the kit has one set of rules
HANDOFF := build/handoff
TOP_ECO_VIEWS := $(addprefix $(TOP_ECO)/views/bet_top.,lef slow.lib typical.lib fast.lib)

$(TOP_ECO)/views/bet_top.%.lib: $(TOP_ECO)/6_final.odb flow/bet_top/eco_views.tcl constraints/bet_top.views.sdc \
  constraints/bet_top.common.sdc $(ECO_PART_VIEWS)
	VIEW_CORNER=$* $(call place_and_route,flow/bet_top/eco_views.tcl,$(TOP_ECO)/logs/own_views_$*.log)

$(TOP_ECO)/views/bet_top.lef: $(TOP_ECO)/views/bet_top.slow.lib ;

# $(call handoff_level,set,level,build,views,flat)
handoff_level = mkdir -p $(HANDOFF)/$(1)/$(2)/constraints; \
  cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds; \
  cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v; \
  cp $(5)/$(2).spef $(HANDOFF)/$(1)/$(2)/$(2).spef; \
  cp $(4)/$(2).lef $(4)/$(2).slow.lib $(4)/$(2).typical.lib $(4)/$(2).fast.lib $(HANDOFF)/$(1)/$(2)/; \
  cp $$(ls constraints/$(2).*.sdc | grep -v '\.flow\.sdc$$') $(HANDOFF)/$(1)/$(2)/constraints/

# the grade's sets take its own functional and view constraints
# $(call handoff_grade_sdc,level)
handoff_grade_sdc = rm -f $(HANDOFF)/grade/$(1)/constraints/*; \
  cp constraints/$(1)_900.func.sdc constraints/$(1)_900.views.sdc constraints/$(1).shift.sdc \
    constraints/$(1).common.sdc constraints/$(1).drive.sdc $(HANDOFF)/grade/$(1)/constraints/

handoff: layouts
	$(MAKE) bet_top-own-views $(TOP_ECO_VIEWS) build/bet_top/flat/bet_top.spef build/bet_top/flat/bet_part.spef \
	  $(TOP_ECO)/flat/bet_top.spef $(TOP_ECO)/flat/bet_part.spef
	$(MAKE) grade-top-views compact-top-views
	$(MAKE) $(SPARE_TOP_VIEWS) spare-flat
	$(MAKE) $(MECO_TOP_VIEWS) meco-flat meco-masks
	rm -rf $(HANDOFF)
	$(call handoff_level,frozen,$(PART),$(PART_BUILD),$(PART_VIEWS),build/bet_top/flat)
	$(call handoff_level,frozen,bet_top,build/bet_top,build/bet_top/views,build/bet_top/flat)
	$(call handoff_level,eco,$(PART),$(PART_ECO),$(PART_ECO)/views,$(TOP_ECO)/flat)
	$(call handoff_level,eco,bet_top,$(TOP_ECO),$(TOP_ECO)/views,$(TOP_ECO)/flat)
	$(call handoff_level,grade,$(PART),$(GRADE_PART),$(GRADE_PART)/views,$(GRADE_FLAT))
	$(call handoff_level,grade,bet_top,$(GRADE_TOP),$(GRADE_TOP)/views,$(GRADE_FLAT))
	$(call handoff_level,compact,$(PART),$(COMPACT_PART),$(COMPACT_PART)/views,$(COMPACT_FLAT))
	$(call handoff_level,compact,bet_top,$(COMPACT_TOP),$(COMPACT_TOP)/views,$(COMPACT_FLAT))
	$(call handoff_level,spare,$(PART),build/bet_part_spare,build/bet_part_spare/views,build/bet_top_spare/flat)
	$(call handoff_level,spare,bet_top,build/bet_top_spare,build/bet_top_spare/views,build/bet_top_spare/flat)
	$(call handoff_level,meco,$(PART),$(MECO_PART),$(MECO_PART)/views,$(MECO_FLAT))
	$(call handoff_level,meco,bet_top,$(MECO_TOP),$(MECO_TOP)/views,$(MECO_FLAT))
	cp $(MECO_PART)/changed_masks.txt $(HANDOFF)/meco/$(PART)/changed_masks.txt
	cp $(MECO_TOP)/changed_masks.txt $(HANDOFF)/meco/bet_top/changed_masks.txt
	$(call handoff_grade_sdc,$(PART))
	$(call handoff_grade_sdc,bet_top)
	for set in frozen eco grade compact spare meco; do \
	  (cd $(HANDOFF)/$$set && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS); \
	  cat $(HANDOFF)/$$set/SHA256SUMS; \
	done
	$(MAKE) handoff-check

# each set's top timed with the partition's abstract and view from that set,
# against the flat timing of both levels; the margin covers the views' own
# extraction (up to 10.5 ps off sign-off's at a crossing) and the timers'
# credit on port paths
READBACK_MARGIN := 15
.PHONY: handoff-check

handoff-check:
	failed=0; \
	for set in frozen eco grade compact spare meco; do \
	  kit=""; logs=build/bet_top/logs; \
	  if [ $$set = eco ]; then kit=KIT_DIR=$(KIT_UPDATE); logs=$(TOP_ECO)/logs; fi; \
	  if [ $$set = grade ]; then kit="GRADE=900 KIT_DIR=$(KIT_UPDATE) READBACK_SDC=bet_top_900.func.sdc"; logs=$(GRADE_LOGS); fi; \
	  if [ $$set = compact ]; then kit="DERIVATIVE=compact KIT_DIR=$(KIT_UPDATE)"; logs=$(COMPACT_TOP)/logs; fi; \
	  if [ $$set = spare ]; then \
	    kit="KIT_DIR=$(KIT_UPDATE) PART_REPORT=build/signoff/$(PART)_spare/report.json"; logs=build/bet_top_spare/logs; \
	  fi; \
	  if [ $$set = meco ]; then \
	    kit="KIT_DIR=$(KIT_UPDATE) PART_REPORT=build/signoff/$(PART)_meco/report.json"; logs=$(MECO_TOP)/logs; \
	  fi; \
	  for corner in slow typical fast; do \
	    log=$(HANDOFF)/readback.$$set.$$corner.log; \
	    env $$kit HANDOFF_SET=$(HANDOFF)/$$set READBACK_CORNER=$$corner READBACK_MARGIN=$(READBACK_MARGIN) \
	      FLAT_LOG=$$logs/flat_$$corner.log openroad -no_splash -exit -threads 4 scripts/abstract_readback.tcl > $$log 2>&1 || failed=1; \
	    echo "$$set:"; grep '^readback' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed


# speed grade at 900 MHz
# a new implementation of both levels on the kit update, built by the same
# rules into folders of their own; the grade's RTL takes the prefix adders by
# a define, so the released sources and netlists stay as they are
GRADE_PART := build/$(PART)_900
GRADE_PART_VARS := GRADE=900 PART_BUILD=$(GRADE_PART) RTL_DEFINES=BET_GRADE_900=1 \
  PART_GRADE_RTL=$(RTL_DIR)/bet_sat_add.sv PART_GRADE_SDC="$(wildcard constraints/$(PART)_900.*.sdc)" \
  PART_VIEWS_SPEF=$(GRADE_PART)/6_final.signoff.spef FLOW_LIB="$(FLOW_LIB) flow/$(PART)/kit_update.tcl flow/$(PART)/grade_900.tcl"
.PHONY: grade grade-part grade-part-place grade-part-checks grade-early

grade-part-place: $(KIT_UPDATE)/banned_cells.txt
	$(MAKE) place equiv check-floorplan $(GRADE_PART_VARS)

# the grade partition's constraints and taps, placed
grade-early: grade-part-place
	signoff run signoff/$(PART)_900.toml --early $(GRADE_PART)/3_place.def --out build/signoff/$(PART)_900.early 2>&1 | \
	  tee $(GRADE_PART)/logs/early.log
	grep -q '^SIGNOFF PARTIAL' $(GRADE_PART)/logs/early.log

grade-part: $(KIT_UPDATE)/banned_cells.txt
	$(MAKE) final views pictures $(GRADE_PART_VARS)

# the partition's views are timed on the sign-off extraction of its layout
$(GRADE_PART)/6_final.signoff.spef: $(GRADE_PART)/6_final.odb scripts/level_extract.tcl
	GRADE=900 LEVEL_SETUP=$(PART_SETUP) LEVEL_DEF=$(GRADE_PART)/6_final.def LEVEL_OUT=$(basename $@) KIT_DIR=$(KIT_UPDATE) \
	  openroad -no_splash -exit -threads 4 scripts/level_extract.tcl > $(GRADE_PART)/logs/signoff_spef.log 2>&1

GRADE_TOP := build/bet_top_900
GRADE_TOP_VARS := GRADE=900 RTL_DEFINES=BET_GRADE_900=1 BET_TOP_BUILD=$(GRADE_TOP) BET_PART_DB=$(GRADE_PART)/6_final.odb \
  BET_PART_VIEWS=$(GRADE_PART)/views BET_TOP_SDC="$(wildcard constraints/bet_top*.sdc)" \
  BET_TOP_SETUP="flow/bet_top/setup.tcl flow/bet_top/kit_update.tcl flow/bet_top/grade_900.tcl $(wildcard flow/lib/*.tcl)"
.PHONY: grade-top grade-top-place

grade-top-place: grade-part
	$(MAKE) bet_top-place $(GRADE_TOP_VARS)

grade-top: grade-part
	$(MAKE) bet_top-gds bet_top-pictures $(GRADE_TOP_VARS)

# the grade's feed points: the same bumps, with the grade's straps under them
GRADE_POWER_SOURCES := signoff/bet_top_900.power.toml
.PHONY: grade-power-sources check-grade-power-sources grade-top-power

grade-power-sources: $(GRADE_PART)/2_floorplan.def
	GRADE=900 python3 scripts/power_sources.py --partition-def $< --output $(GRADE_POWER_SOURCES)

check-grade-power-sources: $(GRADE_PART)/2_floorplan.def
	mkdir -p $(dir $(POWER_SOURCES_FRESH))
	GRADE=900 python3 scripts/power_sources.py --partition-def $< --output $(dir $(POWER_SOURCES_FRESH))/bet_top_900.power.toml
	diff -u $(GRADE_POWER_SOURCES) $(dir $(POWER_SOURCES_FRESH))/bet_top_900.power.toml || \
	  { echo "$(GRADE_POWER_SOURCES) is stale: run make grade-power-sources"; exit 1; }

# early grid analysis of the grade's placed top
grade-top-power:
	$(MAKE) bet_top-power $(GRADE_TOP_VARS) BET_TOP_POWER_DB=$(GRADE_TOP)/3_place.odb

# the specification's targets that sign-off does not measure, on the grade's
# layouts: starting utilization, SLVT, banned cells, the bank pins' hold
# buffers and clock slew, channels, the drop's split, the dump registers in
# the west strip, the top's pins, outline and partitions as released, flat
# timing, scan shift and the four-state reset
GRADE_FLAT := $(GRADE_TOP)/levels
GRADE_LOGS := $(GRADE_TOP)/logs
.PHONY: grade-checks grade-part-checks grade-top-checks grade-flat grade-scan reset-x-grade

grade-checks: grade-part-checks grade-top-checks grade-flat grade-scan reset-x-grade

grade-part-checks: $(GRADE_PART)/2_floorplan.def $(GRADE_PART)/6_final.def $(ECO_KIT)
	GRADE=900 scripts/check_utilization.py --setup $(PART_SETUP) --def $(GRADE_PART)/2_floorplan.def
	GRADE=900 scripts/check_slvt.py --setup $(PART_SETUP) --def $(GRADE_PART)/6_final.def
	python3 scripts/count_banned.py $(ECO_KIT) $(GRADE_PART)/6_final.def
	GRADE=900 scripts/count_bank_hold_buffers.py --setup $(PART_SETUP) --def $(GRADE_PART)/6_final.def
	for mode in func shift; do \
	  log=$(GRADE_PART)/logs/bank_clock_slew.$$mode.log; \
	  GRADE=900 BUILD_DIR=$(GRADE_PART) KIT_DIR=$(KIT_UPDATE) MODE=$$mode sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $$log 2>&1 || \
	    { grep '^bank clock slew\|rror' $$log; exit 1; }; \
	  grep '^bank clock slew' $$log; \
	done

grade-top-checks: $(GRADE_TOP)/6_final.def $(ECO_KIT)
	GRADE=900 scripts/check_slvt.py --setup flow/bet_top/setup.tcl --def $(GRADE_TOP)/6_final.def
	python3 scripts/count_banned.py $(ECO_KIT) $(GRADE_TOP)/6_final.def
	GRADE=900 scripts/check_channels.py --setup flow/bet_top/setup.tcl --def $(GRADE_TOP)/6_final.def
	GRADE=900 scripts/check_strip.py --setup flow/bet_top/setup.tcl --def $(GRADE_TOP)/6_final.def
	# the supply pins are the M9 straps, which the grade's grid moved
	python3 scripts/check_frozen_layout.py --signal-pins build/bet_top/6_final.def $(GRADE_TOP)/6_final.def
	scripts/check_ir_split.py build/signoff/$(PART)_900/report.json build/signoff/bet_top_900/report.json

$(GRADE_FLAT)/bet_part.spef: $(GRADE_PART)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_part/setup.tcl,$<,$(GRADE_FLAT)/bet_part,$(GRADE_LOGS)/flat_bet_part.log,GRADE=900 KIT_DIR=$(KIT_UPDATE))

$(GRADE_FLAT)/bet_top.spef: $(GRADE_TOP)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_top/setup.tcl,$<,$(GRADE_FLAT)/bet_top,$(GRADE_LOGS)/flat_bet_top.log,GRADE=900 KIT_DIR=$(KIT_UPDATE))

$(GRADE_FLAT)/bet_part.v: $(GRADE_FLAT)/bet_part.spef ;
$(GRADE_FLAT)/bet_top.v: $(GRADE_FLAT)/bet_top.spef ;

grade-flat: $(GRADE_FLAT)/bet_part.spef $(GRADE_FLAT)/bet_top.spef scripts/flat_timing.tcl
	$(call flat_timing,$(GRADE_FLAT),$(GRADE_LOGS),GRADE=900 FLAT_KIT_DIR=$(KIT_UPDATE))

grade-scan: $(GRADE_FLAT)/bet_top.v $(GRADE_FLAT)/bet_part.v tools/bet_top_scan.sh scripts/bet_top_scan_tb.sv sim/fakeregfile_128x64.v
	FLOW_HOME=$(FLOW_HOME) tools/bet_top_scan.sh $(GRADE_FLAT)/bet_top.v $(GRADE_FLAT)/bet_part.v $(GRADE_TOP)/scan \
	  > $(GRADE_LOGS)/scan.log 2>&1
	grep -E '^chain|^SCAN' $(GRADE_LOGS)/scan.log

reset-x-grade: $(GRADE_TOP)/6_final.v $(GRADE_PART)/6_final.v
	RESET_X_BUILD=build/reset_x_grade tools/reset_x.sh $^

# the grade top's own views, from the sign-off extraction of its layout
.PHONY: grade-top-views
grade-top-views: $(GRADE_FLAT)/bet_top.spef
	$(MAKE) bet_top-own-views $(GRADE_TOP_VARS)

# the worst paths by group on the grade's placed layouts, and the dump port's
# slack on the placed top
.PHONY: grade-paths
grade-paths:
	GRADE=900 LEVEL_SETUP=$(PART_SETUP) LEVEL_DB=$(GRADE_PART)/3_place.odb $(BET_TOP_LAYOUT) scripts/report_paths.tcl \
	  > $(GRADE_PART)/logs/paths.log 2>&1
	grep '^paths' $(GRADE_PART)/logs/paths.log
	GRADE=900 LEVEL_DB=$(GRADE_TOP)/3_place.odb $(BET_TOP_LAYOUT) scripts/report_ports.tcl > $(GRADE_LOGS)/ports.log 2>&1
	grep '^ports' $(GRADE_LOGS)/ports.log


# compact derivative
# a new implementation of both levels on the kit update at 70% starting
# utilization, from release 1.0's RTL and constraints, built by the same rules
# into folders of their own
COMPACT_PART := build/$(PART)_compact
COMPACT_PART_VARS := DERIVATIVE=compact PART_BUILD=$(COMPACT_PART) \
  PART_VIEWS_SPEF=$(COMPACT_PART)/6_final.signoff.spef \
  FLOW_LIB="$(FLOW_LIB) flow/$(PART)/kit_update.tcl flow/$(PART)/compact.tcl"
.PHONY: compact-part compact-part-place compact-part-cts

compact-part-place: $(KIT_UPDATE)/banned_cells.txt
	$(MAKE) place equiv check-floorplan $(COMPACT_PART_VARS)

compact-part-cts: $(KIT_UPDATE)/banned_cells.txt
	$(MAKE) cts $(COMPACT_PART_VARS)

compact-part: $(KIT_UPDATE)/banned_cells.txt
	$(MAKE) final views pictures $(COMPACT_PART_VARS)

$(COMPACT_PART)/6_final.signoff.spef: $(COMPACT_PART)/6_final.odb scripts/level_extract.tcl
	DERIVATIVE=compact LEVEL_SETUP=$(PART_SETUP) LEVEL_DEF=$(COMPACT_PART)/6_final.def LEVEL_OUT=$(basename $@) \
	  KIT_DIR=$(KIT_UPDATE) openroad -no_splash -exit -threads 4 scripts/level_extract.tcl > $(COMPACT_PART)/logs/signoff_spef.log 2>&1

COMPACT_TOP := build/bet_top_compact
COMPACT_TOP_VARS := DERIVATIVE=compact BET_TOP_BUILD=$(COMPACT_TOP) BET_PART_DB=$(COMPACT_PART)/6_final.odb \
  BET_PART_VIEWS=$(COMPACT_PART)/views BET_TOP_SDC="$(wildcard constraints/bet_top.*.sdc)" \
  BET_TOP_SETUP="flow/bet_top/setup.tcl flow/bet_top/kit_update.tcl flow/bet_top/compact.tcl $(wildcard flow/lib/*.tcl)"
.PHONY: compact-top compact-top-place

compact-top-place: compact-part
	$(MAKE) bet_top-place $(COMPACT_TOP_VARS)

compact-top: compact-part
	$(MAKE) bet_top-gds bet_top-pictures $(COMPACT_TOP_VARS)

# early grid analysis of the compact placed top
.PHONY: compact-top-power
compact-top-power:
	$(MAKE) bet_top-power $(COMPACT_TOP_VARS) BET_TOP_POWER_DB=$(COMPACT_TOP)/3_place.odb

# the bump pitch study: the placed top and its early grid analysis at each
# pitch, in folders of their own
STUDY_PITCHES := 30 35 40 45
.PHONY: compact-pitch-study
compact-pitch-study: compact-part
	for pitch in $(STUDY_PITCHES); do \
	  study=$(COMPACT_TOP)_pitch$$pitch; \
	  $(MAKE) bet_top-place bet_top-power $(COMPACT_TOP_VARS) BUMP_PITCH=$$pitch BET_TOP_BUILD=$$study \
	    BET_TOP_POWER_DB=$$study/3_place.odb > $(COMPACT_TOP)/logs/pitch_$$pitch.log 2>&1 || exit 1; \
	  echo "pitch $$pitch um:"; grep '^power:' $$study/logs/power.log; \
	done

# the compact die's feed points, from its own bump map
COMPACT_POWER_SOURCES := signoff/bet_top_compact.power.toml
.PHONY: compact-power-sources check-compact-power-sources

compact-power-sources: $(COMPACT_PART)/2_floorplan.def
	DERIVATIVE=compact python3 scripts/power_sources.py --partition-def $< --output $(COMPACT_POWER_SOURCES)

check-compact-power-sources: $(COMPACT_PART)/2_floorplan.def
	mkdir -p $(dir $(POWER_SOURCES_FRESH))
	DERIVATIVE=compact python3 scripts/power_sources.py --partition-def $< --output $(dir $(POWER_SOURCES_FRESH))/bet_top_compact.power.toml
	diff -u $(COMPACT_POWER_SOURCES) $(dir $(POWER_SOURCES_FRESH))/bet_top_compact.power.toml || \
	  { echo "$(COMPACT_POWER_SOURCES) is stale: run make compact-power-sources"; exit 1; }

# the worst paths by group on the compact placed layouts, and the dump port's
# slack on the placed top
.PHONY: compact-paths
compact-paths:
	DERIVATIVE=compact LEVEL_SETUP=$(PART_SETUP) LEVEL_DB=$(COMPACT_PART)/3_place.odb $(BET_TOP_LAYOUT) scripts/report_paths.tcl \
	  > $(COMPACT_PART)/logs/paths.log 2>&1
	grep '^paths' $(COMPACT_PART)/logs/paths.log
	DERIVATIVE=compact LEVEL_DB=$(COMPACT_TOP)/3_place.odb $(BET_TOP_LAYOUT) scripts/report_ports.tcl > $(COMPACT_TOP)/logs/ports.log 2>&1
	grep '^ports' $(COMPACT_TOP)/logs/ports.log

# the specification's targets that sign-off does not measure, on the compact
# layouts: starting utilization against 70%, the outline, SLVT, banned cells,
# the bank pins' hold buffers and clock slew, channels, the drop's split, the
# dump registers in the west strip, the top's pins in release 1.0's order,
# flat timing, scan shift and the four-state reset
COMPACT_FLAT := $(COMPACT_TOP)/levels
COMPACT_LOGS := $(COMPACT_TOP)/logs
.PHONY: compact-checks compact-part-checks compact-top-checks compact-flat compact-scan reset-x-compact compact-top-views

compact-checks: compact-part-checks compact-top-checks compact-flat compact-scan reset-x-compact

compact-part-checks: $(COMPACT_PART)/2_floorplan.def $(COMPACT_PART)/3_place.def $(COMPACT_PART)/6_final.def $(ECO_KIT)
	DERIVATIVE=compact scripts/check_utilization.py --setup $(PART_SETUP) --def $(COMPACT_PART)/2_floorplan.def --plan 70
	DERIVATIVE=compact scripts/check_floorplan.py --setup $(PART_SETUP) --def $(COMPACT_PART)/3_place.def | grep -v '^scan chain'
	DERIVATIVE=compact scripts/check_slvt.py --setup $(PART_SETUP) --def $(COMPACT_PART)/6_final.def
	python3 scripts/count_banned.py $(ECO_KIT) $(COMPACT_PART)/6_final.def
	DERIVATIVE=compact scripts/count_bank_hold_buffers.py --setup $(PART_SETUP) --def $(COMPACT_PART)/6_final.def
	for mode in func shift; do \
	  log=$(COMPACT_PART)/logs/bank_clock_slew.$$mode.log; \
	  DERIVATIVE=compact BUILD_DIR=$(COMPACT_PART) KIT_DIR=$(KIT_UPDATE) MODE=$$mode sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $$log 2>&1 || \
	    { grep '^bank clock slew\|rror' $$log; exit 1; }; \
	  grep '^bank clock slew' $$log; \
	done

compact-top-checks: $(COMPACT_TOP)/6_final.def build/bet_top/6_final.def $(ECO_KIT)
	DERIVATIVE=compact scripts/check_slvt.py --setup flow/bet_top/setup.tcl --def $(COMPACT_TOP)/6_final.def
	python3 scripts/count_banned.py $(ECO_KIT) $(COMPACT_TOP)/6_final.def
	DERIVATIVE=compact scripts/check_channels.py --setup flow/bet_top/setup.tcl --def $(COMPACT_TOP)/6_final.def
	DERIVATIVE=compact scripts/check_strip.py --setup flow/bet_top/setup.tcl --def $(COMPACT_TOP)/6_final.def
	python3 scripts/check_pin_order.py build/bet_top/6_final.def $(COMPACT_TOP)/6_final.def
	scripts/check_ir_split.py build/signoff/$(PART)_compact/report.json build/signoff/bet_top_compact/report.json

$(COMPACT_FLAT)/bet_part.spef: $(COMPACT_PART)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_part/setup.tcl,$<,$(COMPACT_FLAT)/bet_part,$(COMPACT_LOGS)/flat_bet_part.log,DERIVATIVE=compact KIT_DIR=$(KIT_UPDATE))

$(COMPACT_FLAT)/bet_top.spef: $(COMPACT_TOP)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_top/setup.tcl,$<,$(COMPACT_FLAT)/bet_top,$(COMPACT_LOGS)/flat_bet_top.log,DERIVATIVE=compact KIT_DIR=$(KIT_UPDATE))

$(COMPACT_FLAT)/bet_part.v: $(COMPACT_FLAT)/bet_part.spef ;
$(COMPACT_FLAT)/bet_top.v: $(COMPACT_FLAT)/bet_top.spef ;

compact-flat: $(COMPACT_FLAT)/bet_part.spef $(COMPACT_FLAT)/bet_top.spef scripts/flat_timing.tcl
	$(call flat_timing,$(COMPACT_FLAT),$(COMPACT_LOGS),DERIVATIVE=compact FLAT_KIT_DIR=$(KIT_UPDATE))

compact-scan: $(COMPACT_FLAT)/bet_top.v $(COMPACT_FLAT)/bet_part.v tools/bet_top_scan.sh scripts/bet_top_scan_tb.sv sim/fakeregfile_128x64.v
	FLOW_HOME=$(FLOW_HOME) tools/bet_top_scan.sh $(COMPACT_FLAT)/bet_top.v $(COMPACT_FLAT)/bet_part.v $(COMPACT_TOP)/scan \
	  > $(COMPACT_LOGS)/scan.log 2>&1
	grep -E '^chain|^SCAN' $(COMPACT_LOGS)/scan.log

reset-x-compact: $(COMPACT_TOP)/6_final.v $(COMPACT_PART)/6_final.v
	RESET_X_BUILD=build/reset_x_compact tools/reset_x.sh $^

# the compact top's own views, from the sign-off extraction of its layout
compact-top-views: $(COMPACT_FLAT)/bet_top.spef
	$(MAKE) bet_top-own-views $(COMPACT_TOP_VARS)

# spare cells and the metal-only revision
include revision.mk
include spare.mk
include bump.mk
include meco.mk
