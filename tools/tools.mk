# synthesis, layout, simulation and equivalence
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIS := gatesyn $(SYNTH_SCRIPT)
LAYOUT := laypnr -exit -no_init -threads 4
SIMULATOR := poppy
EQUIVALENCE := eqcheck

include tools/equivalence.mk
include tools/simulation.mk
