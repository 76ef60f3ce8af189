BET_TOP_BUILD := build/bet_top
BET_TOP_LOGS := $(BET_TOP_BUILD)/logs
BET_TOP_VIEWS := $(BET_TOP_BUILD)/abstract
BET_TOP_ENV := FLOW_HOME=$(FLOW_HOME) THREADS=4
BET_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BET_TOP_SDC := $(wildcard constraints/bet_top.*.sdc)
BET_TOP_SETUP := flow/bet_top/setup.tcl $(wildcard flow/lib/*.tcl)

# the latest layout of the partition that the top's views are written from
BET_PART_DB ?= build/bet_part/3_place.odb

.PHONY: bet_top-views bet_top-synth bet_top-floorplan bet_top-place bet_top-picture bet_top-early

bet_top-views: $(BET_TOP_VIEWS)/bet_part.lef $(BET_TOP_VIEWS)/bet_part.typical.lib $(BET_TOP_VIEWS)/bet_part.fast.lib
bet_top-synth: $(BET_TOP_BUILD)/1_synth.v
bet_top-floorplan: $(BET_TOP_BUILD)/2_floorplan.odb
bet_top-place: $(BET_TOP_BUILD)/3_place.odb
bet_top-picture: $(BET_TOP_BUILD)/3_place.png

# partition views, one corner a session; the slow session also writes the abstract
$(BET_TOP_VIEWS)/bet_part.slow.lib: $(BET_PART_DB) flow/bet_top/partition_views.tcl flow/bet_part/setup.tcl constraints/bet_part.common.sdc
	mkdir -p $(BET_TOP_LOGS)
	$(BET_TOP_ENV) VIEW_CORNER=slow PARTITION_DB=$(BET_PART_DB) laypnr -threads 4 -no_splash -exit flow/bet_top/partition_views.tcl > $(BET_TOP_LOGS)/views_slow.log 2>&1

$(BET_TOP_VIEWS)/bet_part.lef: $(BET_TOP_VIEWS)/bet_part.slow.lib

$(BET_TOP_VIEWS)/bet_part.%.lib: $(BET_PART_DB) flow/bet_top/partition_views.tcl flow/bet_part/setup.tcl constraints/bet_part.common.sdc
	mkdir -p $(BET_TOP_LOGS)
	$(BET_TOP_ENV) VIEW_CORNER=$* PARTITION_DB=$(BET_PART_DB) laypnr -threads 4 -no_splash -exit flow/bet_top/partition_views.tcl > $(BET_TOP_LOGS)/views_$*.log 2>&1

# synthesis, with the partition as a black box timed by its slow view
$(BET_TOP_BUILD)/1_synth.v: $(BET_TOP_RTL) $(BET_TOP_SDC) $(BET_TOP_SETUP) tools/bet_top_synth.tcl $(BET_TOP_VIEWS)/bet_part.slow.lib
	mkdir -p $(BET_TOP_LOGS)
	$(BET_TOP_ENV) RTL_INCLUDE=rtl RTL_FILES="$(BET_TOP_RTL)" gatesyn tools/bet_top_synth.tcl > $(BET_TOP_LOGS)/1_synth.log 2>&1

$(BET_TOP_BUILD)/2_floorplan.odb: $(BET_TOP_BUILD)/1_synth.v $(BET_TOP_VIEWS)/bet_part.lef flow/bet_top/floorplan.tcl $(BET_TOP_SETUP)
	$(BET_TOP_ENV) laypnr -threads 4 -no_splash -exit flow/bet_top/floorplan.tcl > $(BET_TOP_LOGS)/2_floorplan.log 2>&1

$(BET_TOP_BUILD)/3_place.odb: $(BET_TOP_BUILD)/2_floorplan.odb flow/bet_top/place.tcl
	$(BET_TOP_ENV) laypnr -threads 4 -no_splash -exit flow/bet_top/place.tcl > $(BET_TOP_LOGS)/3_place.log 2>&1

$(BET_TOP_BUILD)/3_place.png: $(BET_TOP_BUILD)/3_place.odb flow/bet_top/picture.tcl
	LAYOUT_DEF=$(BET_TOP_BUILD)/3_place.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 flow/bet_top/picture.tcl > $(BET_TOP_LOGS)/picture.log 2>&1

# constraints and taps on the placed top
bet_top-early: $(BET_TOP_BUILD)/3_place.odb
	signoff run signoff/bet_top.toml --early $(BET_TOP_BUILD)/3_place.def
