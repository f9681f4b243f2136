# arguments from tools.mk: top, folder, SDC, threads, black boxes, sources
lassign $argv top out_dir sdc threads blackboxes
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# slow corner, three thresholds; the first file sets ps and fF
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last; their views are typical only
set macros {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out of the netlist. The fractional sizes ease congestion.
# Scan flops come in at the floorplan, so only flops that have a scan twin
# of the same edge and polarity (DFFHQNx1-x3 to SDFHx1-x3) may be used:
# DFFHQx4, the falling-edge, set-reset and latch cells have none. Clock
# gates are only those that the RTL instantiates, since no gating is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# registers pair by name with the RTL, for the sign-off register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $blackboxes {
  read_rtl -blackbox $box
}
# defines of a part built from the same sources at another size, such as
# SPC_TONES=6; none for the main part
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_args -define $define
  }
}
read_rtl -top $top -include rtl {*}$define_args $rtl_files

# units that the layout places by region keep their instance path on every
# cell, in a netlist that is still written flat
set keep_modules {}
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  set keep_modules $::env(SYNTH_KEEP_MODULES)
}
if {[llength $keep_modules]} {
  set_keep_hierarchy {*}$keep_modules
}

# Modules that the equivalence check proves apart keep the ports of the text
# in every place (-in_place), so that each place can stand as a black box of
# the reference. They are also written into a hierarchical netlist.
set apart_modules {}
if {[info exists ::env(SYNTH_APART_MODULES)]} {
  set apart_modules $::env(SYNTH_APART_MODULES)
}
if {[llength $apart_modules]} {
  set_keep_hierarchy -in_place {*}$apart_modules
}

# the helper of sign-off is sourced by the constraints
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl
read_sdc -read_dir [pwd]/constraints $sdc

synthesize -effort high -stages $out_dir/stages

if {[llength $keep_modules] || [llength $apart_modules]} {
  write_netlist -flat -paths $out_dir/synth.v
} else {
  write_netlist $out_dir/synth.v
}
if {[llength $apart_modules]} {
  write_netlist $out_dir/synth_hier.v
}
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# cells by threshold, for the SLVT share
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out_dir/thresholds.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
