source flow/common/load.tcl
source flow/common/density.tcl
source flow/common/threshold.tcl
read_db $build/scan.odb
source flow/common/timing.tcl

# timing-driven global placement of the stitched netlist
global_placement -random_seed $placement_seed -timing_driven -routability_driven -density [placement_density $place_density_margin]

# slew, load and fanout, which builds the scan_en tree too
estimate_parasitics -placement
repair_design
detailed_placement

# setup at the slow corner, on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# SLVT held under its share: the cells with most slack go to LVT, and a
# second repair may use any threshold but SLVT
estimate_parasitics -placement
limit_slvt $slvt_max_share
set_dont_use {*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_tns -digits 1 > $build/reports/place_summary.txt
report_wns -digits 1 >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_summary.txt
set summary [open $build/reports/place_summary.txt a]
puts $summary "cells by threshold: [threshold_counts]"
close $summary

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
write_abstract_lef $build/$level.lef
