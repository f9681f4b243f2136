set corners {slow fast}
source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/threshold.tcl
read_db $build/routed.odb
source flow/common/timing.tcl
source flow/common/stage_timing.tcl
extract_parasitics -for_timing

# Cells of the data paths that miss setup by less than the margin at the
# slow corner are swapped for their SLVT twins, worst paths first. A twin
# has the same footprint and pins, so the routing stands. Swapped cells on
# paths that then miss the hold margin at the fast corner go back, and the
# SLVT share stays under the flow's own cap.
set eco_setup_margin $setup_margin
set eco_rounds 6
set original [dict create]
set barred [dict create]

# swapped cells on hold paths under the margin take their old masters
proc restore_hold_paths {margin} {
  global original barred
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set restored 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $original $name]} {
        [$block findInst $name] swapMaster [dict get $original $name]
        dict unset original $name
        dict set barred $name 1
        incr restored
      }
    }
  }
  return [list [llength $paths] $restored]
}

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R)$} $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
}

proc swap_path_cells {margin budget} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]

  # candidates first, since each swap sends the timer back to work
  set chosen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [dict size $chosen] >= $budget} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $chosen $name] || [dict exists $::barred $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isBlock] || [slvt_twin $inst] eq "NULL"} {
        continue
      }
      dict set chosen $name $inst
    }
  }

  global original
  dict for {name inst} $chosen {
    dict set original $name [$inst getMaster]
    $inst swapMaster [slvt_twin $inst]
  }
  return [list [llength $paths] [dict size $chosen]]
}

set counts [threshold_counts]
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set budget [expr {int(floor($slvt_max_share * $total)) - [dict get $counts SL]}]
puts "eco: $counts, room for $budget SLVT cells"

for {set round 1} {$round <= $eco_rounds && $budget > 0} {incr round} {
  lassign [swap_path_cells $eco_setup_margin $budget] paths swapped
  lassign [restore_hold_paths $hold_margin] hold_paths restored
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  puts [format "eco: round %d, %d endpoints under %.1f ps, %d cells swapped, %d restored on %d hold paths, setup worst %.1f ps, hold worst %.1f ps" \
    $round $paths $eco_setup_margin $swapped $restored $hold_paths $worst $hold_worst]
  if {$swapped == 0 || $swapped == $restored} {
    break
  }
  incr budget [expr {$restored - $swapped}]
}
puts "eco: now [threshold_counts]"

write_db $build/eco.odb
stage_summary eco
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/eco_hold.txt
