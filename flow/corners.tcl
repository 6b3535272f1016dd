# Setup is timed at the slow corner and hold at both. The SRAMs have a typical view only, which is
# read into each corner, and ASAP7 has one set of wire values, so both corners take the same RC.
# A report that also needs the typical corner names its corners before sourcing this file.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corner_libraries {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS}
foreach corner $corners {
  foreach lib [concat $::env([dict get $corner_libraries $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
