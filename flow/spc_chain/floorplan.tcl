source flow/common/load.tcl
source flow/common/floorplan_procs.tcl

read_verilog $build/synth/synth.v
link_design $level

# outline from the synthesized area
lassign [make_outline $core_utilization $core_aspect $core_margin] core_x0 core_y0 core_x1 core_y1
source flow/common/timing.tcl

# P banks: 2 x 2 at the west edge, centred on it, both columns mirrored
# (MY) so that the pins face the MAC lanes
set banks [macros_of fakeregfile_64x64]
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set block_height [expr {2 * $bank_height + 2 * $macro_halo_y}]
set row_low [expr {$core_y0 + 0.27 * round(($core_y1 - $core_y0 - $block_height) / 2 / 0.27)}]
set row_high [expr {$row_low + $bank_height + 2 * $macro_halo_y}]
set column_outer $core_x0
set column_inner [expr {$core_x0 + $bank_width + $bank_channel}]
set places [list \
  [list $column_outer $row_low] [list $column_inner $row_low] \
  [list $column_outer $row_high] [list $column_inner $row_high]]
foreach bank $banks place $places {
  place_macro -macro_name $bank -location $place -orientation MY
  [[ord::get_db_block] findInst $bank] setPlacementStatus FIRM
}

# taps, rows cut around the banks
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins by data flow
foreach entry $pin_plan {
  lassign $entry edge layer low high patterns
  place_edge_pins $edge $layer $low $high $patterns
}

write_db $build/floorplan.odb
