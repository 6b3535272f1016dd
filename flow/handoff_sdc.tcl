source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

# The port budgets take their reference register from the clock arrivals, so the parasitics are read
# ahead of the constraints.
read_db build/final/$design.odb
foreach corner $corners {
  read_spef -corner $corner build/final/$design.spef
}
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_DIR)/${design}_$mode.sdc
