source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db build/repair/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file build/global_route/congestion.rpt -verbose

# antennas
set antenna_count [check_antennas -report_file build/global_route/antenna.rpt]
puts "antenna violations after global route: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas {} -jumper_only
}

# timing on the global routes
# Repair here changes cells and their pins, so it runs inside an incremental session that reroutes
# the nets that it touched.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file build/global_route/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report_file build/global_route/timing.rpt
set paths_file build/global_route/paths.rpt
source flow/report_corners.tcl

write_db build/global_route/$design.odb
write_def build/global_route/$design.def
write_verilog build/global_route/$design.v
