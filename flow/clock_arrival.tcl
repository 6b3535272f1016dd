# early and late arrival of the rising clock edge at a pin, in ps; empty where no rising edge arrives
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# greatest rise or fall slew at a pin in one corner, in ps
proc clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ -?[0-9.]+:(-?[0-9.]+) v -?[0-9.]+:(-?[0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in $corner"
  }
  expr {max($rise, $fall)}
}

# clock pins of the flops of a clock; clock gates and macros are no flops
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# clock pins of the flops that drive a macro's data inputs
proc launching_clock_pins {macro_cell} {
  set inputs [get_pins -of_objects $macro_cell -filter "direction == input"]
  set data {}
  foreach pin $inputs {
    if {![sta::is_clock $pin]} {
      lappend data $pin
    }
  }
  set pins {}
  foreach cell [get_fanin -to $data -flat -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# the clock whose rising edge reaches a pin, empty if none
proc clock_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r -?[0-9.]+:-?[0-9.]+} $text -> clock]} {
    return $clock
  }
  return ""
}
