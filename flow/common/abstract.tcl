source flow/common/load.tcl
read_db $build/final/final.odb

# The partition's block view, its supply pins on the M6 straps. Every
# layer that the partition uses is blocked whole, so that the top routes
# over it on M7 alone and never between its own wires.
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
