# Setup is timed at the slow corner and hold at both. The SRAMs have a typical view only, which is
# read into each corner, and ASAP7 has one set of wire values, so both corners take the same RC.
set corners {slow fast}
define_corners {*}$corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
