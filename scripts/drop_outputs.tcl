# Copy of a flat netlist with some output ports turned into inner wires.
# usage: tclsh scripts/drop_outputs.tcl IN OUT PORT..
lassign $argv in out
set ports [lrange $argv 2 end]

set file [open $in]
set text [read $file]
close $file

# port list of the module header
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\);} $text -> list]} {
  error "drop_outputs: no module header in $in"
}
lassign $list first last
set kept {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set header "\n    [join $kept ",\n    "]"
set text [string replace $text $first $last $header]

# declarations
foreach port $ports {
  set count [regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+[string map {[ \\[ ] \\]} $port];" $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    error "drop_outputs: output $port declared $count times in $in"
  }
}

set file [open $out w]
puts -nonewline $file $text
close $file
