# Core area for the utilization: standard cells with every flop counted at
# its scan twin's size, since scan flops come in after the floorplan, and
# macros. Returns {rows sites} of a core with height over width = aspect.
proc core_rows_sites {utilization aspect} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
      set master [$db findMaster SDFHx${size}_$suffix]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [expr {$area / $utilization}]
  set row_height 0.270
  set site_width 0.054
  set rows [expr {2 * int(round(sqrt($core * $aspect) / $row_height / 2))}]
  set sites [expr {int(ceil($core / ($rows * $row_height) / $site_width))}]
  puts [format "outline: cells and macros %.1f um2, core %.1f um2, %d rows of %d sites" $area $core $rows $sites]
  return [list $rows $sites]
}

# Die and core of that size, the core margin from the die's edge all round,
# with the kit's routing tracks. Returns the core box {x0 y0 x1 y1} in um.
# An outline frozen in the settings (core_rows, core_sites) is kept as it
# stands, whatever the netlist's area; the derived one is still reported.
proc make_outline {utilization aspect margin} {
  global platform core_rows core_sites
  lassign [core_rows_sites $utilization $aspect] rows sites
  if {[info exists core_rows]} {
    set rows $core_rows
    set sites $core_sites
    puts [format "outline: frozen at %d rows of %d sites" $rows $sites]
  }
  set width [expr {$sites * 0.054}]
  set height [expr {$rows * 0.270}]
  set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area $core
  source $platform/openRoad/make_tracks.tcl
  return $core
}

# Places the ports that match the patterns along one edge, in the order of
# the patterns and bit order within each, evenly between the fractions low
# and high of the edge (from south or from west).
proc place_edge_pins {edge layer low high patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }

  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]
  if {$edge in {east west}} {
    set start [expr {$y0 + $low * ($y1 - $y0)}]
    set span [expr {($high - $low) * ($y1 - $y0)}]
  } else {
    set start [expr {$x0 + $low * ($x1 - $x0)}]
    set span [expr {($high - $low) * ($x1 - $x0)}]
  }
  set count [llength $names]
  set step [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
  set at $start
  if {$count == 1} {
    set at [expr {$start + $span / 2}]
  }
  foreach name $names {
    switch $edge {
      east  { set location [list $x1 $at] }
      west  { set location [list $x0 $at] }
      north { set location [list $at $y1] }
      south { set location [list $at $y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
  return $count
}

# macro instances of one master, by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
