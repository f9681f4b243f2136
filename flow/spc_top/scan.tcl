set ::env(LEVEL) spc_top
source flow/common/load.tcl
source flow/common/density.tcl
read_db $build/grid.odb
source flow/common/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_en drives a buffer at its pin, whose net feeds the top's scan
# enables and the partitions' scan_en pins; repair_design builds the tree
set scan_en_port [$block findBTerm scan_en]
set scan_en_box [[lindex [$scan_en_port getBPins] 0] getBBox]
set scan_en_root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_root]
set scan_enable [odb::dbNet_create $block scan_enable]
foreach iterm [[$scan_en_port getNet] getITerms] {
  $iterm disconnect
  $iterm connect $scan_enable
}
[$scan_en_root findITerm A] connect [$scan_en_port getNet]
[$scan_en_root findITerm Y] connect $scan_enable
set core [$block getCoreArea]
set x [expr {min(max([$scan_en_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
set y [expr {min(max([$scan_en_box yMin], [$core yMin]), [$core yMax] - $dbu)}]
$scan_en_root setLocation $x $y
$scan_en_root setPlacementStatus PLACED

# swap every flop of the top for its scan twin, keeping name, place and nets
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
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
# count, one a chain, each walked in rows of 5 um, alternately from east
# and west. SDFHx* has only QN, so every stage inverts.
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend domains [clock_port $inst] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set core_chains [expr {$scan_chains - $scan_cfg_chains}]
set plan [list clk 0 $core_chains cfg_clk $core_chains $scan_cfg_chains]

set row_height [expr {5 * $dbu}]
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
    set keyed {}
    foreach flop [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]] {
      lassign $flop inst x y
      set row [expr {int($y / $row_height)}]
      set along [expr {$row % 2 ? $x : -$x}]
      lappend keyed [list $inst $row $along]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]

    # a chain may not end on a synchronizer's first stage
    set last [lindex $order end]
    foreach pattern $scan_end_barred {
      if {[string match $pattern [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 $last]
        break
      }
    }

    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$chain]
      $scan_in_port connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out: drop the tie that the synthesized netlist drove it with,
    # then buffer the last flop's output onto the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [lsearch -all -inline -not [lmap t [$tie getITerms] {$t getNet}] NULL]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$port_net getBTerms]] > 1} {
      $port disconnect
      set port_net [odb::dbNet_create $block scan_out_$chain]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report
global_connect

write_db $build/scan.odb
write_verilog $build/scan.v
