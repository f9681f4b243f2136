.. Written by scripts/budget_table.tcl (make budget-table) from the flat
.. timing reports in build/flat; not edited by hand.

Port slack per placement (ps), routed netlists with extracted parasitics
========================================================================

Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes.

spc_chain
---------

=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
port           direction  setup u_chain0  setup u_chain1  setup u_chain2  setup u_chain3  hold u_chain0  hold u_chain1  hold u_chain2  hold u_chain3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
basis_advance  output     469.9           414.6           437.5           416.5           69.5           88.7           89.4           96.0
basis_data     input      375.7           360.7           357.1           359.2           78.8           85.4           74.1           79.3
basis_pair     input      415.9           420.8           423.1           424.1           90.5           84.0           81.4           80.6
basis_restart  output     438.6           380.0           403.0           385.9           80.4           96.8           101.6          103.6
basis_valid    input      413.1           392.2           410.7           388.4           89.9           96.9           87.8           93.3
cfg_ack        output     499.2           387.2           492.8           362.4           68.8           114.1          75.1           132.4
cfg_addr       input      436.0           313.4           392.6           212.5           61.8           97.6           55.4           66.1
cfg_err        output     522.3           435.4           517.7           407.4           65.5           94.6           61.0           106.4
cfg_rdata      output     497.6           376.2           486.7           348.4           50.9           59.7           49.1           64.8
cfg_req        input      431.0           313.4           399.0           267.3           76.3           122.5          81.3           133.0
cfg_wdata      input      379.1           295.6           421.6           218.8           61.3           89.5           58.1           66.6
cfg_we         input      431.8           326.4           450.1           428.9           73.2           110.6          63.5           75.1
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     504.4           397.8           475.9           405.6           66.4           109.6          85.1           99.9
ctx_id         input      367.6           321.1           440.4           387.0           76.6           95.6           64.8           78.1
ctx_switch     input      440.0           380.5           398.1           402.9           75.2           93.7           89.6           91.0
in_i           input      431.0           346.8           434.2           159.1           59.4           72.8           57.5           107.9
in_q           input      452.5           250.2           407.3           175.4           60.7           66.4           68.0           132.3
in_valid       input      438.5           296.8           424.6           341.7           69.2           131.4          74.0           116.3
out_i          output     451.2           502.2           386.6           489.5           49.6           50.6           49.4           53.2
out_q          output     452.1           489.6           450.1           498.5           49.7           50.9           51.6           53.9
out_valid      output     481.3           395.9           306.1           380.3           83.8           128.0          176.5          136.2
p_ready        output     509.1           394.9           502.3           400.1           65.4           116.7          77.7           111.4
rst_n          input      474.5           384.8           490.5           432.8           66.8           94.1           57.4           82.8
run            input      433.8           350.4           452.7           388.1           71.1           99.4           61.1           90.7
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               121.4          130.1          226.3          146.1
scan_out       output     -               -               -               -               171.5          146.3          215.8          157.4
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      469.9          69.5
basis0_data     output     375.7          78.8
basis0_pair     output     415.9          90.5
basis0_restart  input      438.6          80.4
basis0_valid    output     413.1          89.9
basis1_advance  input      414.6          88.7
basis1_data     output     360.7          85.4
basis1_pair     output     420.8          84.0
basis1_restart  input      380.0          96.8
basis1_valid    output     392.2          96.9
basis2_advance  input      437.5          89.4
basis2_data     output     357.1          74.1
basis2_pair     output     423.1          81.4
basis2_restart  input      403.0          101.6
basis2_valid    output     410.7          87.8
basis3_advance  input      416.5          96.0
basis3_data     output     359.2          79.3
basis3_pair     output     424.1          80.6
basis3_restart  input      385.9          103.6
basis3_valid    output     388.4          93.3
cfg_ack         output     533.4          53.6
cfg_addr        input      445.6          51.4
cfg_err         output     554.0          45.9
cfg_rdata       output     509.5          32.5
cfg_req         input      461.8          65.4
cfg_wdata       input      459.1          54.0
cfg_we          input      479.4          59.5
clk             input      -              -
ctx_done        output     545.8          55.7
ctx_id          input      475.0          57.9
ctx_switch      input      481.5          60.5
rst_n           input      498.2          56.5
run             input      487.0          60.2
scan_en         input      -              -
scan_in         input      -              142.7
scan_out        output     -              223.9
==============  =========  =============  ============
