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
basis_advance  output     403.2           399.7           403.8           359.2           97.6           84.9           96.5           103.3
basis_data     input      411.6           409.9           389.9           423.2           70.5           67.9           74.7           64.8
basis_pair     input      422.0           430.6           439.1           434.7           84.2           84.3           87.2           79.0
basis_restart  output     424.5           406.9           447.6           396.9           84.1           80.0           76.6           89.5
basis_valid    input      448.2           452.1           436.2           447.2           78.3           74.6           84.8           73.8
cfg_ack        output     537.6           480.9           539.8           529.1           44.0           58.0           44.7           50.0
cfg_addr       input      177.3           383.8           342.8           240.6           73.9           69.9           71.3           68.6
cfg_err        output     515.6           495.0           495.7           494.7           56.6           54.6           66.0           66.5
cfg_rdata      output     508.6           438.6           495.4           417.1           42.7           44.3           44.9           43.9
cfg_req        input      451.1           331.5           381.5           337.7           78.3           130.5          101.1          113.6
cfg_wdata      input      404.8           223.6           369.5           392.4           74.5           59.9           70.2           71.2
cfg_we         input      427.8           417.3           334.0           386.7           80.8           75.7           117.9          96.7
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     296.7           357.2           201.9           196.7           173.1          144.8          209.9          228.4
ctx_id         input      176.6           191.4           166.0           133.2           172.3          189.3          183.9          188.5
ctx_switch     input      217.1           234.9           151.4           154.1           195.6          171.4          204.2          208.9
in_i           input      417.2           174.5           414.1           200.8           70.6           87.8           62.2           80.9
in_q           input      426.5           205.0           402.2           269.8           69.4           67.8           76.9           93.6
in_valid       input      445.1           238.2           431.8           436.9           77.3           169.3          83.1           76.8
out_i          output     481.1           459.1           317.0           488.0           50.4           53.5           56.6           51.1
out_q          output     492.0           454.0           183.0           442.4           44.0           51.5           58.7           42.8
out_valid      output     422.0           489.7           360.7           493.0           106.6          69.4           154.4          81.0
p_ready        output     488.3           442.7           492.2           450.5           90.8           104.3          85.8           88.4
rst_n          input      419.8           420.1           439.8           339.1           92.5           82.5           89.0           129.9
run            input      426.7           408.2           327.9           208.1           92.8           88.4           128.5          178.7
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               103.5          158.3          229.5          148.2
scan_out       output     -               -               -               -               158.1          131.6          213.9          148.0
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      403.2          97.6
basis0_data     output     411.6          70.5
basis0_pair     output     422.0          84.2
basis0_restart  input      424.5          84.1
basis0_valid    output     448.2          78.3
basis1_advance  input      399.7          84.9
basis1_data     output     409.9          67.9
basis1_pair     output     430.6          84.3
basis1_restart  input      406.9          80.0
basis1_valid    output     452.1          74.6
basis2_advance  input      403.8          96.5
basis2_data     output     389.9          74.7
basis2_pair     output     439.1          87.2
basis2_restart  input      447.6          76.6
basis2_valid    output     436.2          84.8
basis3_advance  input      359.2          103.3
basis3_data     output     423.2          64.8
basis3_pair     output     434.7          79.0
basis3_restart  input      396.9          89.5
basis3_valid    output     447.2          73.8
cfg_ack         output     553.6          45.2
cfg_addr        input      369.1          62.5
cfg_err         output     556.8          42.8
cfg_rdata       output     536.8          43.1
cfg_req         input      345.0          118.3
cfg_wdata       input      451.3          59.0
cfg_we          input      391.7          89.7
clk             input      -              -
ctx_done        output     211.7          227.3
ctx_id          input      147.7          191.3
ctx_switch      input      158.6          194.3
rst_n           input      440.0          76.7
run             input      305.5          130.1
scan_en         input      -              -
scan_in         input      -              172.6
scan_out        output     -              250.6
==============  =========  =============  ============
