set corners {slow fast}
source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan_procs.tcl
set eco eco1
set started [clock seconds]
read_db $::env(ECO_START)
source flow/common/timing.tcl
source flow/common/stage_timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# timing of the release
extract_parasitics -for_timing
stage_summary ${eco}_before
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/${eco}_before_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/${eco}_before_hold.txt

# Place, status and master of every start cell, to count what the stage
# moves and resizes. Fillers go first and come back after routing.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# chains as stitched, walked back from each scan output
proc scan_chain {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          break
        }
      }
    }
  }
  return $flops
}

proc chain_report {block path} {
  set report [open $path w]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [scan_chain $block $chain]
    lappend lengths [llength $flops]
    puts $report "chain $chain flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  }
  close $report
  return $lengths
}
puts "$eco: chains before [chain_report $block $build/reports/${eco}_before_chains.txt]"

global_route -start_incremental

# nets whose pins change
set touched [dict create]
proc connect_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# copies of the cones, as the derivation wrote them
source $::env(ECO_CELLS)
set new_cells {}
foreach cell $eco_cells {
  lassign $cell master_name name pins
  # The database holds the release's names with their brackets escaped, as
  # the netlist reader stores them. A new register's name is stored the
  # same way, or the DEF would write it as a bus bit, which sign-off's
  # extraction and power analysis can't match to the netlist.
  if {[string first "\\\[" $name] < 0} {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    connect_pin [$inst findITerm $pin] $net
  }
  lappend new_cells $name
}

# changed registers onto the copied cones
set old_nets {}
foreach item $eco_reconnect {
  lassign $item name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  connect_pin $iterm [$block findNet $net_name]
}

# Release gates that drive nothing any more, swept back from the old D
# nets. A cell with two outputs goes when both are unread.
proc is_unread {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![is_unread $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(SDFH|DFF|ICG|fake)} [[$inst getMaster] getName]] || [lsearch -exact $new_cells [$inst getName]] >= 0} {
    continue
  }
  set outputs {}
  set read 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      if {![is_unread [$iterm getNet]]} {
        set read 1
      }
    }
  }
  if {$read} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
}
set file [open $build/reports/${eco}_removed.txt w]
puts $file [join $removed \n]
close $file
puts "$eco: [llength $new_cells] cells copied, [llength $eco_reconnect] D pins reconnected, [llength $removed] release cells removed"

# new flops as scan flops, on the first changed register's scan enable
set changed_register [$block findInst [lindex $eco_reconnect 0 0]]
set scan_enable [[$changed_register findITerm SE] getNet]
set swapped [swap_scan_flops $block $scan_enable]
dict set touched [$scan_enable getName] 1
set new_flops {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "$eco: $swapped new flops swapped for scan flops"

# Only the new cells may move. The start cells stay locked through
# legalization and repair, and get their own status back after them.
set locked {}
dict for {name data} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $data 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Each new cell starts at the mean of the placed pins on its nets, over a
# few rounds, so that cells between new cells settle too.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set round 0} {$round < 6} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set centre [pin_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

detailed_placement

# Each new flop takes the clock leaf of the nearest changed register, which
# runs on the same ungated clock.
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [$candidate getLocation] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set changed_registers [lmap item $eco_reconnect {$block findInst [lindex $item 0]}]
foreach flop $new_flops {
  set leaf [[[nearest $flop $changed_registers] findITerm CLK] getNet]
  connect_pin [$flop findITerm CLK] $leaf
}
dict unset touched clk

# The new flops join the chain of the release flop nearest to them, right
# after that flop, in a walk from each flop to its nearest neighbour.
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chains $chain [scan_chain $block $chain]
}
set left $new_flops
set anchor [nearest [lindex $new_flops 0] [concat {*}[dict values $chains]]]
dict for {chain flops} $chains {
  if {[lsearch -exact $flops $anchor] >= 0} {
    set anchor_chain $chain
  }
}
if {[llength [dict get $chains $anchor_chain]] + [llength $new_flops] > $scan_max_flops} {
  error "$eco: chain $anchor_chain would hold more than $scan_max_flops flops"
}
set order {}
set current $anchor
while {[llength $left]} {
  set current [nearest $current $left]
  lappend order $current
  set left [lsearch -all -inline -exact -not $left $current]
}

# the successor's SI moves to the last new flop
set flops [dict get $chains $anchor_chain]
set position [lsearch -exact $flops $anchor]
set successor_si {}
if {$position < [llength $flops] - 1} {
  set successor_si [[lindex $flops [expr {$position + 1}]] findITerm SI]
} else {
  set successor_si [[$block findInst scan_out_buffer_$anchor_chain] findITerm A]
}
set previous [$successor_si getNet]
foreach flop $order {
  connect_pin [$flop findITerm SI] $previous
  set previous [[$flop findITerm QN] getNet]
}
connect_pin $successor_si $previous
puts "$eco: [llength $order] flops into chain $anchor_chain after [$anchor getName]"

# Repair of the new logic alone. Start cells are untouchable, and so are
# the start nets whose pins did not change, so that sizing and buffering
# reach only the copied cones, the new flops and the nets that gained or
# lost pins.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![string match ${eco}_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
dict for {name data} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set copied_masters [dict create]
foreach name $new_cells {
  dict set copied_masters $name [[[$block findInst $name] getMaster] getName]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_placing_again -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_placing_again
detailed_placement

# wires of every net that the stage could change, for the router to redo
set rerouted 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -or_seed $routing_seed -output_drc $build/reports/route_drc.rpt -verbose 1
extract_parasitics -for_timing
stage_summary ${eco}_routed

# fill, supplies and the finish stage's checks
filler_placement $filler_masters
global_connect
check_placement
set antennas [check_antennas -report_file $build/reports/antenna.txt]
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set violations [drc_markers $build/reports/final_drc.rpt]
puts "$eco: $antennas antenna violations, $violations router violations"

file mkdir $build/final
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

extract_parasitics
write_spef $build/final/final.spef
read_spef $build/final/final.spef
stage_summary ${eco}_final
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/${eco}_after_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/${eco}_after_hold.txt

# slack at the changed and new registers alone
set register_names [lmap item $eco_reconnect {lindex $item 0}]
foreach flop $new_flops {
  lappend register_names [$flop getName]
}
set eco_registers [get_cells $register_names]
report_checks -path_delay max -scenes slow -to $eco_registers -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/${eco}_registers_setup.txt
report_checks -path_delay min -scenes fast -to $eco_registers -group_path_count 5 -digits 1 > $build/reports/${eco}_registers_hold.txt
set register_setup [get_property [find_timing_paths -path_delay max -scenes slow -to $eco_registers] slack]
set register_hold [get_property [find_timing_paths -path_delay min -scenes fast -to $eco_registers] slack]

# figures of the change
set moved 0
set resized 0
set gone 0
dict for {name data} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  if {[list {*}[$inst getLocation]] ne [lrange $data 0 1]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [lindex $data 3]} {
    incr resized
  }
}
set new_resized 0
set new_removed 0
dict for {name master} $copied_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr new_removed
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr new_resized
  }
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]] && ![dict exists $copied_masters [$inst getName]]} {
    incr repair_cells
  }
}
set lengths [chain_report $block $build/reports/scan_chains.txt]
set file [open $build/reports/${eco}_summary.txt w]
puts $file "cells added [llength $new_cells] copied, $repair_cells by repair"
puts $file "new cells resized $new_resized, removed by repair $new_removed"
puts $file "start cells removed $gone"
puts $file "start cells resized $resized"
puts $file "start cells moved $moved"
puts $file "nets rerouted $rerouted"
puts $file [format "changed registers setup slow worst slack %.1f, hold fast worst slack %.1f" $register_setup $register_hold]
puts $file "antenna violations $antennas"
puts $file "router violations $violations"
puts $file "chain lengths $lengths"
puts $file "run time [expr {[clock seconds] - $started}] s"
close $file
puts [exec cat $build/reports/${eco}_summary.txt]
