source flow/settings.tcl
source flow/libraries.tcl

read_db build/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# netlists
# Fill and tap cells have no Liberty view, which is what marks a cell as physical only.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && ![llength [get_lib_cells -quiet $master]]} {
    lappend physical $master
  }
}
puts "physical only: [lsort $physical]"
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# abstract
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# keep-out
# The floorplan closes M1 to M5 over the corner and the grid closes M8 and M9, so only the block's
# wires on M6 and M7 cross it. Every layer but those two is opened there for the monitor and the
# parent's own wiring.
set corners [lsort -unique [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
if {[llength $corners] != 1} {
  error "expected one keep-out box under the obstructions, found [llength $corners]: $corners"
}
lassign [lindex $corners 0] corner_x corner_y corner_right corner_top
set die [$block getDieArea]
if {$corner_right != [$die xMax] || $corner_top != [$die yMax]} {
  error "the keep-out box [lindex $corners 0] does not reach the north-east corner of the die"
}
set crossing_layers {M6 M7}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set x [microns $corner_x]
set y [microns $corner_y]

set file [open $work/abstract.lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
  error "the abstract has no OBS section"
}
set obs [string range $text {*}$obs_range]
set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obs]
set layers [lmap {match layer} $layers { set layer }]
foreach layer $crossing_layers {
  if {$layer ni $layers} {
    error "the abstract does not obstruct $layer"
  }
}

set lines [list "" "  OBS"]
foreach layer $layers {
  lappend lines "    LAYER $layer ;"
  if {$layer in $crossing_layers} {
    lappend lines "      RECT 0 0 $width $height ;"
  } else {
    lappend lines "      RECT 0 0 $width $y ;"
    lappend lines "      RECT 0 $y $x $height ;"
  }
}
lappend lines "  END" ""
set text [string replace $text {*}$obs_range [join $lines \n]]

set file [open $views/$design.lef w]
puts -nonewline $file $text
close $file
puts "keep-out $x $y $width $height: open on every layer but $crossing_layers"
puts "obstructed layers: $layers"
