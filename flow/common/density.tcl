# Target density of global placement: the share of the free rows that the
# standard cells need, plus a margin for buffers and repair.
proc placement_density {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set density [expr {min(0.95, $cells / $rows + $margin)}]
  puts [format "placement: cells %.0f um2 in rows of %.0f um2, target density %.3f" \
    [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] $density]
  return $density
}
