# synthesis, layout, simulation and equivalence
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIS := gatesyn $(SYNTH_SCRIPT)
# layout stages run on 8 threads
LAYOUT := laypnr -exit -no_init -threads 8
SIMULATOR := poppy
EQUIVALENCE := eqcheck

include tools/equivalence.mk
include tools/simulation.mk
