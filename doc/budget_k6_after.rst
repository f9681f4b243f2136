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
basis_advance  output     420.6           412.9           441.3           415.6           92.4           93.8           83.6           84.7
basis_data     input      441.9           432.7           433.0           409.6           58.9           62.7           55.0           57.9
basis_pair     input      471.3           458.5           459.6           434.6           76.5           77.0           70.2           75.2
basis_restart  output     449.2           428.6           461.9           435.4           85.2           89.8           80.4           82.1
basis_valid    input      471.7           425.4           461.7           448.2           67.3           81.4           62.8           62.5
cfg_ack        output     503.8           476.7           507.4           412.5           72.4           80.5           74.0           111.3
cfg_addr       input      469.1           326.7           468.2           189.2           43.3           50.0           31.2           45.7
cfg_err        output     558.5           511.4           475.1           459.9           47.1           65.6           85.5           84.4
cfg_rdata      output     502.8           430.4           502.0           405.0           38.0           41.4           40.6           44.7
cfg_req        input      488.6           366.6           450.4           418.7           59.4           108.7          69.5           76.6
cfg_wdata      input      443.0           233.1           448.6           432.4           43.5           50.7           36.3           49.4
cfg_we         input      486.6           451.8           483.0           201.4           60.9           75.0           53.4           170.8
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     273.2           367.6           246.9           149.9           192.0          144.9          222.3          226.7
ctx_id         input      217.7           299.1           191.9           174.6           174.0          135.3          176.5          192.3
ctx_switch     input      218.6           317.3           246.3           242.3           183.8          135.8          190.8          190.7
in_i           input      463.0           271.9           459.9           338.0           46.2           64.5           46.2           56.9
in_q           input      493.3           299.4           437.5           280.6           54.3           69.7           47.8           56.7
in_valid       input      487.1           284.6           489.3           287.5           54.8           144.2          49.8           130.5
out_i          output     322.7           485.6           239.8           487.7           43.8           45.1           57.6           45.6
out_q          output     293.3           498.0           147.2           418.8           36.9           39.0           58.3           40.3
out_valid      output     427.9           469.1           294.2           476.0           100.8          82.2           175.1          83.7
p_ready        output     497.8           502.1           428.9           419.7           77.9           77.6           106.9          102.5
rst_n          input      400.3           458.7           456.0           467.5           98.0           75.6           68.6           73.2
run            input      310.4           489.1           247.5           168.4           134.2          59.2           151.5          176.4
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               97.0           154.1          201.2          160.5
scan_out       output     -               -               -               -               168.1          176.2          240.4          168.2
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      420.6          92.4
basis0_data     output     441.9          58.9
basis0_pair     output     471.3          76.5
basis0_restart  input      449.2          85.2
basis0_valid    output     471.7          67.3
basis1_advance  input      412.9          93.8
basis1_data     output     432.7          62.7
basis1_pair     output     458.5          77.0
basis1_restart  input      428.6          89.8
basis1_valid    output     425.4          81.4
basis2_advance  input      441.3          83.6
basis2_data     output     433.0          55.0
basis2_pair     output     459.6          70.2
basis2_restart  input      461.9          80.4
basis2_valid    output     461.7          62.8
basis3_advance  input      415.6          84.7
basis3_data     output     409.6          57.9
basis3_pair     output     434.6          75.2
basis3_restart  input      435.4          82.1
basis3_valid    output     448.2          62.5
cfg_ack         output     573.3          45.3
cfg_addr        input      342.0          65.5
cfg_err         output     567.6          44.0
cfg_rdata       output     558.0          36.2
cfg_req         input      458.1          83.2
cfg_wdata       input      488.5          59.3
cfg_we          input      476.1          75.8
clk             input      -              -
ctx_done        output     262.5          177.8
ctx_id          input      173.4          206.7
ctx_switch      input      143.1          224.8
rst_n           input      508.4          64.0
run             input      347.9          127.9
scan_en         input      -              -
scan_in         input      -              168.1
scan_out        output     -              224.6
==============  =========  =============  ============
