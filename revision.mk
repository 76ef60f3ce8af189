# revision for the metal-only change
# the patches in eco/ apply to a copy of the RTL, the reference model, the
# testbench and the test cases, so the released sources stay as they are; the
# patched model then writes the cases' expected beats again, and the beats
# that changed are listed
REVISION := build/revision
REVISION_PATCHES := $(sort $(wildcard eco/*.patch))
REVISION_SOURCES := $(wildcard rtl/* model/*.py tb/* tests/*.sv tests/cases/* sim/*)
.PHONY: revision revision-beats

revision: $(REVISION)/applied

$(REVISION)/applied: $(REVISION_PATCHES) $(REVISION_SOURCES) scripts/changed_beats.py
	rm -rf $(REVISION)
	mkdir -p $(REVISION)
	cp -r rtl model tb tests sim $(REVISION)/
	for patch in $(REVISION_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(REVISION) -p1 --forward --no-backup-if-mismatch -s < $$patch; \
	done
	python3 $(REVISION)/model/gen_cases.py
	python3 scripts/changed_beats.py tests/cases $(REVISION)/tests/cases > $(REVISION)/changed_beats.txt
	tail -n 1 $(REVISION)/changed_beats.txt
	touch $@

revision-beats: $(REVISION)/applied
	cat $(REVISION)/changed_beats.txt

# the revised RTL synthesized as release 1.0's was, for the metal-only levels'
# equivalence; the top takes the same partition views as release 1.0's, as
# they stand (-o): with the revised RTL_DIR, make would otherwise build the
# released partition again from the revised RTL to bring them up to date
REVISED_PART := build/$(PART)_revised
REVISED_TOP := build/bet_top_revised
REVISED_TOP_RTL := $(addprefix $(REVISION)/,$(BET_TOP_RTL))
.PHONY: revised-synth

revised-synth: $(REVISION)/applied
	$(MAKE) synth PART_BUILD=$(REVISED_PART) RTL_DIR=$(REVISION)/rtl
	$(MAKE) -o $(BET_PART_VIEWS)/bet_part.slow.lib bet_top-synth DERIVATIVE=revised BET_TOP_BUILD=$(REVISED_TOP) RTL_DIR=$(REVISION)/rtl \
	  BET_TOP_RTL="$(REVISED_TOP_RTL)" BET_PART_VIEWS=$(BET_PART_VIEWS)
