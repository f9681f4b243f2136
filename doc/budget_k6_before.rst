.. Written by scripts/budget_table.tcl (make k6-budget-before) from the flat
.. timing reports in build/k6/flat; not edited by hand.

Port slack per placement on the first budget (ps), the six-tone derivative's, routed netlists with extracted parasitics
=======================================================================================================================

Functional mode, setup at SS and hold at FF, the worst bit of each bus. A dash marks a port that no constrained path passes.

spc_chain
---------

=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
port           direction  setup u_chain0  setup u_chain1  setup u_chain2  setup u_chain3  hold u_chain0  hold u_chain1  hold u_chain2  hold u_chain3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============
basis_advance  output     482.1           472.4           470.5           465.0           72.4           47.0           77.9           55.9
basis_data     input      413.5           346.2           423.0           359.2           74.1           94.3           69.1           82.6
basis_pair     input      453.2           390.4           458.3           410.1           76.1           97.5           70.1           84.2
basis_restart  output     445.9           462.0           465.8           450.5           91.6           54.5           75.4           61.5
basis_valid    input      462.1           402.8           454.7           404.0           74.5           94.5           72.6           88.7
cfg_ack        output     502.0           536.3           530.2           483.5           53.6           51.3           44.9           78.1
cfg_addr       input      440.0           217.0           464.1           126.0           58.0           59.7           29.7           63.2
cfg_err        output     493.1           508.7           482.9           515.7           60.0           73.7           66.7           63.7
cfg_rdata      output     471.4           488.5           472.6           472.2           42.2           47.7           43.3           44.8
cfg_req        input      473.3           389.6           424.7           410.5           59.2           103.4          63.7           96.6
cfg_wdata      input      419.8           232.6           445.6           386.6           44.1           61.4           30.5           60.2
cfg_we         input      471.6           444.8           490.5           223.1           60.1           74.5           34.4           157.9
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     271.0           374.2           186.9           174.6           183.4          116.1          221.7          193.1
ctx_id         input      279.7           185.3           189.1           186.2           159.9          178.2          184.0          202.9
ctx_switch     input      254.0           204.9           196.0           196.8           172.4          193.8          196.8          201.7
in_i           input      433.0           181.5           450.8           208.0           55.2           94.0           32.9           66.3
in_q           input      452.6           178.4           429.1           305.1           55.7           68.9           29.5           75.6
in_valid       input      468.9           250.4           482.2           384.8           60.6           171.4          36.8           105.9
out_i          output     250.5           510.5           291.1           446.0           47.9           47.4           59.5           49.8
out_q          output     279.5           533.0           218.4           434.3           47.6           44.7           73.5           53.9
out_valid      output     411.3           520.2           263.1           473.9           110.7          60.8           170.1          58.6
p_ready        output     472.9           512.9           440.4           485.8           74.6           69.9           92.5           85.9
rst_n          input      444.0           434.9           448.6           436.7           54.2           84.2           57.8           81.6
run            input      324.6           463.6           252.1           271.8           101.3          63.6           145.5          135.6
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               91.0           128.1          147.5          137.6
scan_out       output     -               -               -               -               175.6          155.1          218.6          151.2
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      482.1          72.4
basis0_data     output     413.5          74.1
basis0_pair     output     453.2          76.1
basis0_restart  input      445.9          91.6
basis0_valid    output     462.1          74.5
basis1_advance  input      472.4          47.0
basis1_data     output     346.2          94.3
basis1_pair     output     390.4          97.5
basis1_restart  input      462.0          54.5
basis1_valid    output     402.8          94.5
basis2_advance  input      470.5          77.9
basis2_data     output     423.0          69.1
basis2_pair     output     458.3          70.1
basis2_restart  input      465.8          75.4
basis2_valid    output     454.7          72.6
basis3_advance  input      465.0          55.9
basis3_data     output     359.2          82.6
basis3_pair     output     410.1          84.2
basis3_restart  input      450.5          61.5
basis3_valid    output     404.0          88.7
cfg_ack         output     507.4          51.5
cfg_addr        input      291.7          34.8
cfg_err         output     518.4          45.2
cfg_rdata       output     482.7          42.8
cfg_req         input      473.1          43.4
cfg_wdata       input      478.7          25.2
cfg_we          input      488.3          37.1
clk             input      -              -
ctx_done        output     165.0          205.0
ctx_id          input      232.2          173.7
ctx_switch      input      248.9          173.6
rst_n           input      474.0          46.7
run             input      377.5          77.5
scan_en         input      -              -
scan_in         input      -              148.5
scan_out        output     -              213.9
==============  =========  =============  ============
