set corners {slow fast}
source flow/common/load.tcl
source flow/common/clock_procs.tcl
source flow/common/report.tcl
read_db $build/placed.odb
source flow/common/timing.tcl
set_dont_use {*_ASAP7_75t_SL}

# A buffer at every input that switches, which later repairs keep:
# synthesis left some ports on the reset gates of their registers.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs
detailed_placement

# Clock wires are estimated as M5, on which the trunks run: the platform's
# average clock wire has 51 ohm/um, M5 19.
set_wire_rc -clock -layer M5

# The SRAMs' clock pins stay off the tree builder's macro tree, which
# would clock them well before their registers, and join the register
# tree once it stands.
set macro_clocks [detach_macro_clocks]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -no_inverters
buffer_bare_gates [lindex $clock_buffers 0]

set report [open $build/reports/cts_macro_clocks.txt w]
puts $report [join [attach_macro_clocks $macro_clocks] \n]
close $report
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew
report_cts -out_file $build/reports/cts.txt

source flow/common/stage_timing.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
stage_summary cts
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/cts_hold.txt
report_clock_latency -digits 1 > $build/reports/cts_latency.txt

write_db $build/cts.odb
