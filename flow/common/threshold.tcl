# cells by threshold: dict L R SL
proc threshold_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Swaps SLVT cells for their LVT twins, those with the most setup slack
# first, until SLVT is at most share of all cells. The twins share the
# footprint, so placement is kept.
proc limit_slvt {share} {
  set db [ord::get_db]
  set counts [threshold_counts]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set excess [expr {[dict get $counts SL] - int(floor($share * $total))}]
  puts [format "threshold: %s, %d SLVT cells over %.0f%%" $counts $excess [expr {100 * $share}]]
  if {$excess <= 0} {
    return 0
  }

  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      continue
    }
    set slack 1e30
    set pins [[sta::find_instance [$inst getName]] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] eq "output"} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    $pins finish
    lappend ranked [list $inst $slack]
  }

  set swapped 0
  foreach item [lsort -real -decreasing -index 1 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $item 0]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "threshold: $swapped SLVT cells swapped to LVT, now [threshold_counts]"
  return $swapped
}
