# equivalence of a placed netlist with the RTL
EQUIVALENCE_REFERENCE := gatesyn ref
EQUIVALENCE_JOB := tools/equivalence.yaml
EQUIVALENCE_SCAN_OUTPUTS := scan_core_out scan_fabric_out
# stages of synthesis, from the real build folder
EQUIVALENCE_HINTS := synth/stages
# the SRAM views lie in the build folder, which may be a link that the checker refuses to follow
equivalence_libraries = $(SLOW_LIBS) $(realpath $(MACRO_LIBS))

empty :=
space := $(empty) $(empty)
comma := ,
equivalence_library_list = $(subst $(space),$(comma)$(space),$(foreach lib,$(equivalence_libraries),'$(lib)'))

# Prove a netlist equal to the RTL, with the scan outputs taken off both, since the RTL ties them
# low and the chains are stitched only after placement. eqcheck refuses paths through a symbolic
# link and inputs in its own folder, so it runs in the real build folder with the inputs one below.
define equivalence_check
	@mkdir -p build/equivalence
	$(EQUIVALENCE_REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(equivalence_libraries)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) --findings build/equivalence/findings.txt \
	  -o build/equivalence/reference.v $(RTL_FILES) > build/equivalence/reference.log 2>&1 \
	  || { tail -n 30 build/equivalence/reference.log; exit 1; }
	tclsh scripts/remove_ports.tcl $(1) build/equivalence/netlist.v $(EQUIVALENCE_SCAN_OUTPUTS)
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@HINTS@|$(EQUIVALENCE_HINTS)|' \
	  -e "s|@LIBRARIES@|$(equivalence_library_list)|" \
	  $(EQUIVALENCE_JOB) > build/equivalence/job.yaml
	cd "$$(realpath build)" && $(EQUIVALENCE) --config equivalence/job.yaml
endef
