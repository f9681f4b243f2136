.. Written by scripts/budget_table.tcl (make k6-budget-after) from the flat
.. timing reports in build/k6/flat; not edited by hand.

Port slack per placement on the second budget (ps), the six-tone derivative's, routed netlists with extracted parasitics
========================================================================================================================

Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes.

spc_chain
---------

=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
port           direction  setup u_chain0  setup u_chain1  setup u_chain2  setup u_chain3  hold u_chain0  hold u_chain1  hold u_chain2  hold u_chain3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
basis_advance  output     465.6           436.4           447.5           431.0           72.8           80.0           78.6           80.0
basis_data     input      413.4           393.3           408.2           398.5           64.1           59.8           48.8           53.1
basis_pair     input      476.2           454.3           483.7           466.6           71.4           71.1           57.7           59.1
basis_restart  output     464.4           445.3           445.2           428.9           76.6           76.3           82.1           81.3
basis_valid    input      439.4           426.2           452.3           437.0           80.7           81.5           65.2           67.6
cfg_ack        output     492.9           473.5           538.7           452.0           55.1           58.6           47.2           77.0
cfg_addr       input      458.9           225.6           456.9           237.3           58.4           60.8           42.8           61.2
cfg_err        output     548.2           466.2           499.3           484.5           39.7           58.2           60.8           56.9
cfg_rdata      output     489.1           430.2           485.9           436.3           37.6           40.5           44.0           40.8
cfg_req        input      473.7           369.5           427.6           401.5           71.4           114.2          91.9           88.4
cfg_wdata      input      413.8           286.9           464.9           433.3           54.4           59.2           39.6           49.7
cfg_we         input      478.5           449.2           479.9           204.1           60.8           68.7           46.1           162.9
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     408.4           371.7           234.4           219.6           122.4          107.1          228.1          190.5
ctx_id         input      188.0           217.9           191.3           157.5           169.8          162.3          172.7          182.1
ctx_switch     input      190.5           263.7           263.3           145.0           225.0          154.4          175.4          225.3
in_i           input      415.2           177.5           441.8           224.4           56.5           85.9           55.9           57.6
in_q           input      454.9           241.7           434.0           330.3           59.4           75.7           62.0           51.9
in_valid       input      451.3           256.0           468.0           387.4           70.3           151.1          67.3           99.0
out_i          output     314.3           463.8           244.5           493.1           51.5           52.3           55.2           46.6
out_q          output     431.5           472.7           188.0           457.4           50.8           54.5           66.3           36.9
out_valid      output     403.8           485.3           306.1           480.1           108.0          77.0           163.7          97.0
p_ready        output     517.4           524.5           485.3           470.8           62.6           67.7           88.7           89.3
rst_n          input      387.9           435.3           447.7           473.5           108.0          87.7           86.1           69.1
run            input      290.3           465.8           224.3           211.6           142.0          70.9           164.5          173.4
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               111.5          121.4          191.5          139.6
scan_out       output     -               -               -               -               155.7          151.9          237.9          165.3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      465.6          72.8
basis0_data     output     413.4          64.1
basis0_pair     output     476.2          71.4
basis0_restart  input      464.4          76.6
basis0_valid    output     439.4          80.7
basis1_advance  input      436.4          80.0
basis1_data     output     393.3          59.8
basis1_pair     output     454.3          71.1
basis1_restart  input      445.3          76.3
basis1_valid    output     426.2          81.5
basis2_advance  input      447.5          78.6
basis2_data     output     408.2          48.8
basis2_pair     output     483.7          57.7
basis2_restart  input      445.2          82.1
basis2_valid    output     452.3          65.2
basis3_advance  input      431.0          80.0
basis3_data     output     398.5          53.1
basis3_pair     output     466.6          59.1
basis3_restart  input      428.9          81.3
basis3_valid    output     437.0          67.6
cfg_ack         output     528.9          44.2
cfg_addr        input      348.8          63.8
cfg_err         output     547.8          42.1
cfg_rdata       output     494.1          35.6
cfg_req         input      436.2          83.1
cfg_wdata       input      476.0          57.2
cfg_we          input      475.7          69.1
clk             input      -              -
ctx_done        output     278.7          203.9
ctx_id          input      278.0          172.0
ctx_switch      input      244.2          179.5
rst_n           input      500.4          66.5
run             input      331.4          127.5
scan_en         input      -              -
scan_in         input      -              143.5
scan_out        output     -              192.1
==============  =========  =============  ============
