source flow/common/load.tcl
source flow/spc_top/corners.tcl

# partitions: abstracts and slow timing views
foreach partition $partitions {
  read_lef $partition_dir/$partition.lef
  read_liberty $partition_dir/${partition}_slow.lib
}
