set_units -time ps -capacitance fF

# both clock pins carry the 100 MHz test clock, from time zero
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# pin skew between the clocks, as in the functional mode
set_clock_uncertainty -setup 45 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 45 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

set sram_masters {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
source constraints/common/derates.sdc

# shift mode: every scan flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/spc_top/ports.sdc
