# A copy of the finished top whose partitions keep only the M7 supply
# straps within 3 um of their middle, and none of the cuts onto the others.
# The drop with each partition's current spread over its pins must fail.
# One node per partition at the middle of its straps would hardly change.
set ::env(LEVEL) spc_top
source flow/common/load.tcl
read_db $build/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep [expr {round(3.0 * $dbu)}]

proc cut_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}

foreach net_name {VDD VSS} {
  set removed {}
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {"M7" in [cut_layers $sbox]} {
          lappend cuts $sbox
        }
        continue
      }
      if {[[$sbox getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach box $partitions {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]
            && abs(([$sbox xMin] + [$sbox xMax]) / 2 - $middle) > $keep} {
          lappend removed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }

  set cut_count 0
  foreach sbox $cuts {
    set x [$sbox xCenter]
    set y [$sbox yCenter]
    foreach strap $removed {
      lassign $strap x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        odb::dbSBox_destroy $sbox
        incr cut_count
        break
      }
    }
  }
  puts "damage: $net_name lost [llength $removed] M7 straps over the partitions and $cut_count cuts onto them"
}

write_def $::env(OUT_DEF)
