set corners {slow fast}
source flow/common/load.tcl
source flow/common/report.tcl
read_db $build/eco.odb
source flow/common/timing.tcl
source flow/common/stage_timing.tcl

# Every row filled. Plain fillers only: decaps set after routing can come
# too close to wires.
filler_placement $filler_masters
global_connect
check_placement

set antennas [check_antennas -report_file $build/reports/antenna.txt]
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set violations [drc_markers $build/reports/final_drc.rpt]
puts "finish: $antennas antenna violations, $violations router violations"

file mkdir $build/final
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

extract_parasitics
write_spef $build/final/final.spef
read_spef $build/final/final.spef
stage_summary final
set file [open $build/reports/final_summary.txt a]
puts $file "antenna violations $antennas"
puts $file "router violations $violations"
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/final_hold.txt
