set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set sram_masters {fakeram7_128x64 fakeram7_256x32}
source constraints/common/derates.sdc

# The flow leaves scan_en free, so that the stitched shift paths are timed
# and get hold repair. Sign-off holds it low in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/spc_basis/ports.sdc
