source flow/common/load.tcl
source flow/common/floorplan_procs.tcl

read_verilog $build/synth/synth.v
link_design $level

# outline from the synthesized area
lassign [make_outline $core_utilization $core_aspect $core_margin] core_x0 core_y0 core_x1 core_y1
source flow/common/timing.tcl
set die_height [expr {$core_y1 + $core_margin}]
set db [ord::get_db]
set block [ord::get_db_block]

# context table at the south edge, centred, below the configuration pins
set context [lindex [macros_of fakeram7_128x64] 0]
set context_master [$db findMaster fakeram7_128x64]
set context_width [expr {[$context_master getWidth] / 1000.0}]
set context_height [expr {[$context_master getHeight] / 1000.0}]
set context_x [expr {0.054 * round(($core_x0 + $core_x1 - $context_width) / 2 / 0.054)}]
place_macro -macro_name $context -location [list $context_x $core_y0] -orientation R0
[$block findInst $context] setPlacementStatus FIRM
set context_top [expr {$core_y0 + $context_height}]

# Quarter-wave tables: each chain's pair at its edge, level with the
# chain's pins, west ones mirrored so that all pins face the middle
set tables [macros_of fakeram7_256x32]
set table_master [$db findMaster fakeram7_256x32]
set table_width [expr {[$table_master getWidth] / 1000.0}]
set table_height [expr {[$table_master getHeight] / 1000.0}]
set west_outer [expr {$core_x0 + $edge_channel}]
set west_inner [expr {$west_outer + $table_width + $table_channel}]
set east_outer [expr {$core_x1 - $edge_channel - $table_width}]
set east_inner [expr {$east_outer - $table_channel - $table_width}]
set context_left [expr {$context_x - $macro_halo_x}]
set context_right [expr {$context_x + $context_width + $macro_halo_x}]

foreach pair $table_pairs {
  lassign $pair side band outer_pattern inner_pattern
  if {$side eq "west"} {
    set columns [list $west_outer $west_inner]
    set orientation MY
  } else {
    set columns [list $east_outer $east_inner]
    set orientation R0
  }
  set low [expr {[lindex $band_centres $band] * $die_height - $table_height / 2}]
  set low [expr {max($core_y0, min($low, $core_y1 - $table_height))}]

  # a pair beside the context table is raised above its halo
  set left [expr {[tcl::mathfunc::min {*}$columns] - $macro_halo_x}]
  set right [expr {[tcl::mathfunc::max {*}$columns] + $table_width + $macro_halo_x}]
  if {$left < $context_right && $right > $context_left} {
    set low [expr {max($low, $context_top + 2 * $macro_halo_y)}]
  }
  set low [expr {$core_y0 + 0.27 * ceil(($low - $core_y0) / 0.27)}]
  if {$low + $table_height > $core_y1} {
    set low [expr {$low - 0.27}]
  }

  foreach x $columns pattern [list $outer_pattern $inner_pattern] {
    set table [lsearch -all -inline $tables $pattern]
    if {[llength $table] != 1} {
      error "tables matching $pattern: $table"
    }
    place_macro -macro_name $table -location [list $x $low] -orientation $orientation
    [$block findInst $table] setPlacementStatus FIRM
  }
}

# taps, rows cut around the tables
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins by data flow
foreach entry $pin_plan {
  lassign $entry edge layer low high patterns
  place_edge_pins $edge $layer $low $high $patterns
}

write_db $build/floorplan.odb
