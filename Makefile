SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
# the tools take several threads each, so one job runs at a time
.NOTPARALLEL:

include tools/tools.mk
include tools/bet_top.mk

PART := bet_part
PART_BUILD ?= build/$(PART)
RTL_DIR ?= rtl
PART_RTL := $(addprefix $(RTL_DIR)/,bet_clock_gate.sv bet_sync.sv bet_reset_sync.sv \
  bet_sram_128x64.sv bet_bank.sv bet_ingress.sv bet_update.sv bet_aging.sv \
  bet_tracker.sv bet_dump_rd.sv bet_part.sv)
PART_HEADERS := $(RTL_DIR)/bet_params.vh
PART_SETUP := flow/$(PART)/setup.tcl
PART_SDC := $(wildcard constraints/$(PART).*.sdc)
FLOW_LIB := $(wildcard flow/lib/*.tcl)
LOGS := $(PART_BUILD)/logs
export BUILD_DIR := $(PART_BUILD)

.PHONY: synth floorplan place picture equiv early check-floorplan ci-flow clean-part

synth: $(PART_BUILD)/1_synth.v
floorplan: $(PART_BUILD)/2_floorplan.odb
place: $(PART_BUILD)/3_place.odb
picture: $(PART_BUILD)/3_place.png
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

$(PART_BUILD)/2_floorplan.def: $(PART_BUILD)/2_floorplan.odb ;
$(PART_BUILD)/3_place.def $(PART_BUILD)/3_place.v: $(PART_BUILD)/3_place.odb ;

$(PART_BUILD)/3_place.png: $(PART_BUILD)/3_place.def flow/$(PART)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/$(PART)/picture.tcl > $(LOGS)/3_place.png.log

# checks
$(PART_BUILD)/equiv/passed: $(PART_BUILD)/3_place.v $(PART_BUILD)/1_synth.v $(EQUIV_FILES)
	$(call prove_equivalent,$(PART),$<,$(PART_BUILD)/synth_stages,$(@D),$(RTL_DIR),$(PART_RTL),$(LOGS)/equiv.log)
	touch $@

$(PART_BUILD)/early.passed: $(PART_BUILD)/3_place.def signoff/$(PART).toml signoff/$(PART).limits.toml designs/$(PART).json $(PART_SDC)
	signoff run signoff/$(PART).toml --early $< 2>&1 | tee $(LOGS)/early.log
	grep -q '^SIGNOFF PARTIAL' $(LOGS)/early.log
	touch $@

ci-flow: place equiv early check-floorplan

clean-part:
	rm -rf $(PART_BUILD)
