set ::env(LEVEL) spc_top
source flow/common/load.tcl
read_db $build/floorplan.odb

# supplies of the cells and of the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The core grid does not stop at the partitions by itself. An M5 blockage
# over each, half its halo beyond its edges, keeps the top's M5 straps off
# it and clear of its M5 sample pins, and lets the straps still reach the
# rails of the last rows before the halo, which a blockage of the whole
# halo left fed only along the rows (6.4% of drop on VSS in the channel
# between the east chains). The blockages go once the grid stands, since
# the abstracts block the partitions' layers anyway and the router needs M5
# in the halo to reach those pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($partition_halo / 2 * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set grid_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend grid_blockages [odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $halo}] \
      [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Top rows: rails on M1 and M2, M5 straps that stack up to the mesh, and
# the mesh of M8 across and M9 up and down over the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 keeps its M6 pads at the minimum width, since the
# deck limits M6's width across its direction to 640 nm, and its cuts at
# the V6 spacing. Its M7 pads keep their own width, which the enclosure of
# V7 needs.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -min_width_layers {M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions: M7 straps across each one join its M6 supply straps and the
# mesh above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {spc_chain spc_basis} -orient R0
add_pdn_stripe -grid partitions -layer M7 -width $partition_strap_width -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid partitions -layers {M7 M8}

# The straps are placed from the west edge of an instance's outline, so the
# mirrored chains take the mirror image of that pattern. The same offset
# there left their outer edge, where the P banks draw half of the chain's
# current, 5.9 um from the nearest VSS strap instead of 1.0 um.
set chain_width [expr {double([[[ord::get_db] findMaster spc_chain] getWidth]) / $dbu}]
set mirrored_offset [expr {fmod($chain_width - $partition_strap_offset, $partition_strap_pitch)}]
define_pdn_grid -name mirrored_partitions -voltage_domains CORE -macro -cells {spc_chain} -orient MY
add_pdn_stripe -grid mirrored_partitions -layer M7 -width $partition_strap_width -pitch $partition_strap_pitch -offset $mirrored_offset
add_pdn_connect -grid mirrored_partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid mirrored_partitions -layers {M7 M8}

pdngen
foreach blockage $grid_blockages {
  odb::dbObstruction_destroy $blockage
}

source flow/common/via_procs.tcl
fix_m7_enclosure $block

# Bumps stand on a square array, VDD and VSS alternating along every row
# and column. A bump feeds, as a pad of 16 um, the M9 straps of its net
# under the pad, at three points along each.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

proc strap_centres {net_name layer_name} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
        [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    }
  }
  return $centres
}

set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} parity {0 1} {
  set straps [strap_centres $net M9]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      foreach strap $straps {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        foreach along {-6.0 0.0 6.0} {
          set point_y [expr {$y + $along}]
          if {$point_y > $strap_low && $point_y < $strap_high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "grid: no bump reaches a $net strap"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "grid: [llength $points] feed points on $net"
}
close $sources

write_db $build/grid.odb
