.. Written by scripts/budget_table.tcl (make budget-after) from the flat
.. timing reports in build/flat; not edited by hand.

Port slack per placement on the second budget (ps), routed netlists with extracted parasitics
=============================================================================================

Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes.

spc_chain
---------

=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
port           direction  setup u_chain0  setup u_chain1  setup u_chain2  setup u_chain3  hold u_chain0  hold u_chain1  hold u_chain2  hold u_chain3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
basis_advance  output     400.6           411.8           412.0           380.9           98.1           85.2           93.2           98.6
basis_data     input      428.3           400.4           388.0           413.2           66.3           64.1           74.2           66.3
basis_pair     input      433.4           434.2           438.2           429.2           72.2           73.5           85.3           73.7
basis_restart  output     428.7           427.4           464.9           427.0           86.4           82.1           74.2           87.6
basis_valid    input      451.0           445.1           430.7           431.0           77.6           75.3           89.1           80.3
cfg_ack        output     492.8           503.3           516.3           530.9           58.8           56.2           59.2           53.7
cfg_addr       input      249.4           372.0           239.7           228.5           55.8           62.5           65.8           66.0
cfg_err        output     475.9           479.4           498.9           500.3           67.4           63.8           60.7           65.1
cfg_rdata      output     479.6           456.4           485.1           438.7           56.8           52.8           55.0           47.2
cfg_req        input      449.2           319.4           358.9           332.3           57.3           124.7          97.2           114.0
cfg_wdata      input      379.4           231.8           351.2           369.5           51.1           63.3           67.0           70.1
cfg_we         input      436.6           438.1           338.9           412.0           56.5           63.0           97.9           84.8
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     259.0           345.9           212.3           179.0           185.0          142.3          185.8          201.1
ctx_id         input      173.2           199.6           186.6           144.2           191.5          159.1          189.1          203.5
ctx_switch     input      205.7           212.0           138.9           223.9           186.0          167.3          214.8          180.1
in_i           input      401.7           172.8           389.8           180.4           44.5           76.2           54.5           85.8
in_q           input      446.3           180.4           389.9           194.8           45.9           65.8           62.9           99.8
in_valid       input      453.2           295.3           409.7           410.3           57.0           136.1          85.4           91.0
out_i          output     469.6           461.5           376.9           493.9           58.5           54.0           56.6           45.6
out_q          output     478.6           454.5           271.3           438.0           44.5           53.3           58.1           41.1
out_valid      output     409.7           495.2           424.9           504.8           114.0          69.0           111.5          75.8
p_ready        output     499.0           477.6           519.7           489.8           69.7           78.6           60.7           82.0
rst_n          input      452.8           454.5           447.9           334.0           58.9           64.6           72.0           125.8
run            input      406.5           450.2           301.5           160.6           71.7           60.2           115.1          180.5
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               118.8          148.5          221.3          146.6
scan_out       output     -               -               -               -               163.3          149.3          200.5          159.6
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      400.6          98.1
basis0_data     output     428.3          66.3
basis0_pair     output     433.4          72.2
basis0_restart  input      428.7          86.4
basis0_valid    output     451.0          77.6
basis1_advance  input      411.8          85.2
basis1_data     output     400.4          64.1
basis1_pair     output     434.2          73.5
basis1_restart  input      427.4          82.1
basis1_valid    output     445.1          75.3
basis2_advance  input      412.0          93.2
basis2_data     output     388.0          74.2
basis2_pair     output     438.2          85.3
basis2_restart  input      464.9          74.2
basis2_valid    output     430.7          89.1
basis3_advance  input      380.9          98.6
basis3_data     output     413.2          66.3
basis3_pair     output     429.2          73.7
basis3_restart  input      427.0          87.6
basis3_valid    output     431.0          80.3
cfg_ack         output     543.9          43.4
cfg_addr        input      368.5          55.0
cfg_err         output     546.3          41.3
cfg_rdata       output     507.7          39.6
cfg_req         input      353.0          98.5
cfg_wdata       input      445.1          49.8
cfg_we          input      364.3          90.8
clk             input      -              -
ctx_done        output     224.8          204.8
ctx_id          input      152.7          171.9
ctx_switch      input      165.7          190.1
rst_n           input      436.1          62.8
run             input      350.1          120.7
scan_en         input      -              -
scan_in         input      -              167.5
scan_out        output     -              224.3
==============  =========  =============  ============
