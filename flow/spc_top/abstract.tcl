# Abstract, netlist and wire estimates of one placed partition, from the
# copy of its database in the top's partition folder
source flow/spc_top/settings.tcl
source flow/spc_top/corners.tcl
set partition $::env(PARTITION)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

read_db $partition_dir/$partition.odb
write_abstract_lef $partition_dir/$partition.lef
write_verilog $partition_dir/$partition.v

# Wires from the placement, for flat timing until routed parasitics
# exist. The Liberty units set those of the file.
foreach file [kit_liberty_files $platform slow] {
  read_liberty $file
}
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $partition_dir/${partition}_placed.spef
