source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db build/global_route/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc build/detail_route/drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db build/detail_route/$design.odb
write_def build/detail_route/$design.def
