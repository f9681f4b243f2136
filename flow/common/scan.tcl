source flow/common/load.tcl
source flow/common/density.tcl
source flow/common/scan_procs.tcl
read_db $build/grid.odb
source flow/common/timing.tcl

set block [ord::get_db_block]
set scan_enable [scan_enable_root $block]
set swapped [swap_scan_flops $block $scan_enable]
puts "scan: $swapped flops swapped"
global_connect

# a first placement, to stitch the chains by location
global_placement -random_seed $placement_seed -density [placement_density $place_density_margin]

# chains: the flops cut into horizontal bands of equal count, one a chain
set flops [lsort -real -index 2 [scan_flops $block]]
set count [llength $flops]
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$scan_ports != $scan_chains} {
  error "scan: the netlist has $scan_ports scan inputs, the settings plan $scan_chains chains"
}
set per_chain [expr {int(ceil(double($count) / $scan_chains))}]
if {$per_chain > $scan_max_flops} {
  error "scan: $count flops need chains of $per_chain, over $scan_max_flops"
}

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [stitch_scan_chain $block $chain $band $scan_end_barred]
  puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
global_connect
puts "scan: $count flops in $scan_chains chains of at most $per_chain"

write_db $build/scan.odb
write_verilog $build/scan.v
