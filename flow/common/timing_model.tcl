# Timing view of the finished partition at one corner, the only one loaded:
# with several, every view would take the slow clock to output.
set corners [list $::env(CORNER)]
source flow/common/load.tcl
read_db $build/final/final.odb
read_spef $build/final/final.spef

# The partition's constraints without set_driving_cell, which the model
# would count into every arc from the clock port; the SRAM derates follow
# the corner.
set ::env(SIGNOFF_ROLE) $::env(CORNER)
set ::clock_tree_built 1
read_sdc $build/views/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $build/views/${level}_$::env(CORNER).lib
