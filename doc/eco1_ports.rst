.. Written by scripts/budget_table.tcl (make eco1-ports) from the flat
.. timing reports in build/eco/eco1/flat; not edited by hand.

Port slack per placement on the second budget (ps), spc_chain with the ECO eco1, routed netlists with extracted parasitics
==========================================================================================================================

Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes.

spc_chain
---------

=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
port           direction  setup u_chain0  setup u_chain1  setup u_chain2  setup u_chain3  hold u_chain0  hold u_chain1  hold u_chain2  hold u_chain3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
basis_advance  output     403.0           399.5           403.6           359.0           97.7           85.0           96.6           103.4
basis_data     input      411.7           410.2           390.1           423.4           70.5           67.8           74.6           64.8
basis_pair     input      422.2           430.8           439.3           434.9           84.1           84.2           87.1           78.9
basis_restart  output     424.0           406.4           447.2           396.4           84.3           80.2           76.9           89.7
basis_valid    input      458.7           462.6           446.7           457.7           72.5           68.8           79.1           68.0
cfg_ack        output     537.2           480.5           539.3           528.6           44.3           58.2           44.9           50.2
cfg_addr       input      177.7           384.6           343.3           241.0           73.8           69.7           71.2           68.4
cfg_err        output     513.0           492.5           493.1           492.1           57.7           55.7           67.1           67.6
cfg_rdata      output     505.6           434.6           492.1           414.0           43.0           44.4           45.0           44.0
cfg_req        input      451.1           331.5           381.5           337.7           78.3           130.5          101.1          113.6
cfg_wdata      input      400.8           222.4           369.6           392.5           74.8           60.1           70.2           71.2
cfg_we         input      428.9           418.4           335.1           387.8           80.2           75.2           117.3          96.1
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     296.1           356.6           201.3           196.2           173.4          145.0          210.2          228.6
ctx_id         input      177.7           192.6           167.2           134.4           172.0          189.0          183.6          188.2
ctx_switch     input      217.5           235.3           151.7           154.5           195.4          171.2          204.0          208.7
in_i           input      418.7           175.9           415.6           202.3           69.8           87.0           61.4           80.1
in_q           input      427.0           205.4           402.7           270.3           69.1           67.5           76.7           93.4
in_valid       input      445.6           238.7           432.3           437.3           77.0           169.0          82.9           76.6
out_i          output     480.3           458.9           316.3           487.3           50.7           53.8           56.8           51.4
out_q          output     491.9           453.9           182.8           442.3           44.1           51.5           58.8           42.8
out_valid      output     411.3           479.0           349.9           482.3           111.7          74.6           159.6          86.1
p_ready        output     487.8           442.2           491.7           450.0           91.1           104.6          86.0           88.7
rst_n          input      420.2           420.4           440.1           339.5           92.3           82.3           88.8           129.7
run            input      427.1           408.7           328.3           208.5           92.5           88.1           128.2          178.4
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               103.5          158.2          229.3          148.1
scan_out       output     -               -               -               -               167.5          131.1          203.7          147.6
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      403.0          97.7
basis0_data     output     411.7          70.5
basis0_pair     output     422.2          84.1
basis0_restart  input      424.0          84.3
basis0_valid    output     458.7          72.5
basis1_advance  input      399.5          85.0
basis1_data     output     410.2          67.8
basis1_pair     output     430.8          84.2
basis1_restart  input      406.4          80.2
basis1_valid    output     462.6          68.8
basis2_advance  input      403.6          96.6
basis2_data     output     390.1          74.6
basis2_pair     output     439.3          87.1
basis2_restart  input      447.2          76.9
basis2_valid    output     446.7          79.1
basis3_advance  input      359.0          103.4
basis3_data     output     423.4          64.8
basis3_pair     output     434.9          78.9
basis3_restart  input      396.4          89.7
basis3_valid    output     457.7          68.0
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
scan_out        output     -              247.0
==============  =========  =============  ============
