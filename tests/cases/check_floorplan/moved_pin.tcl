# A bad input for the floorplan check: the placed partition with the first
# port of its pin plan moved to the opposite edge, written beside the build.
set level $::env(LEVEL)
set part ""
if {[info exists ::env(PART)]} {
  set part $::env(PART)
}
set build_root [expr {$part eq "" ? "build" : "build/$part"}]
source flow/$level/settings.tcl
if {$part ne ""} {
  source flow/$level/$part.tcl
}
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_db $build_root/$level/placed.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
lassign [lindex $pin_plan 0] edge layer low high patterns
set port ""
foreach bterm [$block getBTerms] {
  if {[string match [lindex $patterns 0] [$bterm getName]]} {
    set port [$bterm getName]
    break
  }
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
switch $edge {
  east  { set location [list [expr {[$die xMin] / double($dbu)}] $middle_y] }
  west  { set location [list [expr {[$die xMax] / double($dbu)}] $middle_y] }
  north { set location [list $middle_x [expr {[$die yMin] / double($dbu)}]] }
  south { set location [list $middle_x [expr {[$die yMax] / double($dbu)}]] }
}
place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
puts "moved $port from the $edge edge to $location"

file mkdir $build_root/tests/$level
write_db $build_root/tests/$level/moved_pin.odb
