source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/clock_arrival.tcl
source flow/clock_slew.tcl

read_db build/finish/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use
foreach corner $corners {
  read_spef -corner $corner build/finish/$design.spef
}
lassign [split $signal_layers -] bottom_layer top_layer

# what is left to fix
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
set markers [regexp -all -line {^\s*violation type:} [read [set file [open build/detail_route/drc.rpt]]]]
close $file
# clock nets over the slew target at TT, from the typical session that ran on the finished layout
set slow_clock_nets {}
set file [open build/final/clock_slew_finish.rpt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line end] eq "over"} {
    lappend slow_clock_nets [lindex $line 0]
  }
}
close $file
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d limit misses, %d routing markers, %d clock nets over the slew target" \
  $setup $hold $limit_misses $markers [llength $slow_clock_nets]]

set block [ord::get_db_block]
if {$setup < 0 || $hold < 0 || $limit_misses > 0 || $markers > 0 || [llength $slow_clock_nets] > 0} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # clock leaves over the slew target: half of the loads on a copy of the leaf buffer
  set rewired {}
  set index 0
  foreach name $slow_clock_nets {
    set net [sta::db_net_to_sta [$block findNet $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $pin 0.0]
    }
    lappend rewired {*}[split_clock_net $block $driver $loads $index]
    incr index
  }

  unset_case_analysis [get_ports scan_en]
  repair_design
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin 0
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement

  # The router keeps the wires of nets whose pins stayed, so every net on a new, moved or resized
  # cell loses its wire and is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # nets whose loads changed without any of their cells moving
  foreach name $rewired {
    dict set touched $name [$block findNet $name]
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc build/final/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  filler_placement FILLER*
  global_connect
  check_placement -verbose
} else {
  puts "ECO: nothing to fix, the finished layout is final"
}

write_db build/final/$design.odb
write_def build/final/$design.def
write_verilog build/final/$design.v

# shorts that the router left only warn here, because the ECO and the sign-off judge them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef build/final/$design.spef
foreach corner $corners {
  read_spef -corner $corner build/final/$design.spef
}
set report_file build/final/timing.rpt
set paths_file build/final/paths.rpt
source flow/report_corners.tcl
