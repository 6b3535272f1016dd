lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# module header
if {![regexp -indices {(?:^|\n)\s*module\s+\S+\s*\(([^;]*)\);} $text header names]} {
  error "$source: no module header"
}
lassign $names first last
set kept {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# Each removed output stays as a wire, so that its driver keeps a net and the netlist still reads.
foreach port $ports {
  set pattern "^(\\s*)output((\\s+\\\[\[^\]\]+\\\])?\\s+)[string map {[ \\[ ] \\]} $port];"
  if {[regsub -line -- $pattern $text "\\1wire\\2$port;" text] != 1} {
    error "$source: no output named $port"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
