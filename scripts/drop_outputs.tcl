# Copy of a netlist with some output ports of its top turned into inner
# wires. The top is the module whose header names every port given.
# usage: tclsh scripts/drop_outputs.tcl IN OUT PORT..
lassign $argv in out
set ports [lrange $argv 2 end]

set file [open $in]
set text [read $file]
close $file

# port list of the module header
set list {}
foreach {header group} [regexp -all -inline -indices {module\s+[^\s(]+\s*\(([^;]*)\);} $text] {
  lassign $group first last
  set names {}
  foreach name [split [string range $text $first $last] ,] {
    lappend names [string trim $name]
  }
  set missing 0
  foreach port $ports {
    if {$port ni $names} {
      set missing 1
    }
  }
  if {!$missing} {
    set list $group
    break
  }
}
if {![llength $list]} {
  error "drop_outputs: no module header in $in names $ports"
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
