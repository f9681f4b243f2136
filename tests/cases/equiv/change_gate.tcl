# A bad input for the equivalence check: a copy of a netlist in which the
# first XOR2 cell is an XNOR2 of the same size and threshold.
# usage: tclsh tests/cases/equiv/change_gate.tcl IN OUT
lassign $argv in out

set file [open $in]
set text [read $file]
close $file

if {![regexp -indices -line {^\s*XOR2(x[0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)} $text whole size name]} {
  error "change_gate: no XOR2 cell in $in"
}
set message "change_gate: [string range $text {*}$name] is now XNOR2[string range $text {*}$size]"
set cell_start [string first XOR2 $text [lindex $whole 0]]
set text [string replace $text $cell_start [expr {$cell_start + 3}] XNOR2]
puts $message

set file [open $out w]
puts -nonewline $file $text
close $file
