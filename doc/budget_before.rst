.. Written by scripts/budget_table.tcl (make budget-before) from the flat
.. timing reports in build/flat; not edited by hand.

Port slack per placement on the first budget (ps), routed netlists with extracted parasitics
============================================================================================

Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes.

spc_chain
---------

=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
port           direction  setup u_chain0  setup u_chain1  setup u_chain2  setup u_chain3  hold u_chain0  hold u_chain1  hold u_chain2  hold u_chain3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
basis_advance  output     471.7           416.7           441.1           419.2           68.2           87.6           87.0           93.7
basis_data     input      377.2           356.2           352.1           352.9           81.5           87.6           75.9           81.9
basis_pair     input      408.1           416.8           420.1           416.6           94.5           86.7           82.9           84.3
basis_restart  output     440.5           386.6           407.1           389.9           78.9           93.2           98.9           101.0
basis_valid    input      414.7           391.3           405.3           386.3           89.9           97.9           90.6           94.7
cfg_ack        output     502.7           387.7           495.6           372.3           66.5           110.2          73.0           125.9
cfg_addr       input      431.9           296.2           386.5           199.3           64.1           98.2           55.5           67.0
cfg_err        output     525.5           433.9           531.1           402.7           63.4           94.9           54.4           109.7
cfg_rdata      output     487.5           384.2           486.9           358.0           51.8           65.2           51.2           52.7
cfg_req        input      424.7           301.5           394.7           264.7           78.9           129.7          83.6           132.7
cfg_wdata      input      375.7           278.8           421.2           237.2           63.6           92.2           58.4           67.2
cfg_we         input      429.4           325.5           449.7           428.6           74.5           111.3          63.7           75.3
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     508.9           400.0           477.4           397.9           63.8           107.0          84.1           100.2
ctx_id         input      363.7           307.9           439.9           380.2           79.2           98.2           64.6           78.8
ctx_switch     input      436.6           366.4           394.0           400.7           76.8           100.0          91.9           91.5
in_i           input      427.7           346.8           434.3           185.7           61.7           74.1           57.4           110.9
in_q           input      446.7           249.3           405.2           174.9           62.8           68.6           67.7           132.5
in_valid       input      433.6           282.6           420.4           336.6           71.8           139.1          75.4           119.2
out_i          output     464.9           491.3           390.4           504.9           48.4           49.3           55.7           52.4
out_q          output     462.4           490.2           481.2           502.5           50.3           51.6           56.6           52.6
out_valid      output     482.9           389.6           279.1           385.9           83.1           124.9          176.5          132.2
p_ready        output     512.8           398.3           506.7           414.0           63.3           115.7          75.0           102.0
rst_n          input      471.4           372.0           490.7           427.4           68.6           99.9           57.4           84.6
run            input      434.0           347.3           452.3           388.0           71.6           102.6          61.4           90.7
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               106.0          133.1          198.2          137.3
scan_out       output     -               -               -               -               160.9          154.4          200.0          166.3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      471.7          68.2
basis0_data     output     377.2          81.5
basis0_pair     output     408.1          94.5
basis0_restart  input      440.5          78.9
basis0_valid    output     414.7          89.9
basis1_advance  input      416.7          87.6
basis1_data     output     356.2          87.6
basis1_pair     output     416.8          86.7
basis1_restart  input      386.6          93.2
basis1_valid    output     391.3          97.9
basis2_advance  input      441.1          87.0
basis2_data     output     352.1          75.9
basis2_pair     output     420.1          82.9
basis2_restart  input      407.1          98.9
basis2_valid    output     405.3          90.6
basis3_advance  input      419.2          93.7
basis3_data     output     352.9          81.9
basis3_pair     output     416.6          84.3
basis3_restart  input      389.9          101.0
basis3_valid    output     386.3          94.7
cfg_ack         output     535.9          52.6
cfg_addr        input      443.5          51.3
cfg_err         output     559.3          44.1
cfg_rdata       output     507.5          34.1
cfg_req         input      462.7          64.8
cfg_wdata       input      456.6          54.8
cfg_we          input      478.9          59.4
clk             input      -              -
ctx_done        output     546.6          55.3
ctx_id          input      472.9          58.7
ctx_switch      input      478.9          61.3
rst_n           input      497.0          56.8
run             input      485.2          60.6
scan_en         input      -              -
scan_in         input      -              132.1
scan_out        output     -              224.0
==============  =========  =============  ============
