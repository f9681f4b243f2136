# on-chip variation, cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays are scaled by the kit's
# own corner ratio on top of the 5%. The ratio is the median over the 7x7
# clock-to-QN tables (rise and fall) of DFFHQNx1_ASAP7_75t_R in
# asap7sc7p5t_SEQ_RVT 220123: SS/TT 1.48 and FF/TT 0.71, taken as 1.50 and
# 0.70. Sign-off asks for at least 10% either way on a view of one corner,
# so the ratio is applied only where it asks for more. The early side at
# the slow corner stays at 0.90, because an early derate above 1 would
# shorten hold margins.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}

set sram_late 1.10
set sram_early 0.90
set sram_check 1.00
if {$corner_role eq "slow"} {
  set sram_late [expr {1.50 * 1.05}]
  set sram_check 1.50
}
if {$corner_role eq "fast"} {
  set sram_early [expr {0.70 * 0.95}]
}

foreach sram_master $sram_masters {
  set_timing_derate -cell_delay -late $sram_late [get_lib_cells */$sram_master]
  set_timing_derate -cell_delay -early $sram_early [get_lib_cells */$sram_master]
  set_timing_derate -cell_check -late $sram_check [get_lib_cells */$sram_master]
}
