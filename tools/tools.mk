THREADS ?= 6
export THREADS

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_FILES := tools/equiv.sh tools/equiv.job.in tools/remove_ports.py

# $(call synthesize,design,include,rtl,log)
synthesize = DESIGN=$(1) RTL_INCLUDE=$(2) RTL_FILES="$(3)" gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(4)

# $(call place_and_route,script,log)
place_and_route = laypnr -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)

# $(call prove_equivalent,design,netlist,stages,work,include,rtl,log)
prove_equivalent = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) 2>&1 | tee $(7)
