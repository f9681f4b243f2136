# Figures of a stage: cells, area, setup at the slow corner and hold at the
# fast one (or at the only corner loaded), limits, clock tree. Written to
# reports/STAGE_summary.txt and printed.
proc stage_summary {stage} {
  global build corners
  set block [ord::get_db_block]
  set cells 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      incr fillers
    } else {
      incr cells
    }
  }

  set setup_corner [lindex $corners 0]
  set hold_corner [lindex $corners end]
  set lines {}
  lappend lines "stage $stage"
  lappend lines "cells $cells fillers $fillers"
  with_output_to_variable area {report_design_area}
  lappend lines [string trim $area]
  foreach {kind corner side} [list setup $setup_corner max hold $hold_corner min] {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
      set scene [lindex [sta::scenes] 0]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend lines [format "%s %s wns %.1f tns %.1f" $kind $corner [expr {min(0.0, $worst)}] $total]
    lappend lines [format "%s %s worst slack %.1f" $kind $corner $worst]
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    with_output_to_variable text [list report_check_types -$kind -violators]
    set count [regexp -all -line {VIOLATED} $text]
    lappend lines "$kind violations $count"
  }
  with_output_to_variable skew {report_clock_skew -digits 1}
  foreach line [split $skew \n] {
    if {[regexp {latency|skew} $line]} {
      lappend lines [string trim $line]
    }
  }

  set file [open $build/reports/${stage}_summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# markers in a router's violation report; a missing report counts none
proc drc_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all -line {^\s*violation type} $text]
}
