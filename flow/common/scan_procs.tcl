# scan_en drives a buffer at its pin, whose net feeds every scan enable and
# any partition's scan_en pin; repair_design builds the tree below it
proc scan_enable_root {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm scan_en]
  set box [[lindex [$port getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_root]
  set scan_enable [odb::dbNet_create $block scan_enable]
  foreach iterm [[$port getNet] getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
  }
  [$root findITerm A] connect [$port getNet]
  [$root findITerm Y] connect $scan_enable
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu)}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  return $scan_enable
}

# swap every flop for its scan twin, keeping its name, place and nets
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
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
  return $swapped
}

# every scan flop with the centre of its placed box
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $flops
}

# One chain from a band of flops, walked in rows of 5 um, alternately from
# east and west, from scan_in[chain] to scan_out[chain]. SDFHx* has only
# QN, so every stage inverts. Returns the flops in chain order.
proc stitch_scan_chain {block chain band end_barred} {
  set db [ord::get_db]
  set row_height [expr {5 * [$block getDbUnitsPerMicron]}]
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
  foreach pattern $end_barred {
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

  return $order
}
