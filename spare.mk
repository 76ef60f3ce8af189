# spare cells
# spare groups in free sites of the kit-update layouts, with every signal net
# routed again from M2
SPARE_PART := build/bet_part_spare
SPARE_TOP := build/bet_top_spare
SPARE_KIT := build/kit_update/banned_cells.txt
SPARE_PART_SETUP := flow/bet_part/setup.tcl
SPARE_TOP_SETUP := flow/bet_top/setup.tcl
SPARE_FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/metal/spare.tcl
SPARE_CORNERS := slow typical fast
SPARE_PART_VIEWS := $(SPARE_PART)/views/bet_part.lef $(foreach corner,$(SPARE_CORNERS),$(SPARE_PART)/views/bet_part.$(corner).lib)
.PHONY: spare spare-part spare-top spare-pictures spare-report

spare: spare-part spare-top spare-pictures
spare-part: $(SPARE_PART)/6_final.gds $(SPARE_PART_VIEWS)
spare-top: $(SPARE_TOP)/6_final.gds
spare-pictures: $(SPARE_PART)/6_final.png $(SPARE_TOP)/6_final.png

# cells in a group, flops included; the partition's 59 groups of 14 spares
# make 2.9% of its 28,446 cells
SPARE_CELLS := 14

# partition
$(SPARE_PART)/spare_mix.txt: build/bet_part_eco/6_final.def scripts/spare_mix.py $(SPARE_KIT) $(SPARE_PART_SETUP)
	mkdir -p $(SPARE_PART)/logs
	python3 scripts/spare_mix.py --setup $(SPARE_PART_SETUP) --def $< --banned $(SPARE_KIT) --cells $(SPARE_CELLS) \
	  --output $@ | tee $(SPARE_PART)/logs/spare_mix.log

$(SPARE_PART)/5_1_spare.odb: build/bet_part_eco/6_final.odb $(SPARE_PART)/spare_mix.txt flow/bet_part/spare.tcl \
  $(SPARE_PART_SETUP) $(wildcard constraints/bet_part.*.sdc) $(SPARE_FLOW_LIB)
	$(call place_and_route,flow/bet_part/spare.tcl,$(SPARE_PART)/logs/5_1_spare.log)

$(SPARE_PART)/5_route.odb: $(SPARE_PART)/5_1_spare.odb flow/bet_part/spare_route.tcl $(SPARE_FLOW_LIB)
	$(call place_and_route,flow/bet_part/spare_route.tcl,$(SPARE_PART)/logs/5_route.log)

$(SPARE_PART)/6_final.odb: $(SPARE_PART)/5_route.odb flow/bet_part/spare_final.tcl flow/lib/stream_gds.py
	$(call place_and_route,flow/bet_part/spare_final.tcl,$(SPARE_PART)/logs/6_final.log)

$(SPARE_PART)/6_final.def $(SPARE_PART)/6_final.v $(SPARE_PART)/6_final.gds $(SPARE_PART)/6_final.spef: $(SPARE_PART)/6_final.odb ;

# views for the top, one corner a session
$(SPARE_PART)/views/bet_part.%.lib: $(SPARE_PART)/6_final.odb flow/bet_part/spare_views.tcl constraints/bet_part.views.sdc \
  constraints/bet_part.common.sdc
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call place_and_route,flow/bet_part/spare_views.tcl,$(SPARE_PART)/logs/views.$*.log)

$(SPARE_PART)/views/bet_part.lef: $(SPARE_PART)/views/bet_part.slow.lib ;

# top, on the spare partition's views and layout
$(SPARE_TOP)/spare_mix.txt: build/bet_top_eco/6_final.def scripts/spare_mix.py $(SPARE_KIT) $(SPARE_TOP_SETUP)
	mkdir -p $(SPARE_TOP)/logs
	python3 scripts/spare_mix.py --setup $(SPARE_TOP_SETUP) --def $< --banned $(SPARE_KIT) --cells $(SPARE_CELLS) \
	  --output $@ | tee $(SPARE_TOP)/logs/spare_mix.log

$(SPARE_TOP)/5_1_spare.odb: build/bet_top_eco/6_final.odb $(SPARE_PART_VIEWS) $(SPARE_TOP)/spare_mix.txt flow/bet_top/spare.tcl \
  $(SPARE_TOP_SETUP) $(wildcard constraints/bet_top.*.sdc) $(SPARE_FLOW_LIB)
	$(call place_and_route,flow/bet_top/spare.tcl,$(SPARE_TOP)/logs/5_1_spare.log)

$(SPARE_TOP)/5_route.odb: $(SPARE_TOP)/5_1_spare.odb flow/bet_top/spare_route.tcl tools/layout_hooks.tcl $(SPARE_FLOW_LIB)
	$(call place_and_route,flow/bet_top/spare_route.tcl,$(SPARE_TOP)/logs/5_route.log)

$(SPARE_TOP)/6_final.odb: $(SPARE_TOP)/5_route.odb $(SPARE_PART)/6_final.gds flow/bet_top/spare_final.tcl flow/lib/stream_gds.py
	$(call place_and_route,flow/bet_top/spare_final.tcl,$(SPARE_TOP)/logs/6_final.log)

$(SPARE_TOP)/6_final.def $(SPARE_TOP)/6_final.v $(SPARE_TOP)/6_final.gds $(SPARE_TOP)/6_final.spef: $(SPARE_TOP)/6_final.odb ;

# pictures
$(SPARE_PART)/6_final.png: $(SPARE_PART)/6_final.def flow/bet_part/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/bet_part/picture.tcl \
	  > $(SPARE_PART)/logs/6_final.png.log 2>&1

$(SPARE_TOP)/6_final.png: $(SPARE_TOP)/6_final.def flow/bet_top/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 flow/bet_top/picture.tcl > $(SPARE_TOP)/logs/6_final.png.log 2>&1

# spare count by kind, grid pitch, share of cells and distance to the nearest group
spare-report: $(SPARE_PART)/6_final.def $(SPARE_TOP)/6_final.def scripts/spare_report.py
	python3 scripts/spare_report.py --level bet_part $(SPARE_PART_SETUP) $(SPARE_PART)/6_final.def \
	  --level bet_top $(SPARE_TOP_SETUP) $(SPARE_TOP)/6_final.def

# the kit update's targets again on the spare layouts: the starting
# utilization of the floorplan that every level built on release 1.0 keeps,
# no banned cell, the kit-update layout's die, rows, macros and pins, the top's
# pins in release 1.0's order, SLVT, the bank pins' hold buffers and clock
# slew, channels, the drop's split, the bump map's pad spacing, flat timing,
# scan shift through all nineteen chains and the four-state reset
SPARE_FLAT := $(SPARE_TOP)/flat
SPARE_LOGS := $(SPARE_TOP)/logs
.PHONY: spare-checks spare-part-checks spare-top-checks spare-flat spare-scan reset-x-spare

spare-checks: spare-report spare-part-checks spare-top-checks spare-pads spare-flat spare-scan reset-x-spare

spare-part-checks: $(SPARE_PART)/6_final.def $(SPARE_PART)/6_final.v $(SPARE_PART)/6_final.spef $(SPARE_KIT)
	scripts/check_utilization.py --setup $(SPARE_PART_SETUP) --def build/bet_part/2_floorplan.def
	python3 scripts/count_banned.py $(SPARE_KIT) $(SPARE_PART)/6_final.def
	python3 scripts/check_frozen_layout.py build/bet_part_eco/6_final.def $(SPARE_PART)/6_final.def
	scripts/check_slvt.py --setup $(SPARE_PART_SETUP) --def $(SPARE_PART)/6_final.def
	scripts/count_bank_hold_buffers.py --setup $(SPARE_PART_SETUP) --def $(SPARE_PART)/6_final.def
	for mode in func shift; do \
	  log=$(SPARE_PART)/logs/bank_clock_slew.$$mode.log; \
	  BUILD_DIR=$(SPARE_PART) KIT_DIR=build/kit_update MODE=$$mode sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $$log 2>&1 || \
	    { grep '^bank clock slew\|rror' $$log; exit 1; }; \
	  grep '^bank clock slew' $$log; \
	done

spare-top-checks: $(SPARE_TOP)/6_final.def $(SPARE_KIT)
	python3 scripts/count_banned.py $(SPARE_KIT) $(SPARE_TOP)/6_final.def
	python3 scripts/check_frozen_layout.py build/bet_top_eco/6_final.def $(SPARE_TOP)/6_final.def
	python3 scripts/check_pin_order.py build/bet_top/6_final.def $(SPARE_TOP)/6_final.def
	scripts/check_slvt.py --setup $(SPARE_TOP_SETUP) --def $(SPARE_TOP)/6_final.def
	scripts/check_channels.py --setup $(SPARE_TOP_SETUP) --def $(SPARE_TOP)/6_final.def
	scripts/check_ir_split.py build/signoff/bet_part_spare/report.json build/signoff/bet_top_spare/report.json

$(SPARE_FLAT)/bet_part.spef: $(SPARE_PART)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,$(SPARE_PART_SETUP),$<,$(SPARE_FLAT)/bet_part,$(SPARE_LOGS)/flat_bet_part.log,KIT_DIR=build/kit_update)

$(SPARE_FLAT)/bet_top.spef: $(SPARE_TOP)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,$(SPARE_TOP_SETUP),$<,$(SPARE_FLAT)/bet_top,$(SPARE_LOGS)/flat_bet_top.log,KIT_DIR=build/kit_update)

$(SPARE_FLAT)/bet_part.v: $(SPARE_FLAT)/bet_part.spef ;
$(SPARE_FLAT)/bet_top.v: $(SPARE_FLAT)/bet_top.spef ;

spare-flat: $(SPARE_FLAT)/bet_part.spef $(SPARE_FLAT)/bet_top.spef scripts/flat_timing.tcl
	$(call flat_timing,$(SPARE_FLAT),$(SPARE_LOGS),FLAT_KIT_DIR=build/kit_update)

spare-scan: $(SPARE_FLAT)/bet_top.v $(SPARE_FLAT)/bet_part.v tools/bet_top_scan.sh scripts/bet_top_scan_tb.sv sim/fakeregfile_128x64.v
	FLOW_HOME=$(FLOW_HOME) tools/bet_top_scan.sh $(SPARE_FLAT)/bet_top.v $(SPARE_FLAT)/bet_part.v $(SPARE_TOP)/scan \
	  > $(SPARE_LOGS)/scan.log 2>&1
	grep -E '^chain|^SCAN' $(SPARE_LOGS)/scan.log

reset-x-spare: $(SPARE_TOP)/6_final.v $(SPARE_PART)/6_final.v
	RESET_X_BUILD=build/reset_x_spare tools/reset_x.sh $^

# maps of the spare groups over each level's cells
.PHONY: spare-maps
spare-maps: $(SPARE_PART)/6_final.def $(SPARE_TOP)/6_final.def $(SPARE_PART)/views/bet_part.lef scripts/spare_map.py
	python3 scripts/spare_map.py --setup $(SPARE_PART_SETUP) --def $(SPARE_PART)/6_final.def --output $(SPARE_PART)/spare_map.png
	python3 scripts/spare_map.py --setup $(SPARE_PART_SETUP) --lef $(SPARE_PART)/views/bet_part.lef \
	  --def $(SPARE_TOP)/6_final.def --scale 3 --output $(SPARE_TOP)/spare_map.png

# the spare top's own views for the hand-off, one corner a session
SPARE_TOP_VIEWS := $(addprefix $(SPARE_TOP)/views/bet_top.,lef slow.lib typical.lib fast.lib)

$(SPARE_TOP)/views/bet_top.%.lib: $(SPARE_TOP)/6_final.odb flow/bet_top/eco_views.tcl constraints/bet_top.views.sdc \
  constraints/bet_top.common.sdc $(SPARE_PART_VIEWS)
	VIEW_LEVEL=spare VIEW_CORNER=$* $(call place_and_route,flow/bet_top/eco_views.tcl,$(SPARE_TOP)/logs/own_views_$*.log)

$(SPARE_TOP)/views/bet_top.lef: $(SPARE_TOP)/views/bet_top.slow.lib ;
