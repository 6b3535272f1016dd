source flow/settings.tcl
source flow/libraries.tcl

read_db build/scan_swap/$design.odb

# constraints
# Every name in the constraints must match and every endpoint must be timed.
utl::teeStringBegin
read_sdc constraints/func.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $messages]
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $report
if {$unmatched || [string length [string trim $report]]} {
  error "constraints: $unmatched names match nothing, and check_setup reports the lines above"
}

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density

write_db build/global_place/$design.odb
write_def build/global_place/$design.def
write_verilog build/global_place/$design.v
