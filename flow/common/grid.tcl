source flow/common/load.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6. The M6 straps are
# the partition's supply pins, which spc_top joins from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pin_strap_width -spacing 0.096 -pitch $strap_pitch -offset $pin_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 supply pins join the M5 straps that cross them. Where
# the settings give a width, the macros get M5 straps of their own, tied
# to the M6 straps above with more cuts than the core's narrow straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default
if {[info exists macro_strap_width]} {
  add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

source flow/common/via_procs.tcl
fix_m4_pad_heights [ord::get_db_block]

write_db $build/grid.odb
