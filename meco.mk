# metal-only revision
# the revision's gate-level patch on the spare layouts' spare cells, with
# only the changed nets routed again and every other wire held
MECO_PART := build/bet_part_meco
MECO_TOP := build/bet_top_meco
MECO_SPARE_PART := build/bet_part_spare
MECO_SPARE_TOP := build/bet_top_spare
MECO_PART_SETUP := flow/bet_part/setup.tcl
MECO_TOP_SETUP := flow/bet_top/setup.tcl
MECO_FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/metal/spare.tcl flow/metal/patch.tcl
MECO_CORNERS := slow typical fast
MECO_PART_VIEWS := $(MECO_PART)/views/bet_part.lef $(foreach corner,$(MECO_CORNERS),$(MECO_PART)/views/bet_part.$(corner).lib)
MECO_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MECO_KIT := build/kit_update/banned_cells.txt
.PHONY: meco meco-part meco-top meco-pictures

meco: meco-part meco-top meco-pictures
meco-part: $(MECO_PART)/6_final.gds $(MECO_PART_VIEWS)
meco-top: $(MECO_TOP)/6_final.gds
meco-pictures: $(MECO_PART)/6_final.png $(MECO_TOP)/6_final.png

# mapping and the held route of a level, mapped again without the spares at
# which the route left markers, three times at most
# $(call map_and_route,level,folder)
map_and_route = rm -f $(2)/avoid_spares.txt; \
  for attempt in 1 2 3; do \
    $(call place_and_route,flow/$(1)/meco.tcl,$(2)/logs/5_1_patch.$$attempt.log) || exit 1; \
    if $(call place_and_route,flow/$(1)/meco_route.tcl,$(2)/logs/5_route.$$attempt.log); then exit 0; fi; \
    grep -q '^route: mapping again' $(2)/logs/5_route.$$attempt.log || exit 1; \
  done; \
  exit 1

# partition
$(MECO_PART)/5_route.def: $(MECO_SPARE_PART)/6_final.odb $(MECO_SPARE_PART)/6_final.spef eco/bet_part.gates \
  flow/bet_part/meco.tcl flow/bet_part/meco_route.tcl $(MECO_PART_SETUP) $(wildcard constraints/bet_part.*.sdc) $(MECO_FLOW_LIB)
	mkdir -p $(MECO_PART)/logs
	$(call map_and_route,bet_part,$(MECO_PART))

$(MECO_PART)/5_1_patch.def $(MECO_PART)/patch_nets.txt $(MECO_PART)/patch_map.txt $(MECO_PART)/pin_vias.txt: $(MECO_PART)/5_route.def ;

$(MECO_PART)/6_final.odb: $(MECO_PART)/5_route.def flow/bet_part/meco_final.tcl flow/lib/stream_gds.py
	$(call place_and_route,flow/bet_part/meco_final.tcl,$(MECO_PART)/logs/6_final.log)

$(MECO_PART)/6_final.def $(MECO_PART)/6_final.v $(MECO_PART)/6_final.gds $(MECO_PART)/6_final.spef: $(MECO_PART)/6_final.odb ;

# views for the top, one corner a session
$(MECO_PART)/views/bet_part.%.lib: $(MECO_PART)/6_final.odb flow/bet_part/meco_views.tcl constraints/bet_part.views.sdc \
  constraints/bet_part.common.sdc
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call place_and_route,flow/bet_part/meco_views.tcl,$(MECO_PART)/logs/views.$*.log)

$(MECO_PART)/views/bet_part.lef: $(MECO_PART)/views/bet_part.slow.lib ;

# top, mapped on the spare partition's views and finished on the metal-only
# partition's views and layout
$(MECO_TOP)/5_route.def: $(MECO_SPARE_TOP)/6_final.odb $(MECO_SPARE_TOP)/6_final.spef eco/bet_top.gates $(MECO_PART_VIEWS) \
  flow/bet_top/meco.tcl flow/bet_top/meco_route.tcl $(MECO_TOP_SETUP) $(wildcard constraints/bet_top.*.sdc) $(MECO_FLOW_LIB)
	mkdir -p $(MECO_TOP)/logs
	$(call map_and_route,bet_top,$(MECO_TOP))

$(MECO_TOP)/5_1_patch.def $(MECO_TOP)/patch_nets.txt $(MECO_TOP)/patch_map.txt $(MECO_TOP)/pin_vias.txt: $(MECO_TOP)/5_route.def ;

$(MECO_TOP)/6_final.odb: $(MECO_TOP)/5_route.def $(MECO_PART)/6_final.gds $(MECO_PART_VIEWS) flow/bet_top/meco_final.tcl \
  flow/lib/stream_gds.py
	$(call place_and_route,flow/bet_top/meco_final.tcl,$(MECO_TOP)/logs/6_final.log)

$(MECO_TOP)/6_final.def $(MECO_TOP)/6_final.v $(MECO_TOP)/6_final.gds $(MECO_TOP)/6_final.spef: $(MECO_TOP)/6_final.odb ;

# the top's patch is written from the spare top's placement by its generator;
# the committed file must equal a fresh one
.PHONY: top-gates
top-gates: $(MECO_SPARE_TOP)/6_final.def scripts/top_patch_gates.py scripts/spare_report.py
	mkdir -p $(MECO_TOP)
	python3 scripts/top_patch_gates.py --def $< --avoid $(MECO_SPARE_TOP)/spares_without_via.txt \
	  --output $(MECO_TOP)/bet_top.gates
	diff -u eco/bet_top.gates $(MECO_TOP)/bet_top.gates

# the metal-only top's own views for the hand-off, one corner a session
MECO_TOP_VIEWS := $(addprefix $(MECO_TOP)/views/bet_top.,lef slow.lib typical.lib fast.lib)

$(MECO_TOP)/views/bet_top.%.lib: $(MECO_TOP)/6_final.odb flow/bet_top/eco_views.tcl constraints/bet_top.views.sdc \
  constraints/bet_top.common.sdc $(MECO_PART_VIEWS)
	VIEW_LEVEL=meco VIEW_CORNER=$* $(call place_and_route,flow/bet_top/eco_views.tcl,$(MECO_TOP)/logs/own_views_$*.log)

$(MECO_TOP)/views/bet_top.lef: $(MECO_TOP)/views/bet_top.slow.lib ;

# pictures
$(MECO_PART)/6_final.png: $(MECO_PART)/6_final.def flow/bet_part/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/bet_part/picture.tcl \
	  > $(MECO_PART)/logs/6_final.png.log 2>&1

$(MECO_TOP)/6_final.png: $(MECO_TOP)/6_final.def flow/bet_top/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 flow/bet_top/picture.tcl > $(MECO_TOP)/logs/6_final.png.log 2>&1

# changed masks
# the layers on which each metal-only layout differs from its spare base,
# which must be metal and via layers above M1 only
.PHONY: meco-masks

meco-masks: $(MECO_PART)/changed_masks.txt $(MECO_TOP)/changed_masks.txt

$(MECO_PART)/changed_masks.txt: $(MECO_SPARE_PART)/6_final.gds $(MECO_PART)/6_final.gds scripts/compare_gds_layers.py
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(MECO_SPARE_PART)/6_final.gds $(MECO_PART)/6_final.gds \
	  --layers $(MECO_LAYERS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(MECO_TOP)/changed_masks.txt: $(MECO_SPARE_TOP)/6_final.gds $(MECO_TOP)/6_final.gds scripts/compare_gds_layers.py
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(MECO_SPARE_TOP)/6_final.gds $(MECO_TOP)/6_final.gds \
	  --layers $(MECO_LAYERS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# the spare levels' own checks again on the metal-only layouts, the held
# wires and M1, the changed masks, the patched netlists against the revised
# RTL, flat timing, scan shift through all nineteen chains and the
# four-state reset
MECO_FLAT := $(MECO_TOP)/flat
MECO_LOGS := $(MECO_TOP)/logs
.PHONY: meco-checks meco-part-checks meco-top-checks meco-nets meco-prove meco-flat meco-scan reset-x-meco

meco-checks: top-gates meco-part-checks meco-top-checks meco-nets meco-masks meco-prove meco-flat meco-scan reset-x-meco

meco-part-checks: $(MECO_PART)/6_final.def $(MECO_PART)/6_final.v $(MECO_PART)/6_final.spef $(MECO_KIT)
	python3 scripts/count_banned.py $(MECO_KIT) $(MECO_PART)/6_final.def
	python3 scripts/check_frozen_layout.py $(MECO_SPARE_PART)/6_final.def $(MECO_PART)/6_final.def
	scripts/check_slvt.py --setup $(MECO_PART_SETUP) --def $(MECO_PART)/6_final.def
	scripts/count_bank_hold_buffers.py --setup $(MECO_PART_SETUP) --def $(MECO_PART)/6_final.def
	for mode in func shift; do \
	  log=$(MECO_PART)/logs/bank_clock_slew.$$mode.log; \
	  BUILD_DIR=$(MECO_PART) KIT_DIR=build/kit_update MODE=$$mode sta -no_splash -exit scripts/check_bank_clock_slew.tcl > $$log 2>&1 || \
	    { grep '^bank clock slew\|rror' $$log; exit 1; }; \
	  grep '^bank clock slew' $$log; \
	done

meco-top-checks: $(MECO_TOP)/6_final.def $(MECO_KIT)
	python3 scripts/count_banned.py $(MECO_KIT) $(MECO_TOP)/6_final.def
	python3 scripts/check_frozen_layout.py $(MECO_SPARE_TOP)/6_final.def $(MECO_TOP)/6_final.def
	scripts/check_slvt.py --setup $(MECO_TOP_SETUP) --def $(MECO_TOP)/6_final.def
	scripts/check_channels.py --setup $(MECO_TOP_SETUP) --def $(MECO_TOP)/6_final.def
	scripts/check_ir_split.py build/signoff/bet_part_meco/report.json build/signoff/bet_top_meco/report.json

# every net outside the changed set keeps the spare base's wiring, and M1
# carries no signal wire
meco-nets: $(MECO_PART)/6_final.def $(MECO_TOP)/6_final.def scripts/compare_nets.py
	python3 scripts/compare_nets.py $(MECO_SPARE_PART)/6_final.def $(MECO_PART)/6_final.def \
	  --changed $(MECO_PART)/patch_nets.txt
	python3 scripts/compare_nets.py $(MECO_SPARE_TOP)/6_final.def $(MECO_TOP)/6_final.def \
	  --changed $(MECO_TOP)/patch_nets.txt --gates eco/bet_top.gates

# the written netlists against the revised RTL, the top with the partition
# taken at its pins
meco-prove: $(MECO_PART)/6_final.v $(MECO_TOP)/6_final.v $(MECO_PART)/views/bet_part.slow.lib $(REVISION)/applied \
  scripts/prove_netlist.py scripts/netlist_logic.py
	python3 scripts/prove_netlist.py --design designs/bet_part.json --rtl-dir $(REVISION)/rtl \
	  --netlist $(MECO_PART)/6_final.v --work $(MECO_PART)/prove > $(MECO_PART)/logs/prove.log 2>&1 || \
	  { tail -n 20 $(MECO_PART)/logs/prove.log; exit 1; }
	tail -n 1 $(MECO_PART)/logs/prove.log
	python3 scripts/prove_netlist.py --design design.json --rtl-dir $(REVISION)/rtl \
	  --netlist $(MECO_TOP)/6_final.v --work $(MECO_TOP)/prove \
	  --black-box bet_part=$(MECO_PART)/views/bet_part.slow.lib > $(MECO_LOGS)/prove.log 2>&1 || \
	  { tail -n 20 $(MECO_LOGS)/prove.log; exit 1; }
	tail -n 1 $(MECO_LOGS)/prove.log

$(MECO_FLAT)/bet_part.spef: $(MECO_PART)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,$(MECO_PART_SETUP),$<,$(MECO_FLAT)/bet_part,$(MECO_LOGS)/flat_bet_part.log,KIT_DIR=build/kit_update)

$(MECO_FLAT)/bet_top.spef: $(MECO_TOP)/6_final.odb scripts/level_parasitics.tcl scripts/level_extract.tcl
	$(call level_views,$(MECO_TOP_SETUP),$<,$(MECO_FLAT)/bet_top,$(MECO_LOGS)/flat_bet_top.log,KIT_DIR=build/kit_update)

$(MECO_FLAT)/bet_part.v: $(MECO_FLAT)/bet_part.spef ;
$(MECO_FLAT)/bet_top.v: $(MECO_FLAT)/bet_top.spef ;

meco-flat: $(MECO_FLAT)/bet_part.spef $(MECO_FLAT)/bet_top.spef scripts/flat_timing.tcl
	$(call flat_timing,$(MECO_FLAT),$(MECO_LOGS),FLAT_KIT_DIR=build/kit_update)

meco-scan: $(MECO_FLAT)/bet_top.v $(MECO_FLAT)/bet_part.v tools/bet_top_scan.sh scripts/bet_top_scan_tb.sv sim/fakeregfile_128x64.v
	FLOW_HOME=$(FLOW_HOME) tools/bet_top_scan.sh $(MECO_FLAT)/bet_top.v $(MECO_FLAT)/bet_part.v $(MECO_TOP)/scan \
	  > $(MECO_LOGS)/scan.log 2>&1
	grep -E '^chain|^SCAN' $(MECO_LOGS)/scan.log

reset-x-meco: $(MECO_TOP)/6_final.v $(MECO_PART)/6_final.v
	RESET_X_BUILD=build/reset_x_meco tools/reset_x.sh $^
