source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db build/cts/$design.odb

# The port budgets count from the mean flop arrival once the tree stands, so the constraints are read
# with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use
estimate_parasitics -placement

# Repair leaves the nets of ports under case analysis alone, and hold repair skips the shift paths
# while scan_en is held, so the case is lifted for all repairs and set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report_file build/repair/timing.rpt
set paths_file build/repair/paths.rpt
source flow/report_corners.tcl

write_db build/repair/$design.odb
write_def build/repair/$design.def
write_verilog build/repair/$design.v
