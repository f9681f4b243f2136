set ::env(LEVEL) spc_top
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

# Clock of a flop: its clock net traced back through buffers, inverters
# and clock gates to a port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  error "scan: no clock port found for [$inst getName]"
}

# a first placement, to stitch the chains by location
global_placement -random_seed $placement_seed -density [placement_density $place_density_margin]

# Chains: the core_clk flops in scan_chains - scan_cfg_chains chains, the
# cfg_clk flops in the last ones, so that no chain crosses between the
# clocks. Within a clock the flops are cut into horizontal bands of equal
# count, one a chain.
set domains [dict create clk {} cfg_clk {}]
foreach flop [scan_flops $block] {
  dict lappend domains [clock_port [lindex $flop 0]] $flop
}
set core_chains [expr {$scan_chains - $scan_cfg_chains}]
set plan [list clk 0 $core_chains cfg_clk $core_chains $scan_cfg_chains]

set report [open $build/reports/scan_chains.txt w]
foreach {clock first_chain chains} $plan {
  set flops [lsort -real -index 2 [dict get $domains $clock]]
  set count [llength $flops]
  set per_chain [expr {int(ceil(double($count) / $chains))}]
  if {$per_chain > $scan_max_flops} {
    error "scan: $count $clock flops need chains of $per_chain, over $scan_max_flops"
  }
  puts "scan: $count $clock flops in $chains chains of at most $per_chain"

  for {set band 0} {$band < $chains} {incr band} {
    set chain [expr {$first_chain + $band}]
    set members [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    set order [stitch_scan_chain $block $chain $members $scan_end_barred]
    puts $report "chain $chain clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report
global_connect

write_db $build/scan.odb
write_verilog $build/scan.v
