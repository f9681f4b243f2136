# SRAM clock pins, taken off their nets so that the tree builder leaves
# them out of the register tree. A top's partitions stay on it as sinks.
# Returns {instance pin net} triples.
proc detach_macro_clocks {} {
  global macro_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# Nets of the tree below net that reach register clock pins, through
# buffers only and with an even count of inverters. Returns {net x y}, the
# place of each net's driver.
proc tree_leaf_nets {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [$inst findITerm Y]
        lappend queue [list [$out getNet] $inverted]
      } elseif {[string match INV* $master]} {
        set out [$inst findITerm Y]
        lappend queue [list [$out getNet] [expr {!$inverted}]]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend leaves [list $net $x $y]
          break
        }
      }
    }
  }
  return $leaves
}

# Each macro with detached clock pins gets a leaf buffer of its own, fed
# from the net above the leaf of its clock whose driver lies nearest and
# placed at the macro's clock pins, so that the macro is clocked with its
# registers without loading their leaf.
proc attach_macro_clocks {detached} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set by_macro [dict create]
  foreach item $detached {
    lassign $item inst_name pin_name net_name
    dict lappend by_macro $inst_name [list $pin_name $net_name]
  }

  set report {}
  set index 0
  dict for {inst_name pins} $by_macro {
    set inst [$block findInst $inst_name]
    set root [$block findNet [lindex $pins 0 1]]
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
      lassign [[$inst findITerm [lindex $pin 0]] getAvgXY] found x y
      set pin_x [expr {$pin_x + $x / [llength $pins]}]
      set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }

    set feed $root
    set master [$db findMaster BUFx4_ASAP7_75t_L]
    set best_distance 1e30
    foreach leaf [tree_leaf_nets $root] {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set output [$net getFirstOutput]
      if {$distance < $best_distance && $output ne "NULL"} {
        set driver [$output getInst]
        set feed [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        set best_distance $distance
      }
    }

    set buffer [odb::dbInst_create $block $master clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend report "$inst_name [lmap pin $pins {lindex $pin 0}] [$master getName] from [$feed getName]"
    incr index
  }
  global_connect
  detailed_placement
  puts "clock: $index macros on leaf buffers of their own"
  return $report
}

# Gated clocks that the tree builder left without a buffer get one at the
# gate's output, so that each clock has a tree.
proc buffer_bare_gates {buffer} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $buffer -net [$net getName] \
        -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
      incr added
    }
  }
  puts "clock: $added gated clocks given a buffer"
  return $added
}
