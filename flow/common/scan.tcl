source flow/common/load.tcl
source flow/common/density.tcl
read_db $build/grid.odb
source flow/common/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_en drives a buffer at its pin, whose net feeds every scan enable;
# repair_design builds the tree below it
set scan_en_port [$block findBTerm scan_en]
set scan_en_pin [lindex [$scan_en_port getBPins] 0]
set scan_en_box [$scan_en_pin getBBox]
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

# swap every flop for its scan twin, keeping its name, place and nets
set swapped 0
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
  incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

# a first placement, to stitch the chains by location
global_placement -random_seed $placement_seed -density [placement_density $place_density_margin]

# Chains: the flops are cut into horizontal bands of equal count, one a
# chain, and each band is walked in rows of 5 um, alternately from east
# and west. SDFHx* has only QN, so every stage inverts.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$scan_ports != $scan_chains} {
  error "scan: the netlist has $scan_ports scan inputs, the settings plan $scan_chains chains"
}
set per_chain [expr {int(ceil(double($count) / $scan_chains))}]
if {$per_chain > $scan_max_flops} {
  error "scan: $count flops need chains of $per_chain, over $scan_max_flops"
}

set row_height [expr {5 * $dbu}]
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $band {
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

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out: drop what the synthesized netlist tied to it, then buffer the
  # last flop's output onto the port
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

  puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
global_connect
puts "scan: $count flops in $scan_chains chains of at most $per_chain"

write_db $build/scan.odb
write_verilog $build/scan.v
