# Clock slew at the typical corner, where the specification's limit on clock slew stands, of the
# layout CLOCK_SLEW_DB with its parasitics CLOCK_SLEW_SPEF. Writes CLOCK_SLEW_REPORT: one line for each
# clock net, with its driver, its loads, its worst load slew and its worst slew at a register or SRAM
# clock pin in ps, the nets whose register or SRAM pins exceed the ECO's target marked 'over'. The
# flow's other sessions time SS and FF only, so this one loads the typical corner alone.
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_arrival.tcl
source flow/clock_slew.tcl

define_corners typical
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner typical $lib
}
read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner typical $::env(CLOCK_SLEW_SPEF)

set nets [clock_nets_with_slews typical]
set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "# clock slew at TT of [file tail $::env(CLOCK_SLEW_DB)], target $clock_slew_target ps"
puts $report [format "# %-48s %-48s %6s %8s %8s" net driver loads slew_ps sink_ps]
set over 0
set pins 0
set sinks 0
set worst_all 0.0
set worst_tree 0.0
dict for {name entry} $nets {
  lassign $entry driver loads
  set worst 0.0
  set worst_sink 0.0
  foreach load $loads {
    lassign $load pin slew sink
    set worst [expr {max($worst, $slew)}]
    if {$sink} {
      set worst_sink [expr {max($worst_sink, $slew)}]
      incr sinks
    }
    incr pins
  }
  set worst_all [expr {max($worst_all, $worst_sink)}]
  set worst_tree [expr {max($worst_tree, $worst)}]
  set mark ""
  if {$worst_sink > $clock_slew_target} {
    set mark over
    incr over
  }
  set driver_name [expr {[llength $driver] ? [get_full_name $driver] : "port"}]
  puts $report [format "  %-48s %-48s %6d %8.1f %8.1f %s" $name $driver_name [llength $loads] $worst $worst_sink $mark]
}
close $report
puts [format "clock slew at TT: %d nets, %d load pins, %d of them register or SRAM clock pins, worst %.1f ps there and %.1f ps at a tree buffer, %d nets over the target of %.1f ps" \
  [dict size $nets] $pins $sinks $worst_all $worst_tree $over $clock_slew_target]
