# Clock nets, their slew, and the split of a clock net's loads over two buffers.
# Sourced by the clock tree and ECO stages and the clock reports; needs flow/clock_arrival.tcl.

# The specification limits the slew at clock pins to 60 ps at TT. The ECO splits every clock net on
# which a register or SRAM clock pin exceeds this target at TT in the flow's own extraction, 5 ps under
# the limit for the difference between that extraction and sign-off's. The clock tree stage holds the
# inputs of tree buffers to its own target, and the clock report judges every pin.
set clock_slew_target 55.0

# Walk every clock tree from its source ports through buffers, inverters and clock gates. Returns a
# dict from each clock net, roots first, to {driver pin, list of {load pin, 1 for a sink (a register
# or SRAM clock pin) and 0 for the input of a tree buffer or clock gate}}.
proc clock_nets {} {
  set nets {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier [get_nets -of_objects $source]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set driver {}
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set driver $pin
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set sink 1
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend frontier [get_nets -of_objects $output]
          set sink 0
        }
      }
      lappend loads [list $pin $sink]
    }
    dict set nets $name [list $driver $loads]
  }
  return $nets
}

# The same, with each load as {load pin, worst slew in ps over the corners, sink}.
proc clock_nets_with_slews {corners} {
  set nets {}
  dict for {name entry} [clock_nets] {
    lassign $entry driver loads
    set measured {}
    foreach load $loads {
      lassign $load pin sink
      set slew 0.0
      foreach corner $corners {
        set slew [expr {max($slew, [clock_slew $pin $corner])}]
      }
      lappend measured [list $pin $slew $sink]
    }
    dict set nets $name [list $driver $measured]
  }
  return $nets
}

# Split the loads of a buffered clock net in two halves along the longer side of their bounding box,
# and hang the half farther from the driver on a copy of the driving buffer, placed at that half's
# centre, whose input joins the driver's input. Returns the names of the nets whose wires change.
proc split_clock_net {block driver_pin loads index} {
  set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  set master [$driver getMaster]
  set output [$driver findITerm Y]
  set input [$driver findITerm A]
  if {$output eq "NULL" || $input eq "NULL"} {
    error "clock net of [get_full_name $driver_pin] has no buffer as its driver"
  }
  set iterms {}
  set xs {}
  set ys {}
  foreach load $loads {
    set iterm [sta::sta_to_db_pin [lindex $load 0]]
    lassign [$iterm getAvgXY] found x y
    lappend iterms [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set iterms [lsort -integer -index $axis $iterms]
  set half [expr {[llength $iterms] / 2}]
  set low [lrange $iterms 0 [expr {$half - 1}]]
  set high [lrange $iterms $half end]

  # the half whose centre lies farther from the driver moves
  lassign [$driver getLocation] driver_x driver_y
  set moved {}
  set far -1
  foreach group [list $low $high] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set centre_x [expr {int($sum_x / [llength $group])}]
    set centre_y [expr {int($sum_y / [llength $group])}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set moved [list $group $centre_x $centre_y]
    }
  }
  lassign $moved group centre_x centre_y

  set name [$driver getName]_split_$index
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $net
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock net %s: %d of %d loads moved to %s" [[$output getNet] getName] \
    [llength $group] [llength $iterms] $name]
  return [list [[$output getNet] getName] [[$input getNet] getName] [$net getName]]
}
