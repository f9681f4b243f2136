set_units -time ps -capacitance fF

# test clock on the core clock's port, 100 MHz
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set sram_masters {fakeregfile_64x64}
source constraints/common/derates.sdc

# shift mode: every scan flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/spc_chain/ports.sdc
