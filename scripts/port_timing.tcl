# Port slack of one finished partition (LEVEL) against its own constraints
# in one mode (MODE) at one corner (CORNER), from the routed database and
# its extracted parasitics. Writes build/ports/LEVEL/MODE_CORNER/ports.tsv
# in the layout of the flat timing's ports.tsv, with the level as instance.
set mode $::env(MODE)
set corners [list $::env(CORNER)]
source flow/common/load.tcl
read_db $build/final/final.odb
read_spef $build/final/final.spef

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $::env(CORNER)
set ::clock_tree_built 1
read_sdc [mode_sdc $level $mode]
set_propagated_clock [all_clocks]

set out $build_root/ports/$level/${mode}_$::env(CORNER)
file mkdir $out
set ports [open $out/ports.tsv w]
puts $ports "instance\tport\tdirection\tsetup_ps\thold_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  set side -to
  if {$direction eq "input"} {
    set side -from
  }
  set row [list $level $port $direction]
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay $side [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      lappend row [format %.1f [get_property [lindex $ends 0] slack]]
    } else {
      lappend row -
    }
  }
  puts $ports [join $row \t]
}
close $ports

report_checks -path_delay max -from [all_inputs] -group_path_count 10 -digits 1 > $out/input_setup_paths.txt
report_checks -path_delay min -from [all_inputs] -group_path_count 10 -digits 1 > $out/input_hold_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -digits 1 > $out/output_setup_paths.txt
report_checks -path_delay min -to [all_outputs] -group_path_count 10 -digits 1 > $out/output_hold_paths.txt
puts "ports: $out/ports.tsv"
