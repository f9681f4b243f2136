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
basis_advance  output     441.0           431.5           450.9           425.2           86.4           97.1           86.4           87.4
basis_data     input      446.8           425.9           417.7           409.7           48.7           49.8           63.6           49.7
basis_pair     input      467.7           461.7           442.9           456.2           56.0           56.7           71.2           55.2
basis_restart  output     427.4           417.6           446.3           416.2           90.4           93.5           84.6           88.0
basis_valid    input      461.3           474.0           449.7           463.2           62.0           53.5           73.2           53.9
cfg_ack        output     487.6           470.3           538.6           515.6           62.8           63.9           48.0           55.6
cfg_addr       input      145.8           397.2           331.3           263.0           56.6           49.4           69.2           60.2
cfg_err        output     540.8           530.3           524.9           539.9           53.5           53.7           71.6           61.2
cfg_rdata      output     496.8           449.7           526.3           416.1           42.3           51.9           41.9           51.5
cfg_req        input      472.3           346.0           394.2           355.6           53.5           111.7          96.2           107.9
cfg_wdata      input      410.8           181.4           360.3           393.6           56.0           56.9           65.4           54.4
cfg_we         input      421.0           409.9           300.4           364.6           72.7           69.4           114.5          92.0
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     230.2           313.1           200.5           164.5           188.5          157.3          202.5          209.8
ctx_id         input      185.1           195.4           163.6           156.6           186.9          161.6          200.6          222.2
ctx_switch     input      201.5           274.8           219.0           169.7           185.8          153.4          192.3          212.1
in_i           input      425.9           223.7           395.4           201.2           58.5           64.3           75.1           96.9
in_q           input      447.3           258.1           402.0           238.8           54.0           48.3           85.0           112.2
in_valid       input      406.1           210.7           364.4           338.3           81.2           179.9          116.1          117.7
out_i          output     475.3           454.5           369.3           497.7           52.1           50.0           58.9           43.3
out_q          output     485.5           462.0           252.2           493.2           55.2           52.7           57.5           44.6
out_valid      output     427.9           477.8           439.8           498.8           88.0           57.4           88.4           62.8
p_ready        output     477.0           465.7           502.3           476.2           88.8           89.0           83.5           89.6
rst_n          input      438.0           429.6           439.3           301.9           79.0           77.6           83.4           148.3
run            input      427.4           413.9           308.2           223.0           73.7           72.9           132.1          165.8
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               119.4          113.9          210.5          141.3
scan_out       output     -               -               -               -               162.0          140.9          185.1          174.6
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      441.0          86.4
basis0_data     output     446.8          48.7
basis0_pair     output     467.7          56.0
basis0_restart  input      427.4          90.4
basis0_valid    output     461.3          62.0
basis1_advance  input      431.5          97.1
basis1_data     output     425.9          49.8
basis1_pair     output     461.7          56.7
basis1_restart  input      417.6          93.5
basis1_valid    output     474.0          53.5
basis2_advance  input      450.9          86.4
basis2_data     output     417.7          63.6
basis2_pair     output     442.9          71.2
basis2_restart  input      446.3          84.6
basis2_valid    output     449.7          73.2
basis3_advance  input      425.2          87.4
basis3_data     output     409.7          49.7
basis3_pair     output     456.2          55.2
basis3_restart  input      416.2          88.0
basis3_valid    output     463.2          53.9
cfg_ack         output     547.2          45.7
cfg_addr        input      390.4          73.1
cfg_err         output     549.7          45.7
cfg_rdata       output     541.5          41.1
cfg_req         input      349.7          125.7
cfg_wdata       input      455.3          69.1
cfg_we          input      416.3          94.1
clk             input      -              -
ctx_done        output     227.9          197.1
ctx_id          input      160.9          188.1
ctx_switch      input      193.4          186.1
rst_n           input      440.2          86.7
run             input      359.2          123.1
scan_en         input      -              -
scan_in         input      -              175.5
scan_out        output     -              217.5
==============  =========  =============  ============
