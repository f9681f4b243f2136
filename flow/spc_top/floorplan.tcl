set ::env(LEVEL) spc_top
source flow/common/load.tcl
source flow/common/floorplan_procs.tcl

read_verilog $build/synth/synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# partition sizes from their abstracts
set chain_master [$db findMaster spc_chain]
set basis_master [$db findMaster spc_basis]
set chain_width [expr {double([$chain_master getWidth]) / $dbu}]
set chain_height [expr {double([$chain_master getHeight]) / $dbu}]
set basis_width [expr {double([$basis_master getWidth]) / $dbu}]
set basis_height [expr {double([$basis_master getHeight]) / $dbu}]

# outline, as derived in the settings
set core_width [expr {$west_strip + 2 * $chain_width + 2 * $channel_max + $basis_width}]
set core_height [expr {$south_strip + 2 * $chain_height + $channel_max + $north_strip}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
source flow/common/timing.tcl

# Whether the signal pins of a master placed at x, y (um, lower left)
# with an orientation of R0 or MY lie on routing tracks of their layers
# at the top: along axis x the pins on vertical layers, along y those on
# horizontal layers.
proc pins_on_tracks {master orientation axis x y} {
  global block dbu
  set width [$master getWidth]
  set origin_x [expr {round($x * $dbu)}]
  set origin_y [expr {round($y * $dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {$vertical != ($axis eq "x")} {
          continue
        }
        if {$vertical} {
          set local [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$orientation eq "MY"} {
            set local [expr {$width - $local}]
          }
          lassign [$grid getGridPatternX 0] start count step
          set at [expr {$origin_x + $local}]
        } else {
          lassign [$grid getGridPatternY 0] start count step
          set at [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
        }
        if {($at - $start) % $step != 0} {
          return 0
        }
      }
    }
  }
  return 1
}

# Nearest place at or below (direction -1) or at or above (+1) the wanted
# one, on the site and row grid, at which the master's pins meet the
# top's tracks. Returns {x y} in um.
proc aligned_location {master orientation x y direction} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + $site_width * ($direction < 0 ? floor(($x - $core_x0) / $site_width) : ceil(($x - $core_x0) / $site_width))}]
  set y [expr {$core_y0 + $row_height * ($direction < 0 ? floor(($y - $core_y0) / $row_height) : ceil(($y - $core_y0) / $row_height))}]
  for {set step 0} {$step < 64} {incr step} {
    set try_x [expr {$x + $direction * $step * $site_width}]
    if {[pins_on_tracks $master $orientation x $try_x $y]} {
      break
    }
  }
  if {$step == 64} {
    error "no place on the tracks for [$master getName] near $x"
  }
  for {set step 0} {$step < 64} {incr step} {
    set try_y [expr {$y + $direction * $step * $row_height}]
    if {[pins_on_tracks $master $orientation y $try_x $try_y]} {
      return [list [format %.3f $try_x] [format %.3f $try_y]]
    }
  }
  error "no place on the tracks for [$master getName] near $y"
}

proc place_partition {name orientation location} {
  global block
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "floorplan: $name $orientation at $location"
}

# Partitions. The west pair stands R0 with its basis-facing edge east;
# u_basis follows, centred between the chain rows, and the east pair
# mirrored (MY). Each is snapped down from the wanted place, so that no
# channel grows beyond its maximum.
lassign [aligned_location $chain_master R0 [expr {$core_x0 + $west_strip}] [expr {$core_y0 + $south_strip}] 1] west_x lower_y
lassign [aligned_location $chain_master R0 $west_x [expr {$lower_y + $chain_height + $channel_max}] -1] - upper_y
place_partition u_chain0 R0 [list $west_x $lower_y]
place_partition u_chain1 R0 [list $west_x $upper_y]

set chain_rows_middle [expr {($lower_y + $upper_y + $chain_height) / 2}]
lassign [aligned_location $basis_master R0 [expr {$west_x + $chain_width + $channel_max}] \
  [expr {$chain_rows_middle - $basis_height / 2}] -1] basis_x basis_y
place_partition u_basis R0 [list $basis_x $basis_y]

lassign [aligned_location $chain_master MY [expr {$basis_x + $basis_width + $channel_max}] $lower_y -1] east_x -
place_partition u_chain2 MY [list $east_x $lower_y]
place_partition u_chain3 MY [list $east_x $upper_y]

set channels [dict create \
  west_basis [expr {$basis_x - $west_x - $chain_width}] \
  basis_east [expr {$east_x - $basis_x - $basis_width}] \
  lower_upper [expr {$upper_y - $lower_y - $chain_height}]]
dict for {name width} $channels {
  puts [format "floorplan: channel %s %.3f um" $name $width]
  if {$width > $channel_max || $width < 2 * $partition_halo} {
    error "channel $name of $width um"
  }
}
puts [format "floorplan: die %.3f x %.3f um" [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]]

# taps, rows cut around the partitions
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Pins. Returns the span {low high} in um along the south or north edge
# of an instance's pins that match a pattern.
proc pin_span {inst_name pattern} {
  global block dbu
  set low 1e30
  set high -1e30
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, double([$box xMin]) / $dbu)}]
    set high [expr {max($high, double([$box xMax]) / $dbu)}]
  }
  return [list $low $high]
}

# Samples: the chain next to the edge gets its pins right under (or over)
# its sample ports, the far chain of the same column the outer half of the
# column, from where its wires cross the near chain on M7.
set die_width [expr {$core_x1 + $core_margin}]
foreach {near far edge port chain_port} {
  0 1 south dfe in_*
  2 3 south dfe in_*
  1 0 north out out_*
  3 2 north out out_*
} {
  lassign [pin_span u_chain$near $chain_port] low high
  set span [expr {$high - $low}]
  place_edge_pins $edge M5 [expr {$low / $die_width}] [expr {$high / $die_width}] \
    [list ${port}${near}_valid ${port}${near}_i* ${port}${near}_q*]

  set box [[$block findInst u_chain$near] getBBox]
  if {$low - double([$box xMin]) / $dbu > double([$box xMax]) / $dbu - $high} {
    set far_low [expr {$low - $span - 4}]
  } else {
    set far_low [expr {$high + 4}]
  }
  place_edge_pins $edge M5 [expr {$far_low / $die_width}] [expr {($far_low + $span) / $die_width}] \
    [list ${port}${far}_valid ${port}${far}_i* ${port}${far}_q*]
}

# West edge: the AXI4-Lite port low, beside the south strip that leads to
# the register file under u_basis; clocks, resets and the TDD strobe at
# the channel between the west chains; scan above.
set west_plan {
  {0.06 0.44 {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}}
  {0.47 0.53 {tdd_strobe tdd_context* rst_n clk cfg_clk cfg_rst_n}}
  {0.56 0.94 {scan_en scan_in* scan_out*}}
}
foreach entry $west_plan {
  lassign $entry low high patterns
  place_edge_pins west M4 $low $high $patterns
}

write_db $build/floorplan.odb
