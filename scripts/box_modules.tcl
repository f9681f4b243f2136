# Copy of a hierarchical netlist in which the modules that match one of the
# patterns become black boxes of the reference: their definitions go, and
# each instance takes the name of the box with the same ports. LIST gets one
# line for each module that went: its name, the box and the box's parameters.
# usage: tclsh scripts/box_modules.tcl IN BOXES PATTERNS OUT LIST
lassign $argv in boxes patterns out list

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# ports of a module body as a sorted list of direction, name and width
proc port_signature {body} {
  set ports {}
  foreach {whole direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $body] {
    set width 1
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      set width [expr {abs($high - $low) + 1}]
    }
    lappend ports [list $direction $name $width]
  }
  return [lsort $ports]
}

# boxes of the reference, with the parameters from their comments
set box_text [read_text $boxes]
set box_names {}
foreach block [lrange [split [string map {endmodule \x01} $box_text] \x01] 0 end-1] {
  if {[regexp {module\s+([^\s(]+)\s*\(} $block -> name]} {
    dict set signatures $name [port_signature $block]
    dict set parameters $name {}
    lappend box_names $name
  }
}
foreach {whole name values} [regexp -all -inline -line {^//\s*(\S+):\s*\S+\s*#\((.*)\)\s*$} $box_text] {
  set words {}
  foreach {pair parameter digits} [regexp -all -inline {\.(\w+)\(32'sh([0-9a-fA-F]+)\)} $values] {
    lappend words "$parameter=[scan $digits %x]"
  }
  dict set parameters $name $words
}

# modules of the netlist that match, each with the one box of its ports
set text [read_text $in]
set moved {}
foreach {whole name} [regexp -all -inline -line {^module\s+([^\s(]+)\s*\(} $text] {
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set start [string first "\nmodule $name\(" $text]
  set end [string first "\nendmodule" $text $start]
  set body [string range $text $start $end]
  set signature [port_signature $body]
  set matches {}
  foreach box $box_names {
    if {[dict get $signatures $box] eq $signature} {
      lappend matches $box
    }
  }
  if {[llength $matches] != 1} {
    error "box_modules: module $name fits [llength $matches] boxes of $boxes"
  }
  set box [lindex $matches 0]
  set text [string replace $text $start [expr {$end + [string length "\nendmodule"]}]]
  lappend moved [list $name $box [dict get $parameters $box]]
}
if {![llength $moved]} {
  error "box_modules: no module of $in matches $patterns"
}

# instances take the box names; a name with a suffix ($1) is another module
set renames {}
foreach entry $moved {
  lassign $entry name box
  lappend renames "\n  $name " "\n  $box "
}
set text [string map $renames $text]
foreach entry $moved {
  if {[string first "\n  [lindex $entry 0] " $text] >= 0} {
    error "box_modules: an instance of [lindex $entry 0] was not renamed"
  }
}

set file [open $out w]
puts -nonewline $file $text
close $file

set file [open $list w]
foreach entry $moved {
  puts $file [join [list [lindex $entry 0] [lindex $entry 1] {*}[lindex $entry 2]] "\t"]
}
close $file
