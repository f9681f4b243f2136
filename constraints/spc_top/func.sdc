set_units -time ps -capacitance fF

# core clock and configuration clock, both from time zero, so that the
# timer relates them
create_clock -name core_clk -period 813.8 [get_ports clk]
create_clock -name cfg_clk -period 1627.6 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# between the clocks the pins may be 20 ps apart either way, which comes on
# top of the uncertainty
set_clock_uncertainty -setup 45 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 45 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

set sram_masters {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
source constraints/common/derates.sdc

# The flow leaves scan_en free, so that the stitched shift paths are timed
# and get hold repair. Sign-off holds it low in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/spc_top/ports.sdc

# scan_in and scan_out carry data only while scan_en is 1, and this mode
# holds it at 0, so their setup is timed in shift mode alone. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
