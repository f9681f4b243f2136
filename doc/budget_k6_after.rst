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
basis_advance  output     424.9           449.7           449.7           455.9           87.4           58.3           79.2           51.6
basis_data     input      432.1           382.3           429.5           370.8           59.9           86.8           62.3           88.6
basis_pair     input      462.6           408.5           455.2           395.1           77.4           101.1          77.5           105.9
basis_restart  output     453.6           465.2           469.5           475.1           80.3           54.4           76.4           49.3
basis_valid    input      462.4           378.0           460.9           409.6           68.6           104.4          69.2           93.2
cfg_ack        output     528.1           503.7           537.3           455.3           59.9           75.8           62.3           75.1
cfg_addr       input      433.6           265.5           464.8           157.7           56.2           56.0           34.5           70.4
cfg_err        output     536.2           546.9           500.0           475.6           57.1           54.2           72.7           62.8
cfg_rdata      output     498.2           469.9           497.4           438.7           44.9           45.5           44.5           59.7
cfg_req        input      461.6           344.7           391.7           329.7           70.1           117.4          97.1           125.3
cfg_wdata      input      406.6           224.3           446.5           364.7           55.0           62.0           40.8           66.3
cfg_we         input      418.3           418.5           481.6           154.8           85.3           82.8           56.2           199.2
clk            input      -               -               -               -               -              -              -              -
ctx_done       output     343.3           389.2           227.0           157.6           155.3          107.3          222.2          199.3
ctx_id         input      263.5           195.0           178.7           56.4            171.5          185.3          186.3          210.9
ctx_switch     input      257.9           194.2           214.7           217.9           172.0          183.0          203.2          214.8
in_i           input      415.9           180.8           450.7           153.8           68.0           91.5           52.4           64.9
in_q           input      463.3           246.9           402.6           281.5           63.6           76.8           49.2           61.0
in_valid       input      440.9           257.8           469.0           343.5           79.1           165.6          60.2           117.3
out_i          output     259.3           513.2           240.1           512.0           44.9           44.7           67.5           46.8
out_q          output     367.9           511.0           192.8           415.1           49.2           45.0           65.0           45.4
out_valid      output     349.9           498.4           305.3           503.6           131.5          72.5           156.1          70.0
p_ready        output     521.9           529.4           489.7           473.4           65.5           65.0           82.7           66.7
rst_n          input      407.0           399.6           412.3           395.3           65.5           93.8           90.4           100.5
run            input      299.7           461.7           200.8           246.4           114.6          64.0           155.1          161.6
scan_en        input      -               -               -               -               -              -              -              -
scan_in        input      -               -               -               -               75.1           124.5          172.6          150.5
scan_out       output     -               -               -               -               180.0          115.9          239.0          139.3
=============  =========  ==============  ==============  ==============  ==============  =============  =============  =============  =============

spc_basis
---------

==============  =========  =============  ============
port            direction  setup u_basis  hold u_basis
==============  =========  =============  ============
basis0_advance  input      424.9          87.4
basis0_data     output     432.1          59.9
basis0_pair     output     462.6          77.4
basis0_restart  input      453.6          80.3
basis0_valid    output     462.4          68.6
basis1_advance  input      449.7          58.3
basis1_data     output     382.3          86.8
basis1_pair     output     408.5          101.1
basis1_restart  input      465.2          54.4
basis1_valid    output     378.0          104.4
basis2_advance  input      449.7          79.2
basis2_data     output     429.5          62.3
basis2_pair     output     455.2          77.5
basis2_restart  input      469.5          76.4
basis2_valid    output     460.9          69.2
basis3_advance  input      455.9          51.6
basis3_data     output     370.8          88.6
basis3_pair     output     395.1          105.9
basis3_restart  input      475.1          49.3
basis3_valid    output     409.6          93.2
cfg_ack         output     591.2          39.5
cfg_addr        input      236.2          72.1
cfg_err         output     571.1          47.0
cfg_rdata       output     561.4          33.4
cfg_req         input      406.6          99.8
cfg_wdata       input      463.1          65.4
cfg_we          input      452.9          81.7
clk             input      -              -
ctx_done        output     212.7          191.0
ctx_id          input      176.3          210.0
ctx_switch      input      152.4          218.7
rst_n           input      442.7          85.3
run             input      339.2          99.4
scan_en         input      -              -
scan_in         input      -              138.4
scan_out        output     -              236.7
==============  =========  =============  ============
