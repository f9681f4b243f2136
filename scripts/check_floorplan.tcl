# LEVEL names the partition and CHECK_DB another database than its
# placement. Exits 1 on any miss.
set level $::env(LEVEL)
source flow/$level/settings.tcl
set database build/$level/placed.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box dx]) * [$box dy]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.08}] \
  [format "%.3f against %.2f (+/- 0.08 for scan, taps and repair)" $utilization $core_utilization]

# aspect: core height over width
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict aspect [expr {abs($aspect / $core_aspect - 1) <= 0.02}] \
  [format "%.3f against %.3f, core %.2f x %.2f um" $aspect $core_aspect [um [$core dx]] [um [$core dy]]]

# threshold mix: SLVT at most 32% of the cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set slvt [expr {double([dict get $counts SL]) / max(1, [dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}]
verdict "slvt share" [expr {$slvt <= 0.32}] [format "%.1f%% of cells (%s), at most 32%%" [expr {100 * $slvt}] $counts]

# macros: fixed, inside the core, pins facing the middle, keep-outs clear
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict "macro $name placed" [expr {$inside && [$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$macro getPlacementStatus] at [um [$box xMin]] [um [$box yMin]]"

  # the kit's SRAMs have every pin on their west side in R0
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set orientation [$macro getOrient]
  set half [expr {[$box dx] / 2.0}]
  if {$centre < $middle - $half} {
    set expected MY
  } elseif {$centre > $middle + $half} {
    set expected R0
  } else {
    set expected $orientation
  }
  verdict "macro $name orientation" [expr {$orientation eq $expected}] "$orientation, pins to face the middle need $expected"
}

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders "[$inst getName] near [$macro getName]"
      break
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo_x x $macro_halo_y um of a macro [lrange $intruders 0 4]"

# pins: edge, layer and span of the pin plan
set placed_ports {}
foreach entry $pin_plan {
  lassign $entry edge layer low high patterns
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || $name in $placed_ports} {
      continue
    }
    lappend placed_ports $name
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      verdict "pin $name" 0 "not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found_edge inside
    if {[$box xMax] >= [$die xMax]} {
      set found_edge east
    } elseif {[$box xMin] <= [$die xMin]} {
      set found_edge west
    } elseif {[$box yMax] >= [$die yMax]} {
      set found_edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set found_edge south
    }
    if {$edge in {east west}} {
      set along [expr {($y - [$die yMin]) / [$die dy]}]
    } else {
      set along [expr {($x - [$die xMin]) / [$die dx]}]
    }
    set ok [expr {$found_edge eq $edge && $pin_layer eq $layer && $along >= $low - 0.02 && $along <= $high + 0.02}]
    if {!$ok} {
      verdict "pin $name" 0 [format "%s %s at %.3f of the edge, planned %s %s %.2f-%.2f" $found_edge $pin_layer $along $edge $layer $low $high]
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
verdict pins [expr {[llength $placed_ports] == $signal_ports}] \
  "[llength $placed_ports] of $signal_ports signal ports in the pin plan"

# routing layers: signals and supply pins no higher than the plan's top
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer_name {M7 M8 M9} {
      if {[$wire getLength] > 0 && [string match *$layer_name* [$wire getRawWireData]]} {
        lappend high "[$net getName] $layer_name"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] pin"
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
verdict "routing layers" [expr {![llength $high]}] "nothing above $top_layer [lrange [lsort -unique $high] 0 4]"
verdict "supply pins" [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $top_layer}] \
  "on [lsort -unique $supply_pins]"

# scan chains, traced from each scan_in through SI and QN to scan_out
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|ASYNC|DHL|DLL)} $master]} {
    incr unscanned
  }
}
verdict "scan flops" [expr {$unscanned == 0}] "[dict size $scan_flops] scan flops, $unscanned flops without scan"

# Loads reached from a net through repeaters (buffers and inverters, which
# repair puts in), as {instance pin levels}; the last net of each path too.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}
proc loads_through_repeaters {net} {
  set found {}
  set front [list $net]
  set levels 0
  while {[llength $front] && $levels < 32} {
    set next {}
    foreach one $front {
      foreach iterm [$one getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found [list $inst [[$iterm getMTerm] getName] $levels]
        }
      }
      foreach bterm [$one getBTerms] {
        lappend found [list $bterm PORT $levels]
      }
    }
    set front $next
    incr levels
  }
  return $found
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    incr chains
  }
}
verdict "scan chain count" [expr {$chains == $scan_chains}] "$chains chains, planned $scan_chains"

for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set broken ""
  set reached 0
  while {1} {
    set next {}
    foreach load [loads_through_repeaters $net] {
      lassign $load inst pin
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next $inst
      }
      if {$pin eq "PORT" && [$inst getName] eq "scan_out\[$index\]"} {
        set reached 1
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set broken "[llength $next] scan inputs behind [$net getName]"
      break
    }
    set last [lindex $next 0]
    if {[dict get $scan_flops [$last getName]]} {
      set broken "loop at [$last getName]"
      break
    }
    dict set scan_flops [$last getName] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }

  set barred 0
  if {$last ne ""} {
    foreach pattern $scan_end_barred {
      if {[string match $pattern [$last getName]]} {
        set barred 1
      }
    }
  }
  set ok [expr {$broken eq "" && $reached && $length > 0 && $length <= $scan_max_flops && !$barred}]
  set end [expr {$last eq "" ? "none" : [$last getName]}]
  verdict "scan chain $index" $ok "$length flops (at most $scan_max_flops), ends on $end, reaches scan_out: $reached $broken"
}
set orphans [llength [lsearch -all [dict values $scan_flops] 0]]
verdict "scan coverage" [expr {$orphans == 0}] "$orphans scan flops on no chain"

# scan_en: every enable is reached through a tree of repeaters, none
# straight from the port
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}
set reached 0
set direct 0
set depth 0
foreach load [loads_through_repeaters [[$block findBTerm scan_en] getNet]] {
  lassign $load inst pin levels
  if {$pin eq "SE"} {
    incr reached
    set depth [expr {max($depth, $levels)}]
    if {$levels == 0} {
      incr direct
    }
  }
}
verdict "scan_en tree" [expr {$reached == $enables && $direct == 0}] \
  "$reached of $enables enables reached through repeaters, $direct straight from the port, $depth levels"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
