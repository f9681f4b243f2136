# Budget table from flat timing: each partition port's worst slack per
# placement, functional mode, setup at SS and hold at FF, a bus as one row.
#   tclsh scripts/budget_table.tcl SETUP_DIR HOLD_DIR OUT.rst [SET [TARGET [LAYOUT]]]
# SETUP_DIR and HOLD_DIR are flat timing report folders (build/flat/func_slow
# and build/flat/func_fast); their ports.tsv and summary.txt are read. SET
# (first or second) names the port budgets that the partitions were closed
# on, for the record's tables before and after the rebudget. TARGET names
# the make target in the table's header, and LAYOUT, in words, a layout
# other than the release's (an ECO's) for its title.
lassign $argv setup_dir hold_dir out_file budget_set target_name layout
set target [dict get {"" budget-table first budget-before second budget-after} $budget_set]
if {$target_name ne ""} {
  set target $target_name
}

proc read_ports {file column} {
  set slacks [dict create]
  set order {}
  set channel [open $file]
  gets $channel header
  set index [lsearch [split $header \t] $column]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields instance port direction
    set bus [regsub {\[[0-9]+\]$} $port {}]
    set slack [lindex $fields $index]
    if {![dict exists $slacks $instance $bus]} {
      dict set slacks $instance $bus [list $direction -]
      lappend order $bus
    }
    set worst [lindex [dict get $slacks $instance $bus] 1]
    if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
      dict set slacks $instance $bus [list $direction $slack]
    }
  }
  close $channel
  return [list $slacks [lsort -unique -dictionary $order]]
}

# the inputs decide the title: routed and extracted, or an estimate
proc source_line {dir} {
  set channel [open $dir/summary.txt]
  set text [read $channel]
  close $channel
  if {[regexp {clocks ideal} $text] || [regexp {_placed\.spef} $text]} {
    return estimate
  }
  return extracted
}

lassign [read_ports $setup_dir/ports.tsv setup_ps] setup_slacks buses
lassign [read_ports $hold_dir/ports.tsv hold_ps] hold_slacks hold_buses
set kind [source_line $setup_dir]
if {[source_line $hold_dir] eq "estimate"} {
  set kind estimate
}

# Simple reStructuredText table: rows of cells, the first row the header.
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$first} {
      lappend lines $rule
      set first 0
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

set output [open $out_file w]
puts $output ".. Written by scripts/budget_table.tcl (make $target) from the flat"
puts $output ".. timing reports in [file dirname $setup_dir]; not edited by hand."
puts $output ""
set subject "Port slack per placement (ps)"
if {$budget_set ne ""} {
  set subject "Port slack per placement on the $budget_set budget (ps)"
}
if {$layout ne ""} {
  set subject "$subject, $layout"
}
if {$kind eq "estimate"} {
  set title "$subject, estimate from placed netlists with placement wire estimates and ideal clocks"
} else {
  set title "$subject, routed netlists with extracted parasitics"
}
puts $output $title
puts $output [string repeat = [string length $title]]
puts $output ""
puts $output "Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes."

foreach partition {spc_chain spc_basis} {
  set instances {}
  foreach instance [dict keys $setup_slacks] {
    if {[string match u_[string range $partition 4 end]* $instance]} {
      lappend instances $instance
    }
  }
  set instances [lsort -dictionary $instances]
  set header [list port direction]
  foreach instance $instances {
    lappend header "setup $instance"
  }
  foreach instance $instances {
    lappend header "hold $instance"
  }
  set rows [list $header]
  foreach bus $buses {
    if {![dict exists $setup_slacks [lindex $instances 0] $bus]} {
      continue
    }
    set row [list $bus [lindex [dict get $setup_slacks [lindex $instances 0] $bus] 0]]
    foreach instance $instances {
      lappend row [lindex [dict get $setup_slacks $instance $bus] 1]
    }
    foreach instance $instances {
      lappend row [lindex [dict get $hold_slacks $instance $bus] 1]
    }
    lappend rows $row
  }
  puts $output ""
  puts $output $partition
  puts $output [string repeat - [string length $partition]]
  puts $output ""
  puts $output [table $rows]
}
close $output
