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
basis_advance  output     467.1           462.8           495.2           466.7           78.9           73.0           68.8           71.3
basis_data     input      434.9           424.6           450.7           423.3           60.5           62.1           61.7           56.4
basis_pair     input      469.5           446.8           461.0           440.0           62.4           63.6           65.2           65.8
basis_restart  output     443.5           426.1           464.5           433.7           87.4           84.5           80.7           84.4
basis_valid    input      489.5           434.1           484.8           465.9           63.6           77.2           67.0           61.0
cfg_ack        output     524.7           497.3           533.7           435.9           60.4           60.4           64.8           91.0
cfg_addr       input      469.3           323.9           491.5           249.0           48.4           55.7           36.2           44.8
cfg_err        output     538.2           502.8           492.9           488.6           51.2           58.1           70.0           63.7
cfg_rdata      output     497.5           432.2           521.0           424.5           42.9           41.8           40.1           42.2
cfg_req        input      489.2           402.3           442.6           402.1           65.7           92.5           88.3           88.1
cfg_wdata      input      420.4           255.2           484.1           407.6           48.1           52.8           36.4           40.7
cfg_we         input      497.8           452.2           511.3           324.6           56.2           72.0           45.9           125.8
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     311.5           337.7           186.8           187.9           168.8          149.3          243.8          213.3
ctx_id         input      249.1           235.7           152.5           199.6           144.8          151.0          208.4          176.9
ctx_switch     input      259.2           254.2           231.3           262.7           170.6          139.0          188.7          173.9
in_i           input      457.1           201.5           458.5           242.0           53.8           77.7           49.6           80.4
in_q           input      459.2           261.7           421.0           322.3           61.3           61.0           49.5           76.7
in_valid       input      488.6           291.1           489.4           389.6           58.1           142.5          52.9           82.9
out_i          output     294.2           498.0           280.0           460.1           48.6           38.6           52.1           41.5
out_q          output     322.6           499.1           179.9           445.1           50.1           41.6           58.6           52.1
out_valid      output     377.7           483.0           277.9           466.6           104.3          71.1           158.3          72.2
p_ready        output     489.1           496.1           461.0           463.1           83.3           80.4           97.4           97.1
rst_n          input      409.7           423.3           429.2           392.4           89.1           89.2           88.0           100.0
run            input      305.1           480.6           215.1           263.0           131.8          60.4           173.3          150.1
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               99.3           112.5          198.9          140.7
scan_out       output     -               -               -               -               164.9          162.0          212.7          179.2
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      467.1          78.9
basis0_data     output     434.9          60.5
basis0_pair     output     469.5          62.4
basis0_restart  input      443.5          87.4
basis0_valid    output     489.5          63.6
basis1_advance  input      462.8          73.0
basis1_data     output     424.6          62.1
basis1_pair     output     446.8          63.6
basis1_restart  input      426.1          84.5
basis1_valid    output     434.1          77.2
basis2_advance  input      495.2          68.8
basis2_data     output     450.7          61.7
basis2_pair     output     461.0          65.2
basis2_restart  input      464.5          80.7
basis2_valid    output     484.8          67.0
basis3_advance  input      466.7          71.3
basis3_data     output     423.3          56.4
basis3_pair     output     440.0          65.8
basis3_restart  input      433.7          84.4
basis3_valid    output     465.9          61.0
cfg_ack         output     548.9          46.0
cfg_addr        input      223.6          67.2
cfg_err         output     561.8          42.3
cfg_rdata       output     551.3          36.6
cfg_req         input      419.7          93.1
cfg_wdata       input      470.2          63.4
cfg_we          input      469.1          74.5
clk             input      -              -
ctx_done        output     275.1          186.1
ctx_id          input      160.6          198.3
ctx_switch      input      171.8          215.7
rst_n           input      430.2          82.5
run             input      316.3          129.5
scan_en         input      -              -
scan_in         input      -              138.6
scan_out        output     -              209.2
==============  =========  =============  ============
