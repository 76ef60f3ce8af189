BET_TOP_BUILD := build/bet_top
BET_TOP_LOGS := $(BET_TOP_BUILD)/logs
BET_TOP_ENV := FLOW_HOME=$(FLOW_HOME) THREADS=4
BET_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BET_TOP_SDC := $(wildcard constraints/bet_top.*.sdc)
BET_TOP_SETUP := flow/bet_top/setup.tcl $(wildcard flow/lib/*.tcl)
BET_TOP_LAYOUT = laypnr -threads 4 -no_splash -exit

# the partition's own views once its flow has written them, else the top's
# own, written from the partition's latest layout
BET_PART_DB ?= $(firstword $(wildcard $(addprefix build/bet_part/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
BET_TOP_OWN_VIEWS := $(BET_TOP_BUILD)/abstract
BET_PART_VIEWS := $(if $(wildcard build/bet_part/views/bet_part.lef),build/bet_part/views,$(BET_TOP_OWN_VIEWS))
BET_TOP_VIEW_FILES := $(addprefix $(BET_PART_VIEWS)/bet_part.,lef slow.lib typical.lib fast.lib)

.PHONY: bet_top-views bet_top-synth bet_top-floorplan bet_top-place bet_top-cts bet_top-route bet_top-final \
  bet_top-gds bet_top-pictures bet_top-early bet_top-flat

bet_top-views: $(addprefix $(BET_TOP_OWN_VIEWS)/bet_part.,lef slow.lib typical.lib fast.lib)
bet_top-synth: $(BET_TOP_BUILD)/1_synth.v
bet_top-floorplan: $(BET_TOP_BUILD)/2_floorplan.odb
bet_top-place: $(BET_TOP_BUILD)/3_place.odb
bet_top-cts: $(BET_TOP_BUILD)/4_cts.odb
bet_top-route: $(BET_TOP_BUILD)/5_route.odb
bet_top-final: $(BET_TOP_BUILD)/6_final.odb
bet_top-gds: $(BET_TOP_BUILD)/6_final.gds
$(BET_TOP_BUILD)/6_final.gds $(BET_TOP_BUILD)/6_final.v $(BET_TOP_BUILD)/6_final.spef: $(BET_TOP_BUILD)/6_final.odb ;
bet_top-pictures: $(addprefix $(BET_TOP_BUILD)/,3_place.png 4_cts.png 6_final.png 3_place.detail.png 4_cts.detail.png 6_final.detail.png)

# the top's own partition views, one corner a session; the slow session also
# writes the abstract
$(BET_TOP_OWN_VIEWS)/bet_part.%.lib: $(BET_PART_DB) flow/bet_top/partition_views.tcl flow/bet_part/setup.tcl constraints/bet_part.common.sdc
	mkdir -p $(BET_TOP_LOGS)
	$(BET_TOP_ENV) VIEW_CORNER=$* PARTITION_DB=$(BET_PART_DB) $(BET_TOP_LAYOUT) flow/bet_top/partition_views.tcl > $(BET_TOP_LOGS)/views_$*.log 2>&1

$(BET_TOP_OWN_VIEWS)/bet_part.lef: $(BET_TOP_OWN_VIEWS)/bet_part.slow.lib

# synthesis, with the partition as a black box timed by its slow view
$(BET_TOP_BUILD)/1_synth.v: $(BET_TOP_RTL) $(BET_TOP_SDC) $(BET_TOP_SETUP) tools/bet_top_synth.tcl $(BET_PART_VIEWS)/bet_part.slow.lib
	mkdir -p $(BET_TOP_LOGS)
	$(BET_TOP_ENV) RTL_INCLUDE=$(RTL_DIR) RTL_FILES="$(BET_TOP_RTL)" gatesyn tools/bet_top_synth.tcl > $(BET_TOP_LOGS)/1_synth.log 2>&1

# layout stages
$(BET_TOP_BUILD)/2_floorplan.odb: $(BET_TOP_BUILD)/1_synth.v $(BET_PART_VIEWS)/bet_part.lef flow/bet_top/floorplan.tcl $(BET_TOP_SETUP)
	$(BET_TOP_ENV) $(BET_TOP_LAYOUT) flow/bet_top/floorplan.tcl > $(BET_TOP_LOGS)/2_floorplan.log 2>&1

$(BET_TOP_BUILD)/3_place.odb: $(BET_TOP_BUILD)/2_floorplan.odb flow/bet_top/place.tcl
	$(BET_TOP_ENV) $(BET_TOP_LAYOUT) flow/bet_top/place.tcl > $(BET_TOP_LOGS)/3_place.log 2>&1

$(BET_TOP_BUILD)/4_cts.odb: $(BET_TOP_BUILD)/3_place.odb flow/bet_top/clock.tcl flow/bet_top/trunk.tcl flow/bet_top/placing.tcl tools/layout_hooks.tcl $(BET_TOP_VIEW_FILES)
	$(BET_TOP_ENV) $(BET_TOP_LAYOUT) flow/bet_top/clock.tcl > $(BET_TOP_LOGS)/4_cts.log 2>&1

$(BET_TOP_BUILD)/5_route.odb: $(BET_TOP_BUILD)/4_cts.odb flow/bet_top/route.tcl tools/layout_hooks.tcl
	$(BET_TOP_ENV) $(BET_TOP_LAYOUT) flow/bet_top/route.tcl > $(BET_TOP_LOGS)/5_route.log 2>&1

$(BET_TOP_BUILD)/5_2_reset.odb: $(BET_TOP_BUILD)/5_route.odb flow/bet_top/reset_eco.tcl flow/bet_top/placing.tcl tools/layout_hooks.tcl $(BET_TOP_SDC) $(BET_TOP_SETUP)
	$(BET_TOP_ENV) $(BET_TOP_LAYOUT) flow/bet_top/reset_eco.tcl > $(BET_TOP_LOGS)/5_2_reset.log 2>&1

$(BET_TOP_BUILD)/6_final.odb: $(BET_TOP_BUILD)/5_2_reset.odb flow/bet_top/final.tcl flow/lib/stream_gds.py tools/layout_hooks.tcl
	$(BET_TOP_ENV) $(BET_TOP_LAYOUT) flow/bet_top/final.tcl > $(BET_TOP_LOGS)/6_final.log 2>&1

$(BET_TOP_BUILD)/%.def: $(BET_TOP_BUILD)/%.odb ;

# pictures, of the whole die and of the spine's west end and the west strip
BET_TOP_DETAIL_AREA ?= 0 120 120 180

$(BET_TOP_BUILD)/%.png: $(BET_TOP_BUILD)/%.def flow/bet_top/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 flow/bet_top/picture.tcl > $(BET_TOP_LOGS)/$*.png.log 2>&1

$(BET_TOP_BUILD)/%.detail.png: $(BET_TOP_BUILD)/%.def flow/bet_top/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_AREA="$(BET_TOP_DETAIL_AREA)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 flow/bet_top/picture.tcl > $(BET_TOP_LOGS)/$*.detail.png.log 2>&1

# constraints and taps on the placed top
bet_top-early: $(BET_TOP_BUILD)/3_place.def
	signoff run signoff/bet_top.toml --early $<

# flat timing of both levels
# each level's netlist and parasitics come from its latest layout, extracted
# where it is routed and estimated where it is placed
BET_TOP_DB = $(firstword $(wildcard $(addprefix $(BET_TOP_BUILD)/,6_final.odb 5_route.odb 4_cts.odb)))
BET_TOP_FLAT := $(BET_TOP_BUILD)/flat

# a level's netlist, and its parasitics: estimated where it is placed, and
# extracted from the DEF by the open extractor where it is routed
# $(call level_views,setup,database,stem,log,kit)
level_views = mkdir -p $(dir $(3)) $(dir $(4)); \
  $(BET_TOP_ENV) LEVEL_SETUP=$(1) LEVEL_DB=$(2) LEVEL_OUT=$(3) $(BET_TOP_LAYOUT) scripts/level_parasitics.tcl > $(4) 2>&1; \
  [ -f $(3).spef ] || LEVEL_SETUP=$(1) LEVEL_DEF=$(basename $(2)).def LEVEL_OUT=$(3) $(5) \
    openroad -no_splash -exit -threads 4 scripts/level_extract.tcl >> $(4) 2>&1

$(BET_TOP_FLAT)/bet_part.spef: $(BET_PART_DB) scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_part/setup.tcl,$<,$(BET_TOP_FLAT)/bet_part,$(BET_TOP_LOGS)/flat_bet_part.log,)

$(BET_TOP_FLAT)/bet_top.spef: $(BET_TOP_DB) scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_top/setup.tcl,$<,$(BET_TOP_FLAT)/bet_top,$(BET_TOP_LOGS)/flat_bet_top.log,)

# $(call flat_timing,folder,logs,kit)
flat_timing = failed=0; \
  for mode in func shift; do \
    for corner in slow typical fast; do \
      log=$(2)/flat_$$corner.log; \
      if [ $$mode = shift ]; then log=$(2)/flat_shift_$$corner.log; fi; \
      $(BET_TOP_ENV) $(3) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART_NETLIST=$(1)/bet_part.v FLAT_PART_SPEF=$(1)/bet_part.spef \
        FLAT_TOP_NETLIST=$(1)/bet_top.v FLAT_TOP_SPEF=$(1)/bet_top.spef \
        $(BET_TOP_LAYOUT) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
      grep '^flat' $$log || failed=1; \
    done; \
  done; \
  exit $$failed

bet_top-flat: $(BET_TOP_FLAT)/bet_part.spef $(BET_TOP_FLAT)/bet_top.spef scripts/flat_timing.tcl
	$(call flat_timing,$(BET_TOP_FLAT),$(BET_TOP_LOGS),)

# the same across both ECO levels, with the updated kit
ECO_FLAT := build/bet_top_eco/flat
ECO_FLAT_LOGS := build/bet_top_eco/logs
ECO_FLAT_KIT := KIT_DIR=build/kit_update
.PHONY: eco-flat eco-scan

$(ECO_FLAT)/bet_part.spef: build/bet_part_eco/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_part/setup.tcl,$<,$(ECO_FLAT)/bet_part,$(ECO_FLAT_LOGS)/flat_bet_part.log,$(ECO_FLAT_KIT))

$(ECO_FLAT)/bet_top.spef: build/bet_top_eco/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,flow/bet_top/setup.tcl,$<,$(ECO_FLAT)/bet_top,$(ECO_FLAT_LOGS)/flat_bet_top.log,$(ECO_FLAT_KIT))

$(ECO_FLAT)/bet_part.v: $(ECO_FLAT)/bet_part.spef ;
$(ECO_FLAT)/bet_top.v: $(ECO_FLAT)/bet_top.spef ;

eco-flat: $(ECO_FLAT)/bet_part.spef $(ECO_FLAT)/bet_top.spef scripts/flat_timing.tcl
	$(call flat_timing,$(ECO_FLAT),$(ECO_FLAT_LOGS),FLAT_KIT_DIR=build/kit_update)

eco-scan: $(ECO_FLAT)/bet_top.v $(ECO_FLAT)/bet_part.v tools/bet_top_scan.sh scripts/bet_top_scan_tb.sv sim/fakeregfile_128x64.v
	FLOW_HOME=$(FLOW_HOME) tools/bet_top_scan.sh $(ECO_FLAT)/bet_top.v $(ECO_FLAT)/bet_part.v build/bet_top_eco/scan \
	  > $(ECO_FLAT_LOGS)/scan.log 2>&1
	grep -E '^chain|^SCAN' $(ECO_FLAT_LOGS)/scan.log

# early power-grid analysis with the planned bumps, on the placed top unless
# another layout is named
BET_TOP_POWER := $(BET_TOP_BUILD)/power
BET_TOP_POWER_DB ?= $(BET_TOP_BUILD)/3_place.odb
BET_PART_DEF = $(basename $(BET_PART_DB)).def

.PHONY: bet_top-power
bet_top-power: $(BET_TOP_POWER)/partition_mw.txt flow/bet_top/power.tcl $(BET_TOP_POWER_DB)
	$(BET_TOP_ENV) POWER_DB=$(BET_TOP_POWER_DB) PARTITION_POWER=$< PARTITION_DEF=$(BET_PART_DEF) \
	  $(BET_TOP_LAYOUT) flow/bet_top/power.tcl > $(BET_TOP_LOGS)/power.log 2>&1
	grep -E '^power:|IR drop|Worstcase|Average' $(BET_TOP_LOGS)/power.log

$(BET_TOP_POWER)/partition_mw.txt: $(BET_PART_DB) flow/bet_top/partition_power.tcl
	mkdir -p $(@D) $(BET_TOP_LOGS)
	$(BET_TOP_ENV) PARTITION_DB=$< POWER_OUT=$@ $(BET_TOP_LAYOUT) flow/bet_top/partition_power.tcl > $(BET_TOP_LOGS)/partition_power.log 2>&1

# scan shift through all nineteen chains, in both levels' latest netlists
.PHONY: bet_top-scan
$(BET_TOP_FLAT)/bet_part.v: $(BET_TOP_FLAT)/bet_part.spef ;
$(BET_TOP_FLAT)/bet_top.v: $(BET_TOP_FLAT)/bet_top.spef ;

bet_top-scan: $(BET_TOP_FLAT)/bet_top.v $(BET_TOP_FLAT)/bet_part.v tools/bet_top_scan.sh scripts/bet_top_scan_tb.sv sim/fakeregfile_128x64.v
	mkdir -p $(BET_TOP_LOGS)
	FLOW_HOME=$(FLOW_HOME) tools/bet_top_scan.sh $(BET_TOP_FLAT)/bet_top.v $(BET_TOP_FLAT)/bet_part.v $(BET_TOP_BUILD)/scan \
	  > $(BET_TOP_LOGS)/scan.log 2>&1
	grep -E '^chain|^SCAN' $(BET_TOP_LOGS)/scan.log

# the top's own views for chip integration, one corner a session
BET_TOP_VIEWS := $(BET_TOP_BUILD)/views
.PHONY: bet_top-own-views
bet_top-own-views: $(addprefix $(BET_TOP_VIEWS)/bet_top.,lef slow.lib typical.lib fast.lib)

$(BET_TOP_VIEWS)/bet_top.%.lib: $(BET_TOP_BUILD)/6_final.odb flow/bet_top/views.tcl constraints/bet_top.views.sdc \
  constraints/bet_top.common.sdc $(BET_TOP_VIEW_FILES)
	mkdir -p $(@D) $(BET_TOP_LOGS)
	$(BET_TOP_ENV) VIEW_CORNER=$* $(BET_TOP_LAYOUT) flow/bet_top/views.tcl > $(BET_TOP_LOGS)/own_views_$*.log 2>&1

$(BET_TOP_VIEWS)/bet_top.lef: $(BET_TOP_VIEWS)/bet_top.slow.lib ;
