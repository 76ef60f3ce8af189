# staggered bump map
# the spare and metal-only tops keep the kit-update layout's M9 straps and
# take a staggered map on them, with VDD, the rail with the margin, on the
# offset rows
SPARE_POWER_SOURCES := signoff/bet_top_spare.power.toml
SPARE_PART_FLOORPLAN := build/bet_part/2_floorplan.def
SPARE_MAP := --map staggered --offset-rail VDD
.PHONY: spare-power-sources check-spare-power-sources spare-pads spare-top-power

spare-power-sources: $(SPARE_PART_FLOORPLAN)
	python3 scripts/power_sources.py --partition-def $< --output $(SPARE_POWER_SOURCES) $(SPARE_MAP)

check-spare-power-sources: $(SPARE_PART_FLOORPLAN)
	mkdir -p build/power_sources
	python3 scripts/power_sources.py --partition-def $< --output build/power_sources/bet_top_spare.power.toml $(SPARE_MAP)
	diff -u $(SPARE_POWER_SOURCES) build/power_sources/bet_top_spare.power.toml || \
	  { echo "$(SPARE_POWER_SOURCES) is stale: run make spare-power-sources"; exit 1; }

# pad spacing, die edge and bank strips of the new map, on the layout that
# the spare top starts from
# (CI reads the released top's placed layout, whose die is the same)
SPARE_START := build/bet_top_eco/6_final
PADS_TOP_DEF ?= $(SPARE_START).def
spare-pads: $(SPARE_POWER_SOURCES) $(PADS_TOP_DEF) $(SPARE_PART_FLOORPLAN) scripts/check_pad_spacing.py
	python3 scripts/check_pad_spacing.py $(SPARE_POWER_SOURCES) --top-def $(PADS_TOP_DEF) --partition-def $(SPARE_PART_FLOORPLAN)

# early grid analysis of the released and the staggered map on the spare
# top's starting layout, each partition at its signed-off power: the spare
# partition's once it has a sign-off run, else the kit-update partition's
SPARE_GRID := build/bump
SPARE_PART_REPORT := $(firstword $(wildcard build/signoff/bet_part_spare/report.json) build/signoff/bet_part_eco/report.json)

$(SPARE_GRID)/partition_signoff_mw.txt: $(SPARE_PART_REPORT)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $< > $@ || \
	  { echo "FAIL: no power_mw figure in $<"; exit 1; }
	echo "partition power from $<: $$(cat $@) mW"

spare-top-power: $(SPARE_GRID)/partition_signoff_mw.txt $(SPARE_START).odb $(SPARE_PART_FLOORPLAN) flow/bet_top/power.tcl \
  signoff/bet_top.power.toml $(SPARE_POWER_SOURCES)
	mkdir -p $(SPARE_GRID)/logs
	for map in released:signoff/bet_top.power.toml staggered:$(SPARE_POWER_SOURCES); do \
	  name=$${map%%:*}; \
	  log=$(SPARE_GRID)/logs/power_$$name.log; \
	  $(BET_TOP_ENV) POWER_DB=$(SPARE_START).odb PARTITION_SIGNOFF_POWER=$< PARTITION_DEF=$(SPARE_PART_FLOORPLAN) \
	    FEED_POINTS=$${map#*:} POWER_DIR=$(SPARE_GRID)/$$name $(BET_TOP_LAYOUT) flow/bet_top/power.tcl > $$log 2>&1 || \
	    { tail -5 $$log; exit 1; }; \
	  echo "$$name map:"; grep '^power:' $$log; \
	done
