set ::env(LEVEL) spc_top
source flow/common/load.tcl
source flow/common/density.tcl
source flow/common/threshold.tcl
read_db $build/scan.odb
source flow/common/timing.tcl

# The scan ports carry shift data alone, timed at 10 ns in the shift mode,
# and sign-off holds scan_en at 0 in the functional one. Setup on them at
# the core period is left out here, so that repair spends no buffers on
# it; hold stays.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Regions by data flow. Each unit is kept to the strip or edge where its
# pins are: the input stations in the south strip under their sample
# pins, the output stations and power meters in the north strip over
# theirs, the AXI4-Lite slave and register file along the west edge beside
# the bus pins, and the TDD sequencer, which registers the strobe and the
# context at its pins, at those pins. Other cells may share the regions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($partition_halo * $dbu)}]
set south_top [expr {[[[$block findInst u_chain0] getBBox] yMin] - $halo}]
set north_bottom [expr {[[[$block findInst u_chain1] getBBox] yMax] + $halo}]
set west_right [expr {[[[$block findInst u_chain0] getBBox] xMin] - $halo}]

proc pin_box {patterns} {
  global block
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
    }
  }
  if {$x_max < $x_min} {
    error "place: no pin matches $patterns"
  }
  return [list $x_min $y_min $x_max $y_max]
}

# Cells go by the prefix of their name, which holds the unit's instance
# path as the database writes it, brackets escaped. The stage of a
# station that faces a chain across the other chain of its column is left
# free to sit at that chain's pins, with the inverters that follow its
# flops, since the scan flops give only QN.
proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc place_in_region {name prefixes free_prefixes x_min y_min x_max y_max} {
  global block dbu
  set free {}
  foreach inst [$block getInsts] {
    if {[has_prefix [$inst getName] $free_prefixes]} {
      dict set free [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set follower [$load getInst]
          if {[$load isInputSignal] && [regexp {^INVx} [[$follower getMaster] getName]]} {
            dict set free [$follower getName] 1
          }
        }
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[has_prefix [$inst getName] $prefixes] && ![dict exists $free [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "place: no cell of $prefixes"
  }
  puts [format "place: region %s %.1f %.1f %.1f %.1f um, %d cells, %d left free" $name \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
    [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}] $count [dict size $free]]
}

foreach chain {0 1 2 3} {
  set input "g_chain\\\[$chain\\\].u_input_station."
  set output "g_chain\\\[$chain\\\].u_output_station."
  set meter "g_chain\\\[$chain\\\].u_power_meter."
  set upper [expr {$chain % 2}]
  lassign [pin_box dfe${chain}_*] x_min - x_max -
  place_in_region input_station$chain [list $input] [expr {$upper ? [list ${input}chain_] : {}}] \
    $x_min [$core yMin] $x_max $south_top
  lassign [pin_box out${chain}_*] x_min - x_max -
  place_in_region output_station$chain [list $output $meter] [expr {$upper ? {} : [list ${output}port_]}] \
    $x_min $north_bottom $x_max [$core yMax]
}
lassign [pin_box s_axi_*] - register_low - register_high
place_in_region register_file {u_axi. u_register_file.} {} [$core xMin] $register_low $west_right $register_high

# The sequencer's region reaches past its pins, but not into the register
# file's: where two regions overlap, the detailed placer gives the overlap
# to one of them, and a cell of the other placed there is illegal (the
# derivative's pins, closer together, made them overlap by 0.63 um).
lassign [pin_box {tdd_strobe tdd_context*}] - y_min - y_max
set reach [expr {round($sequencer_reach * $dbu)}]
set sequencer_low [expr {$y_min - $reach}]
set sequencer_high [expr {$y_max + $reach}]
if {$sequencer_low < $register_high && $sequencer_high > $register_high} {
  set sequencer_low $register_high
}
if {$sequencer_high > $register_low && $sequencer_low < $register_low} {
  set sequencer_high $register_low
}
place_in_region sequencer {u_sequencer.} {} [$core xMin] $sequencer_low $west_right $sequencer_high

# timing-driven global placement of the stitched netlist; the partitions
# are timed through their slow views
global_placement -random_seed $placement_seed -timing_driven -routability_driven -density [placement_density $place_density_margin]

# slew, load and fanout, which builds the scan_en tree too
estimate_parasitics -placement
repair_design
detailed_placement

# setup at the slow corner, on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# SLVT held under its share, as in the partitions
estimate_parasitics -placement
limit_slvt $slvt_max_share
set_dont_use {*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# slew again, after the threshold swap slowed some drivers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Slack by clock: worst, total and the worst paths of each. Paths into or
# out of a partition count at the partition's port register through its
# view.
estimate_parasitics -placement
set summary [open $build/reports/place_summary.txt w]
foreach clock {core_clk cfg_clk} {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-8s wns %8.1f ps  tns %10.1f ps  failing endpoints %d of %d" $clock $worst $total $failing [llength $ends]]
}
puts $summary "cells by threshold: [threshold_counts]"
close $summary
report_design_area >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_summary.txt
foreach clock {core_clk cfg_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths_$clock.txt
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/place_hold_paths.txt

# wires from the placement, for flat timing until routed parasitics exist
estimate_parasitics -placement -spef_file $build/placed.spef

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
