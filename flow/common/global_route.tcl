set corners {slow fast}
source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/route_procs.tcl
read_db $build/cts.odb
source flow/common/timing.tcl
source flow/common/stage_timing.tcl

# signals on M2 to M6, every round of congestion
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
clear_congestion_markers
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_first.rpt -verbose
set first_overflow [drc_markers $build/reports/congestion_first.rpt]
estimate_parasitics -global_routing
stage_summary global_route_before_repair

# setup at the slow corner, hold at the fast one, on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# Routed again in full, for a congestion report of the routes that detailed
# routing takes; the cells around what overflows are spread, and the stage
# fails on overflow that is left
set spread_rounds 0
while 1 {
  file delete $build/reports/congestion.rpt
  clear_congestion_markers
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt
  set overflow [drc_markers $build/reports/congestion.rpt]
  if {!$overflow || $spread_rounds == $congestion_spread_rounds} {
    break
  }
  spread_congestion [congestion_boxes $build/reports/congestion.rpt] $congestion_spread_reach $congestion_spread_sites
  incr spread_rounds
}

estimate_parasitics -global_routing
stage_summary global_route
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/global_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/global_route_hold.txt
set antennas [check_antennas -report_file $build/reports/global_route_antenna.txt]
set file [open $build/reports/global_route_summary.txt a]
puts $file "overflow, gcell edges: first route $first_overflow, final route $overflow after $spread_rounds rounds of spreading"
puts $file "antenna violations $antennas"
close $file
if {$overflow} {
  error "global route: $overflow gcell edges over capacity, in reports/congestion.rpt"
}

write_db $build/global_route.odb
