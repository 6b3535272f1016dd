source flow/settings.tcl
source flow/libraries.tcl

read_db build/floorplan/$design.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep-out
# pdngen draws no strap through an obstruction, so M6 to M9 are closed over the keep-out while the
# grid is built and M6 and M7 are opened again afterwards for the routes that cross it.
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set keepout [[lindex [$block getObstructions] 0] getBBox]
set closed {}
foreach layer {M6 M7 M8 M9} {
  lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
}

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch $mesh_pitch -offset 2.0
# The two rails alternate at 1.15 um spacing within one pattern a layer. pdngen drops the straps of a
# second pattern that come within about 2 um of the first, so the straps can't be laid as groups.
add_pdn_stripe -grid core_grid -layer M8 -width $top_width -pitch $top_pitch -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width $top_width -pitch $top_pitch -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# the default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules of the kit
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# sram grids
# M5 straps take the current off the M4 bars of each SRAM and M7 straps carry it up to M8, both
# clear of the pin edge, where the router needs M5 to reach the pins.
# The straps of each layer are centred on the SRAM, so that mirrored ones keep the same room.
proc sram_straps {grid layer width pitch span} {
  set count [expr {int(floor(($span - $width - $pitch / 2) / $pitch)) + 1}]
  set offset [expr {($::sram_pin_clearance * 2 + $span - ($count - 1) * $pitch - $pitch / 2) / 2}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset -number_of_straps $count
}
dict for {master pitches} $sram_pitches {
  set grid [string map {fakeregfile_128x64 bank_grid fakeram7_64x256 ring_grid} $master]
  set span [expr {double([[$db findMaster $master] getWidth]) / [$block getDefUnits] - 2 * $sram_pin_clearance}]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -halo $sram_grid_halo
  sram_straps $grid M5 $sram_strap_width [lindex $pitches 0] $span
  sram_straps $grid M7 0.544 [lindex $pitches 1] $span
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

foreach obstruction [lrange $closed 0 1] {
  odb::dbObstruction_destroy $obstruction
}

write_db build/power_grid/$design.odb
write_def build/power_grid/$design.def
