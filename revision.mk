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
