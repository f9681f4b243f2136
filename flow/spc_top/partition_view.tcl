# Timing view of one partition at one corner, one corner a session: with
# two loaded, the fast view would take the slow clock to output.
source flow/spc_top/settings.tcl
source flow/spc_top/corners.tcl
set partition $::env(PARTITION)
set corner $::env(CORNER)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

foreach file [kit_liberty_files $platform $corner] {
  read_liberty $file
}
read_db $partition_dir/$partition.odb

# The partition's own constraints, but without the driving cell on its
# inputs: the model would count that cell into every arc from the clock
# port, and the top drives the pins with its own cells. The SRAM derates
# follow the corner.
set ::env(SIGNOFF_ROLE) $corner
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$partition/func.sdc
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell

source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${partition}_$corner -cell_name $partition $partition_dir/${partition}_$corner.lib
