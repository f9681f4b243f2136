# LEVEL names the level (spc_chain, spc_basis or spc_top) and CHECK_DB
# another database than its placement, such as its final one. Exits 1 on
# any miss.
set level $::env(LEVEL)
set part ""
if {[info exists ::env(PART)]} {
  set part $::env(PART)
}
set build_root [expr {$part eq "" ? "build" : "build/$part"}]
source flow/$level/settings.tcl
if {$part ne ""} {
  source flow/$level/$part.tcl
}
set database $build_root/$level/placed.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_db $database
puts "check_floorplan: $level, $database"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [expr {$level eq "spc_top"}]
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

# fillers and decaps fill the rows once routed; they and the taps carry
# no logic
proc filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
proc physical_only {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# Plan of spc_top from the requirements: partitions, masters and
# orientations, in the order of their scan bits; pin edges and the layers
# of the floorplan.
set placement_plan {
  {u_chain0 spc_chain R0}
  {u_chain1 spc_chain R0}
  {u_chain2 spc_chain MY}
  {u_chain3 spc_chain MY}
  {u_basis spc_basis R0}
}
if {$top_level} {
  set pin_plan {
    {south M5 0.0 1.0 {dfe*}}
    {north M5 0.0 1.0 {out*}}
    {west M4 0.0 1.0 {s_axi_* tdd_* clk cfg_clk rst_n cfg_rst_n scan_*}}
  }
  set macro_halo_x $partition_halo
  set macro_halo_y $partition_halo
}

# utilization: cells, taps and macros over the core
if {!$top_level} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {[filler $inst]} {
      continue
    }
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
}

# threshold mix: SLVT at most 32% of the cells with logic, at the top of
# its own cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {![physical_only $inst] && [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set slvt [expr {double([dict get $counts SL]) / max(1, [dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}]
verdict "slvt share" [expr {$slvt <= 0.32}] [format "%.1f%% of cells (%s), at most 32%%" [expr {100 * $slvt}] $counts]

# macros, or at the top the partitions: fixed and inside the core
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
  if {$top_level} {
    continue
  }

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

# Partitions of spc_top: one chain master in all four places, the west
# pair R0 with its basis edge east, the east pair mirrored (MY) on the
# same rows, u_basis between the columns.
if {$top_level} {
  set boxes [dict create]
  foreach entry $placement_plan {
    lassign $entry name master orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict "partition $name" 0 "missing"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set found_master [[$inst getMaster] getName]
    set found_orientation [$inst getOrient]
    verdict "partition $name" [expr {$found_master eq $master && $found_orientation eq $orientation}] \
      "$found_master $found_orientation, planned $master $orientation"
  }
  if {[dict size $boxes] == [llength $placement_plan]} {
    lassign [dict get $boxes u_basis] basis_x0 - basis_x1 -
    foreach {west east} {u_chain0 u_chain2 u_chain1 u_chain3} {
      lassign [dict get $boxes $west] west_x0 west_y0 west_x1 west_y1
      lassign [dict get $boxes $east] east_x0 east_y0 east_x1 east_y1
      verdict "mirrored pair $west $east" \
        [expr {$west_x1 <= $basis_x0 && $east_x0 >= $basis_x1 && $west_y0 == $east_y0 && $west_y1 == $east_y1}] \
        [format "west %.3f-%.3f, u_basis %.3f-%.3f, east %.3f-%.3f um; rows %.3f and %.3f um" \
          [um $west_x0] [um $west_x1] [um $basis_x0] [um $basis_x1] [um $east_x0] [um $east_x1] [um $west_y0] [um $east_y0]]
    }
    foreach {lower upper} {u_chain0 u_chain1 u_chain2 u_chain3} {
      verdict "stack $lower $upper" [expr {[lindex [dict get $boxes $lower] 3] <= [lindex [dict get $boxes $upper] 1]}] \
        [format "%s below %s" $lower $upper]
    }

    # Channels: the gap between two partitions that face each other with
    # no third one between them
    set names [dict keys $boxes]
    foreach first $names {
      foreach second $names {
        if {[string compare $first $second] >= 0} {
          continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        if {min($ay1, $by1) > max($ay0, $by0)} {
          set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
          set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
          set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
          set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } else {
          continue
        }
        lassign $channel cx0 cy0 cx1 cy1
        set between 0
        foreach third $names {
          lassign [dict get $boxes $third] tx0 ty0 tx1 ty1
          if {$third ni [list $first $second] && $tx1 > $cx0 && $tx0 < $cx1 && $ty1 > $cy0 && $ty0 < $cy1} {
            set between 1
          }
        }
        if {!$between} {
          verdict "channel $first $second" [expr {$gap > 0 && $gap <= round($channel_max * $dbu)}] \
            [format "%.3f um, at most %.1f" [um $gap] $channel_max]
        }
      }
    }
  }
}

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [filler $inst]} {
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

# Routing layers: signal wires, vias and pins no higher than the plan's
# top layer; in the partitions the supply wires and pins too. The top's
# mesh and supply pins above M7 are its own.
set top_layer [lindex [split $signal_layers -] 1]
set highest_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {!$top_level} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
          lappend high "[$net getName] [$layer getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $highest_level} {
      lappend high "[$net getName] [$layer getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
        lappend high "[$bterm getName] pin"
      }
    }
  }
}
verdict "routing layers" [expr {![llength $high]}] "nothing above $top_layer [lrange [lsort -unique $high] 0 4]"
if {!$top_level} {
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
  verdict "supply pins" [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $top_layer}] \
    "on [lsort -unique $supply_pins]"
}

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
# The walk stops at 64 levels, past the deepest tree built (34, scan_en of
# the six-tone derivative's top), so that a loop of repeaters ends it.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}
proc loads_through_repeaters {net} {
  set found {}
  set front [list $net]
  set levels 0
  while {[llength $front] && $levels < 64} {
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

# The driver of a net back through repeaters, as {instance pin}, or
# {port PORT} for an input port
proc driver_through_repeaters {net} {
  for {set levels 0} {$levels < 32 && $net ne "NULL"} {incr levels} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm PORT]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    incr ports
  }
}
set partition_ports 0
if {$top_level} {
  foreach entry $placement_plan {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
      incr partition_ports [llength [lsearch -all -glob [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
    }
  }
}
verdict "scan chain count" [expr {$ports == $scan_chains + $partition_ports}] \
  "$ports scan inputs, planned $scan_chains chains of this level and $partition_ports of its partitions"

set longest 0
for {set index 0} {$index < $scan_chains} {incr index} {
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
  set longest [expr {max($longest, $length)}]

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
puts "check_floorplan: longest scan chain of $level's own flops: $longest"

# Scan ports of the partitions at the top: its own bits first, then those
# of u_chain0 to u_chain3 and u_basis in turn, each bit straight (through
# repeaters) from its scan_in pin and to its scan_out pin.
if {$top_level} {
  set bit $scan_chains
  set misses {}
  foreach entry $placement_plan {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
      continue
    }
    set width [llength [lsearch -all -glob [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
    for {set index 0} {$index < $width} {incr index} {
      set in_port [$block findBTerm "scan_in\[$bit\]"]
      set out_port [$block findBTerm "scan_out\[$bit\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        lappend misses "scan bit $bit missing"
        incr bit
        continue
      }
      set loads [loads_through_repeaters [$in_port getNet]]
      set expected [list [$inst getName] "scan_in\[$index\]"]
      set found {}
      foreach load $loads {
        lassign $load load_inst pin
        if {$pin ne "PORT" || [$load_inst getIoType] ne "INPUT"} {
          lappend found [list [$load_inst getName] $pin]
        }
      }
      if {$found ne [list $expected]} {
        lappend misses "scan_in\[$bit\] reaches $found, not $expected"
      }
      set driver [driver_through_repeaters [$out_port getNet]]
      set expected [list [$inst getName] "scan_out\[$index\]"]
      if {[llength $driver] != 2 || [list [[lindex $driver 0] getName] [lindex $driver 1]] ne $expected} {
        lappend misses "scan_out\[$bit\] not driven by $expected"
      }
      incr bit
    }
  }
  verdict "partition scan ports" [expr {![llength $misses] && $bit == $ports}] \
    "bits $scan_chains to [expr {$bit - 1}] of $ports to and from the partitions' chains [lrange $misses 0 4]"
}

# scan_en: every enable, and at the top every partition's scan_en, is
# reached through a tree of repeaters, none straight from the port
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" || ([[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL")} {
    incr enables
  }
}
set reached 0
set direct 0
set depth 0
foreach load [loads_through_repeaters [[$block findBTerm scan_en] getNet]] {
  lassign $load inst pin levels
  if {$pin in {SE scan_en}} {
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
