source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl

read_db build/global_route/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
lassign [split $signal_layers -] bottom_layer top_layer

proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# the router stops after three rounds with markers left where the logic is dense;
# a further call starts from its own result and clears them
set calls 0
while {$calls == 0 || ([marker_count build/detail_route/drc.rpt] > 0 && $calls < 4)} {
  detailed_route -output_drc build/detail_route/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  incr calls
}
puts "detailed routing: $calls calls, [marker_count build/detail_route/drc.rpt] markers left"

write_db build/detail_route/$design.odb
write_def build/detail_route/$design.def
