# Via pads that the kit's deck refuses are redrawn after pdngen. Each
# offending block via gets a copy with the corrected metal box, and every
# supply via that used it is placed again from the copy.

proc copy_via {block via layer_name x_min y_min x_max y_max} {
  set name "[$via getName]_pad"
  set copy [$block findVia $name]
  if {$copy ne "NULL"} {
    return $copy
  }
  set copy [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq $layer_name} {
      odb::dbBox_create $copy $layer $x_min $y_min $x_max $y_max
    } else {
      odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $copy
}

proc swap_vias {block replacements} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set moves {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $replacements [$via getName]]} {
          continue
        }
        lappend moves [list $sbox [dict get $replacements [$via getName]] [$sbox getViaXY] [$sbox getWireShapeType]]
      }
      foreach move $moves {
        lassign $move sbox copy xy shape
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $copy {*}$xy $shape
        incr count
      }
    }
  }
  return $count
}

proc via_boxes {via layer_name} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes $box
    }
  }
  return $boxes
}

# M4.W.3 forbids an M4 shape whose height is an even multiple of the 24 nm
# minimum width. The macros' M4 supply pins are 96 nm high and have no
# layout of their own, so the pad that pdngen draws to their height stands
# alone in the GDS. Such pads shrink by one minimum width, still inside the
# pin and still enclosing the cuts.
proc fix_m4_pad_heights {block} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(0.024 * $dbu)}]
  set replacements {}
  foreach via [$block getVias] {
    foreach box [via_boxes $via M4] {
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height > $step && $height % (2 * $step) == 0 && $height <= 20 * $step} {
        set centre [expr {([$box yMax] + [$box yMin]) / 2}]
        set half [expr {($height - $step) / 2}]
        dict set replacements [$via getName] [copy_via $block $via M4 [$box xMin] \
          [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]]
      }
    }
  }
  set count [swap_vias $block $replacements]
  puts "grid: [dict size $replacements] via types, $count M4 pads redrawn at an odd multiple of the minimum width"
}

# V7.M7.EN.1 wants 11 nm of M7 on two opposite sides of each V7 cut. In a
# stack from M5 to M8 the M7 pad is only as wide as the cut column, so the
# end cuts of the column are enclosed on no opposite pair. The pad widens
# to 11 nm beyond the cuts, and a single cut's pad grows to a square, which
# also keeps M7's 44 nm minimum height.
proc fix_m7_enclosure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set enclosure [expr {round(0.011 * $dbu)}]
  set replacements {}
  foreach via [$block getVias] {
    set cuts [via_boxes $via V7]
    set pads [via_boxes $via M7]
    if {![llength $cuts] || [llength $pads] != 1} {
      continue
    }
    set pad [lindex $pads 0]
    set left [tcl::mathfunc::min {*}[lmap cut $cuts {$cut xMin}]]
    set right [tcl::mathfunc::max {*}[lmap cut $cuts {$cut xMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
    set top [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
    if {[$pad xMin] <= $left - $enclosure && [$pad xMax] >= $right + $enclosure} {
      continue
    }
    dict set replacements [$via getName] [copy_via $block $via M7 \
      [expr {min([$pad xMin], $left - $enclosure)}] [expr {min([$pad yMin], $bottom - $enclosure)}] \
      [expr {max([$pad xMax], $right + $enclosure)}] [expr {max([$pad yMax], $top + $enclosure)}]]
  }
  set count [swap_vias $block $replacements]
  puts "grid: [dict size $replacements] via types, $count M7 pads widened to enclose V7"
}
