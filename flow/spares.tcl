source flow/settings.tcl
source flow/libraries.tcl

read_db build/scan_stitch/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# closed areas
# No cluster may touch a placement blockage, the keep-out among them, or a macro with its halo.
set halo [expr {int(round($macro_halo * $dbu))}]
set closed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# cluster shape
set row_widths {}
foreach cells $spare_rows {
  set width 0
  foreach {cell kind} $cells {
    incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# the rows under a box, bottom first, or empty where a part of it lies off the rows
proc rows_under {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    set hit {}
    foreach row $::rows {
      lassign $row rx0 ry0 rx1 ry1 orient
      if {$ry0 == $y && $rx0 <= $x0 && $rx1 >= $x1} {
        set hit $row
      }
    }
    if {![llength $hit]} {
      return {}
    }
    lappend found $hit
  }
  return $found
}

proc is_closed {box} {
  lassign $box x0 y0 x1 y1
  foreach area $::closed {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
      return 1
    }
  }
  return 0
}

# sites
# A square grid over the core, its pitch first from an equal share of the row area for each cluster.
# A grid point keeps its cluster where that stands wholly on rows and clear of the closed areas, and
# of the pitches within 10% of the first, the one whose grid keeps the count nearest the plan is taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc grid_sites {pitch} {
  global core cluster_width cluster_height site_width row_height
  set columns [expr {int(ceil([$core dx] / $pitch))}]
  set lines [expr {int(ceil([$core dy] / $pitch))}]
  set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set start_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$start_x + $column * $pitch - $cluster_width / 2}]
      set y [expr {$start_y + $line * $pitch - $cluster_height / 2}]
      set x [expr {[$core xMin] + int(round(($x - [$core xMin]) / $site_width)) * $site_width}]
      set y [expr {[$core yMin] + int(round(($y - [$core yMin]) / $row_height)) * $row_height}]
      set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
      if {[is_closed $box]} {
        continue
      }
      set under [rows_under $box]
      if {[llength $under]} {
        lappend sites [list $x $y $under]
      }
    }
  }
  return $sites
}
set first [expr {sqrt($row_area / $spare_clusters)}]
set best inf
for {set step -40} {$step <= 40} {incr step} {
  set candidate [expr {$first * (1 + $step / 400.0)}]
  set found [grid_sites $candidate]
  if {abs([llength $found] - $spare_clusters) < $best} {
    set best [expr {abs([llength $found] - $spare_clusters)}]
    set pitch $candidate
    set sites $found
  }
}

# clusters
# Flops clock on the core clock with D, SI and SE low, because a flop with a tied clock is an unclocked
# register to the timer and fails its checks. The inputs of NOR2 and OAI21 go high and all others low,
# so that both tie cells have loads. Gates and ties are kept by dont_touch, while the flops stay free
# for the tree builder, which stops on a dont_touch sink.
set clock_net [[$block findBTerm $spare_clock] getNet]
file mkdir build/spares
set report [open build/spares/clusters.rpt w]
puts $report [format "%-8s %10s %10s" cluster x_um y_um]
set index 0
foreach site $sites {
  lassign $site x y under
  set prefix ${spare_prefix}${index}_
  set insts {}
  foreach cells $spare_rows row $under {
    set cell_x $x
    foreach {cell kind} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}$kind]
      $inst setOrient [lindex $row 4]
      $inst setLocation $cell_x [lindex $row 1]
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      lappend insts $inst
    }
  }

  set low [odb::dbNet_create $block ${prefix}low]
  set high [odb::dbNet_create $block ${prefix}high]
  [[$block findInst ${prefix}tielo] findITerm L] connect $low
  [[$block findInst ${prefix}tiehi] findITerm H] connect $high
  foreach inst $insts {
    set cell [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[string match NOR* $cell] || [string match OAI* $cell]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {![string match SDF* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  puts $report [format "%-8d %10.3f %10.3f" $index [expr {double($x + $cluster_width / 2) / $dbu}] \
    [expr {double($y + $cluster_height / 2) / $dbu}]]
  incr index
}
close $report
global_connect

set counts {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "spare clusters: $index, grid pitch [format %.1f [expr {$pitch / $dbu}]] um"
dict for {cell count} $counts {
  puts [format "%-24s %5d" $cell $count]
}

write_db build/spares/$design.odb
write_def build/spares/$design.def
write_verilog build/spares/$design.v
