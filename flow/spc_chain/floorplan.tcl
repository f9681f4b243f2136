source flow/common/load.tcl
source flow/common/floorplan_procs.tcl

read_verilog $build/synth/synth.v
link_design $level

# outline from the synthesized area
lassign [make_outline $core_utilization $core_aspect $core_margin] core_x0 core_y0 core_x1 core_y1
source flow/common/timing.tcl

# P banks at the west edge in bank_columns columns, row by row from the
# south, centred on the edge, every column mirrored (MY) so that the pins
# face the MAC lanes: 2 x 2 in the main part, one column of three in the
# six-tone derivative
set banks [macros_of fakeregfile_64x64]
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set bank_rows [expr {int(ceil(double([llength $banks]) / $bank_columns))}]
set block_height [expr {$bank_rows * $bank_height + ($bank_rows - 1) * 2 * $macro_halo_y}]
set row_low [expr {$core_y0 + 0.27 * round(($core_y1 - $core_y0 - $block_height) / 2 / 0.27)}]
set places {}
for {set row 0} {$row < $bank_rows} {incr row} {
  for {set column 0} {$column < $bank_columns} {incr column} {
    lappend places [list [expr {$core_x0 + $column * ($bank_width + $bank_channel)}] \
      [expr {$row_low + $row * ($bank_height + 2 * $macro_halo_y)}]]
  }
}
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
