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

# timing-driven global placement of the stitched netlist; the partitions
# are timed through their slow views
global_placement -timing_driven -routability_driven -density [placement_density $place_density_margin]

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
