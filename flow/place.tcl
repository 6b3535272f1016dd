source flow/settings.tcl
source flow/libraries.tcl

read_db build/spares/$design.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use
estimate_parasitics -placement

# scan enable tree
# Repair leaves the nets of ports under case analysis alone, so the functional case on scan_en is
# lifted while its buffer tree is built, and set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_file build/place/timing.rpt
set paths_file build/place/paths.rpt
source flow/report_timing.tcl

write_db build/place/$design.odb
write_def build/place/$design.def
write_verilog build/place/$design.v
