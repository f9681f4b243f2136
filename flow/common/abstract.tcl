source flow/common/load.tcl
read_db $build/final/final.odb

# the partition's block view; its supply pins are the M6 straps
file mkdir $build/views
write_abstract_lef $build/views/$level.lef
