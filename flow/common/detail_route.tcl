set corners {slow fast}
source flow/common/load.tcl
source flow/common/report.tcl
read_db $build/global_route.odb
source flow/common/timing.tcl
source flow/common/stage_timing.tcl

detailed_route -or_seed $routing_seed -output_drc $build/reports/route_drc.rpt -verbose 1

# the database before each extraction, which drops the router's patches
write_db $build/routed.odb
extract_parasitics -for_timing

# Setup and hold on extracted wires, where the routes missed them; the
# router then runs once more over its own patches.
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0 || [sta::worst_slack_scene [sta::find_scene fast] min] < 0} {
  repair_routed_timing -hold_margin $hold_margin
  detailed_route -or_seed $routing_seed -output_drc $build/reports/route_drc.rpt -verbose 1
  write_db $build/routed.odb
  extract_parasitics -for_timing
}
set violations [drc_markers $build/reports/route_drc.rpt]
puts "route: $violations violations"

stage_summary detail_route
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/detail_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/detail_route_hold.txt
set file [open $build/reports/detail_route_summary.txt a]
puts $file "router violations $violations"
close $file
