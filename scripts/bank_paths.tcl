set corners {slow fast}
source flow/common/load.tcl
read_db $::env(DB)
source flow/common/timing.tcl
source flow/common/stage_timing.tcl
estimate_parasitics -global_routing

# setup of the P banks' read data and of their inputs, at the slow corner
set banks [get_cells -hierarchical u_pbanks.g_bank*.u_ram.u_macro]
puts "paths from the P banks"
report_checks -path_delay max -scenes slow -from $banks -format end -group_path_count 4
puts "paths into the P banks"
report_checks -path_delay max -scenes slow -to $banks -format end -group_path_count 4
