# Markers of earlier global routes dropped, which a route that stores none
# would write into its own congestion report
proc clear_congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Boxes {x0 y0 x1 y1} in um of the markers of a congestion report
proc congestion_boxes {path} {
  set boxes {}
  if {![file exists $path]} {
    return $boxes
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

# Spreads the cells in and around each congested box: they are legalized
# again with free sites on both sides, which moves some of them out.
proc spread_congestion {boxes reach sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set crowded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  set cells [get_cells $crowded]
  set_placement_padding -instances $cells -left $sites -right $sites
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  puts "route: [llength $crowded] cells spread around [llength $boxes] congested gcells"
  return [llength $crowded]
}
