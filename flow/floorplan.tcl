source flow/settings.tcl
source flow/libraries.tcl

read_verilog build/synth/$design.v
link_design $design
read_sdc constraints/func.sdc

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_master [$db findMaster TAPCELL_ASAP7_75t_L]
set site [$site_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# area at scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # a flop is counted at the size of its scan twin, which replaces it after the floorplan
  if {[regsub {^DFF([HL])QNx} [$master getName] {SDF\1x} twin]} {
    set master [$db findMaster $twin]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# The usable core is the core less the keep-out, so the height solves
# a (1 - kw kh) H^2 - m (2a + 2 - kw a - kh) H + 3 m^2 = area / utilization.
set m $core_margin
if {[llength $die_size]} {
  lassign $die_size die_width die_height
  set core_rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
  set core_sites [expr {int(round(($die_width - 2 * $m) / $site_width))}]
} else {
  set a $aspect_ratio
  set kw $keepout_width_share
  set kh $keepout_height_share
  set needed [expr {($cell_area + $macro_area) / $utilization}]
  set qa [expr {$a * (1 - $kw * $kh)}]
  set qb [expr {$m * (2 * $a + 2 - $kw * $a - $kh)}]
  set qc [expr {3 * $m * $m - $needed}]
  set height [expr {($qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
  set core_rows [expr {int(ceil(($height - 2 * $m) / $row_height))}]
  set core_sites [expr {int(ceil(($a * $height - 2 * $m) / $site_width))}]
}
set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_sites * $site_width}]
set core_top [expr {$m + $core_rows * $row_height}]
set die_width [expr {$core_right + $m}]
set die_height [expr {$core_top + $m}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# keep-out
# Rows and the placement blockage stop at the row edge below the corner, and the routing blockage
# covers the corner itself, so that the rail on that edge keeps its vias to the straps.
set keepout_x [expr {$die_width * (1 - $keepout_width_share)}]
set keepout_y [expr {$die_height * (1 - $keepout_height_share)}]
set corner [lmap value [list $keepout_x $keepout_y $die_width $die_height] { expr {int(round($value * $dbu))} }]
set keepout_x [expr {$core_left + floor(($keepout_x - $core_left) / $site_width) * $site_width}]
set keepout_y [expr {$core_bottom + floor(($keepout_y - $core_bottom) / $row_height) * $row_height}]
set keepout [lmap value [list $keepout_x $keepout_y $die_width $die_height] { expr {int(round($value * $dbu))} }]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $keepout 0] - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$corner
}

# ring srams
# Facing pairs: the west one is mirrored so that both pin edges face the channel between them.
# Pairs run along the north edge up to the keep-out, and the rest continue along its south side.
# The two SRAMs of a pair are those that share a write bus and its flip unit, found by the net on
# their first write data pin.
set rings {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend rings [$inst getName] }
    fakeregfile_128x64 { lappend banks [$inst getName] }
  }
}
set rings [lsort -dictionary $rings]
set banks [lsort -dictionary $banks]

set pairs {}
foreach ring $rings {
  if {[lsearch -exact $pairs $ring] >= 0} {
    continue
  }
  set partner ""
  foreach iterm [[[[$block findInst $ring] findITerm {wd_in[0]}] getNet] getITerms] {
    set other [[$iterm getInst] getName]
    if {$other ne $ring && [lsearch -exact $rings $other] >= 0} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    error "$ring shares its write bus with no other ring SRAM"
  }
  lappend pairs $ring $partner
}

set ring_master [$db findMaster fakeram7_64x256]
set ring_span [expr {ceil(double([$ring_master getWidth]) / $dbu / $site_width) * $site_width}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set channel_span [expr {ceil($ring_channel / $site_width) * $site_width}]
set pair_width [expr {2 * $ring_span + $channel_span}]
# Pairs stand back to back. The SRAMs obstruct M4 up to their edges, so the gap between pairs keeps
# the wide-metal spacing of M4.
set wide_spacing [[$tech findLayer M4] getSpacing [$ring_master getWidth] [$ring_master getHeight]]
set pair_gap [expr {ceil(double($wide_spacing) / $dbu / $site_width) * $site_width}]
set pair_pitch [expr {$pair_width + $pair_gap}]
set pair_count [expr {[llength $rings] / 2}]
set north_pairs [expr {min($pair_count, int(($keepout_x - $macro_halo - $core_left + $pair_gap) / $pair_pitch))}]
set north_y [expr {$core_bottom + floor(($core_top - $ring_height - $core_bottom) / $row_height) * $row_height}]
set north_end [expr {$core_left + $north_pairs * $pair_pitch - $pair_gap}]

set pair_places {}
for {set pair 0} {$pair < $north_pairs} {incr pair} {
  lappend pair_places [list [expr {$core_left + $pair * $pair_pitch}] $north_y]
}
set south_x $core_right
set south_y $keepout_y
for {set pair $north_pairs} {$pair < $pair_count} {incr pair} {
  set x [expr {$south_x - $pair_width}]
  set top $keepout_y
  if {$x < $north_end} {
    set top [expr {min($top, $north_y)}]
  }
  set y [expr {$core_bottom + floor(($top - $ring_height - $core_bottom) / $row_height) * $row_height}]
  lappend pair_places [list $x $y]
  set south_x [expr {$x - $pair_gap}]
  set south_y [expr {min($south_y, $y)}]
}

foreach {west east} $pairs place $pair_places {
  lassign $place x y
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $ring_span + $channel_span}] $y] -orientation R0
}

# syndrome banks
# A 2 x 2 cluster at the centre of the area left below the ring, backs together and pins outwards,
# so that each merge unit sits against the pin edge of its own bank.
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set free_top [expr {$north_y - $macro_halo}]
set west_area [expr {($south_x - $core_left) * ($free_top - $core_bottom)}]
set east_area [expr {($core_right - $south_x) * ($south_y - $macro_halo - $core_bottom)}]
set centre_x [expr {($west_area * ($core_left + $south_x) / 2 + $east_area * ($south_x + $core_right) / 2) / ($west_area + $east_area)}]
set centre_y [expr {($west_area * ($core_bottom + $free_top) / 2 + $east_area * ($core_bottom + $south_y - $macro_halo) / 2) / ($west_area + $east_area)}]
set cluster_x [expr {$core_left + round(($centre_x - $bank_width - $core_left) / $site_width) * $site_width}]
set cluster_y [expr {$core_bottom + round(($centre_y - $bank_height - $core_bottom) / $row_height) * $row_height}]
# the banks obstruct M1 to M3 up to their edges, so their backs keep the spacing of M3
set back_gap [expr {double([[$tech findLayer M3] getSpacing]) / $dbu}]
set middle_x [expr {$cluster_x + ceil(($bank_width + $back_gap) / $site_width) * $site_width}]
set middle_y [expr {$cluster_y + ceil($bank_height / $row_height) * $row_height}]

# bank pin edges
# A bank's supply bars on M4 start 0.048 um inside its pin edge. Where a pin centre lies right under an
# M5 track, the router enters the pin with a via whose M4 area patch reaches into the bar. The cluster
# therefore moves by whole sites until the pin centres of both columns lie between M5 tracks.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_pitch [expr {[lindex $m5_tracks 1] - $track_origin}]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    break
  }
}
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set best_clearance -1
foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
  set west_pin [expr {round(($cluster_x + $shift * $site_width) * $dbu) + $pin_centre}]
  set east_pin [expr {round(($middle_x + $shift * $site_width) * $dbu) + [$bank_master getWidth] - $pin_centre}]
  set clearance $track_pitch
  foreach pin [list $west_pin $east_pin] {
    set offset [expr {($pin - $track_origin) % $track_pitch}]
    set clearance [expr {min($clearance, $offset, $track_pitch - $offset)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_shift $shift
  }
}
set cluster_x [expr {$cluster_x + $best_shift * $site_width}]
set middle_x [expr {$middle_x + $best_shift * $site_width}]
puts [format "bank cluster moved by %d sites, pin centres %.3f um from the nearest M5 track" \
  $best_shift [expr {double($best_clearance) / $dbu}]]

foreach name $banks place [list \
    [list $cluster_x $middle_y R0] [list $middle_x $middle_y MY] \
    [list $cluster_x $cluster_y R0] [list $middle_x $cluster_y MY]] {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# The input stream enters on the west edge below the ring and the output stream leaves on the east
# edge below the south-side pair. Bus, clocks, resets and scan share the south edge.
set input_ports {}
set output_ports {}
set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch -glob $name {
    in_* { lappend input_ports $name }
    out_* { lappend output_ports $name }
    default { lappend south_ports $name }
  }
}
set input_top [expr {$north_y - $macro_halo}]
set output_top [expr {($pair_count > $north_pairs ? $south_y : $keepout_y) - $macro_halo}]
if {$frozen_pins eq ""} {
  set_io_pin_constraint -pin_names $input_ports -region left:$core_bottom-$input_top
  set_io_pin_constraint -pin_names $output_ports -region right:$core_bottom-$output_top
  set_io_pin_constraint -pin_names $south_ports -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
} else {
  # every signal pin where the frozen release has it, with its layer and shape; the supply pins
  # come with the power grid
  set def_file [open $frozen_pins]
  set inside 0
  set placed 0
  while {[gets $def_file line] >= 0} {
    if {[string match "PINS *" $line]} {
      set inside 1
    } elseif {[string match "END PINS*" $line]} {
      break
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> pin_name]} {
      set special [string match "* SPECIAL *" $line]
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      set shape [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y] && !$special} {
      lassign $shape x1 y1 x2 y2
      place_pin -pin_name $pin_name -layer $layer \
        -location [list [expr {double($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {double($y + ($y1 + $y2) / 2.0) / $dbu}]] \
        -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
      incr placed
    }
  }
  close $def_file
  puts "pins placed as in $frozen_pins: $placed"
  if {$placed != [llength [concat $input_ports $output_ports $south_ports]]} {
    error "$frozen_pins places $placed pins, the design has [llength [concat $input_ports $output_ports $south_ports]]"
  }
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# figures
set usable [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $keepout_x) * ($core_top - $keepout_y)}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, keep-out from (%.3f, %.3f)" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $keepout_x $keepout_y]
puts [format "cells at scan size %.1f um2, macros %.1f um2, utilization %.1f%% of the core less the keep-out" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $usable}]]

write_db build/floorplan/$design.odb
write_def build/floorplan/$design.def
