set corners [list $::env(CORNER)]
source flow/common/load.tcl
read_db $build/final/final.odb
read_spef $build/final/final.spef

# SRAM derates of the corner, and the case analysis that sign-off sets in
# the functional mode (scan_en held at 0)
set ::env(SIGNOFF_ROLE) $::env(CORNER)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc [mode_sdc $level $::env(MODE)]
set_propagated_clock [all_clocks]

# write_sdc gives no set_units line, so one is put first: the values are
# in ps and fF, which are also the kit's library units
file mkdir $build/views
set out $build/views/${level}_$::env(MODE)_$::env(CORNER).sdc
write_sdc -no_timestamp $out.tmp
set in [open $out.tmp]
set text [read $in]
close $in
set file [open $out w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
file delete $out.tmp
