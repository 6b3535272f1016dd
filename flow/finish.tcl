source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db build/detail_route/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

filler_placement FILLER*
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_db build/finish/$design.odb
write_def build/finish/$design.def
write_verilog build/finish/$design.v

# shorts that the router left only warn here, because the ECO and the sign-off judge them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef build/finish/$design.spef
foreach corner $corners {
  read_spef -corner $corner build/finish/$design.spef
}
set report_file build/finish/timing.rpt
set paths_file build/finish/paths.rpt
source flow/report_corners.tcl
