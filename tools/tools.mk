SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
PROOF_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call prove,TOP,NETLIST,OUT_DIR,SOURCES,CLOCKS)
prove = mkdir -p $(3) && tools/prove.sh $(1) $(2) $(3) "$(5)" $(4) > $(3)/proof.log 2>&1

# $(call spare_synthesize,TOP,SOURCE,BARRED_CELLS,NETLIST,LOG)
spare_synthesize = gatesyn tools/spare_map.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1
