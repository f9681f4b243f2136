Budget record
=============

Every partition port is registered inside the partition and at the other
end, so each port budget is one share of a flop-to-flop path of
813.8 - 25 = 788.8 ps. The budgets are input and output delays counted from
the mean clock arrival at the partition's registers. Run r07 closed the
partitions on the first budget of the specification (Timing, Partition
ports), which gives every input 500 ps and every output 538.8 ps at the
maximum and 0 at the minimum. Flat timing then joined the routed netlists
of both levels with their extracted parasitics, each chain placement and
u_basis reading its partition's own parasitics, and timed every path across
a partition port. The second budget below is set from that flat timing, and
the partitions are closed on it. One chain constraint set serves all four
placements.

Flat timing
-----------

Run r07, ``make flat-timing``, on the databases of the same run. Each mode
and corner is one session of its own, with propagated clocks and the top's
constraints as sign-off reads them. Slack is in ps.

====================== ========== ========== ========== ==========
paths                  func SS    func FF    shift SS   shift FF
====================== ========== ========== ========== ==========
core_clk setup         +10.0      +190.3     +8808.2    +9188.9
core_clk hold          +19.7      +7.4       +19.7      +7.4
cfg_clk setup          +112.0     +412.0     +8854.3    +9008.5
cfg_clk hold           +31.4      +8.8       +31.4      +8.8
partition ports setup  +174.9     +488.7     +8808.2    +9188.9
partition ports hold   +62.6      +34.1      +62.6      +34.1
====================== ========== ========== ========== ==========

No path fails. The worst setup path (+10.0 ps) lies inside each chain, in
the first stage of a lane multiplier, and the worst hold path (+7.4 ps)
inside u_basis, both as in the partitions' own flow.

Second budget
-------------

For each bit of a port in each placement, the outside delay that the
placement really presents is the first budget plus the partition's own
slack at that port less the flat slack through it, both at the same corner.
At the maximum this is taken at SS, at the minimum at FF. A partition that
just meets a budget of that outside delay plus a margin leaves the flat path
that margin. The margins are 100 ps at the maximum and 10 ps at the
minimum, to cover changes of the top's layout and clock tree in the final
run, whose flat timing checks them.

Each interface takes the worst bit over the four chain placements, or over
u_basis. The second budget is that outside delay plus the margin, but never
easier than the first, because each partition's sign-off configuration holds
the first budget as the least it accepts. An input's minimum delay stays at
0, so no credit is taken for the neighbour's clock to output. The same delays
hold in shift mode, whose flat timing at FF gave the same outside minimum
delays as the functional mode and a setup slack above 8.8 ns on every port.

The partitions' own slack comes from ``make port-timing``, which times each
finished partition against its constraints. Outside delays are computed bit
by bit, so the columns of a row need not add up. Delays and slack are in ps.

spc_chain
~~~~~~~~~

===========  =============================================================  =====  ==========  =======  =====  ======  ======  ==============================================
interface    ports                                                          check  flat slack  outside  first  second  margin  reason
===========  =============================================================  =====  ==========  =======  =====  ======  ======  ==============================================
samples in   in_valid, in_i, in_q                                           setup  174.9       404.9    500    510     105.1   raised for the upper chains' long route
samples in                                                                  hold   57.4        35.3     0      0       35.3    first kept
samples out  out_valid, out_i, out_q                                        setup  279.1       293.0    538.8  538.8   245.8   first kept
samples out                                                                 hold   48.4        -1.8     0      -12     10.2    lowered, the top's registers are clocked later
basis in     basis_valid, basis_pair, basis_data                            setup  352.1       226.7    500    500     273.3   first kept
basis in                                                                    hold   75.9        54.1     0      0       54.1    first kept
basis out    basis_advance, basis_restart                                   setup  386.6       192.1    538.8  538.8   346.7   first kept
basis out                                                                   hold   68.2        25.9     0      0       25.9    first kept
config in    run, ctx_switch, ctx_id, cfg_req, cfg_we, cfg_addr, cfg_wdata  setup  199.3       386.1    500    500     113.9   first kept
config in                                                                   hold   55.5        31.5     0      0       31.5    first kept
config out   ctx_done, p_ready, cfg_ack, cfg_err, cfg_rdata                 setup  358.0       217.9    538.8  538.8   320.9   first kept
config out                                                                  hold   51.2        -0.9     0      -11     10.1    lowered, the top's registers are clocked later
reset        rst_n                                                          setup  372.0       230.7    500    500     269.3   first kept
reset                                                                       hold   57.4        32.0     0      0       32.0    first kept
scan in      scan_en, scan_in                                               hold   106.0       77.2     0      0       77.2    first kept
scan out     scan_out                                                       hold   154.4       94.2     0      0       94.2    first kept
===========  =============================================================  =====  ==========  =======  =====  ======  ======  ==============================================

spc_basis
~~~~~~~~~

==========  =============================================================  =====  ==========  =======  =====  ======  ======  ==============================================
interface   ports                                                          check  flat slack  outside  first  second  margin  reason
==========  =============================================================  =====  ==========  =======  =====  ======  ======  ==============================================
basis out   basis0_valid, basis0_pair, basis0_data to basis3_*             setup  352.1       259.3    538.8  538.8   279.5   first kept
basis out                                                                  hold   75.9        35.3     0      0       35.3    first kept
basis in    basis0_advance, basis0_restart to basis3_*                     setup  386.6       208.7    500    500     291.3   first kept
basis in                                                                   hold   68.2        58.4     0      0       58.4    first kept
config in   run, ctx_switch, ctx_id, cfg_req, cfg_we, cfg_addr, cfg_wdata  setup  443.5       178.1    500    500     321.9   first kept
config in                                                                  hold   51.3        36.3     0      0       36.3    first kept
config out  ctx_done, cfg_ack, cfg_err, cfg_rdata                          setup  507.5       112.3    538.8  538.8   426.5   first kept
config out                                                                 hold   34.1        -1.7     0      -12     10.3    lowered, the top's registers are clocked later
reset       rst_n                                                          setup  497.0       131.4    500    500     368.6   first kept
reset                                                                      hold   56.8        38.8     0      0       38.8    first kept
scan in     scan_en, scan_in                                               hold   132.1       109.1    0      0       109.1   first kept
scan out    scan_out                                                       hold   224.0       147.2    0      0       147.2   first kept
==========  =============================================================  =====  ==========  =======  =====  ======  ======  ==============================================

The largest outside delays are those of the upper chains (u_chain1 and
u_chain3), whose samples and configuration come up the middle channel past
the lower chains. At u_chain3 the samples in reach 404.9 ps, so with the
margin they take 510 ps. The outputs that the top's own registers take
(samples out and configuration outputs) reach them next to the pins, and
those registers can be clocked later than the partitions' own. On the worst
hold path, from cfg_rdata of u_basis, the capture clock arrives 24.9 ps after
the launch clock. Their outside minimum delay is therefore slightly
negative, and their minimum output delay is that delay less the margin.
spc_top's constraints give the partition pins no budget of their own, so
they are unchanged. The partitions' timing views do not depend on the port
delays either: the FF view of spc_basis, written from r07's database, is the
same file under both sets.

The top was routed once more after run r07's flat timing. Flat timing of
that database, with the same partitions, moves the worst outside delay of an
interface by up to 25.0 ps at the maximum (samples out) and 2.3 ps at the
minimum (samples out). The second budget still leaves at least 91.7 ps at
the maximum (samples in at u_chain3) and 7.9 ps at the minimum (samples out
at u_chain1).

Partitions on the second budget
-------------------------------

The routed partitions of run r07 were timed against the second budget with
``make port-timing``, functional mode, setup at SS and hold at FF, with
their extracted parasitics. Every interface still meets it. The worst slack
of each interface in ps:

============= ============= ========== =========== ========== ===========
level         interface     setup      setup       hold       hold
                            first      second      first      second
============= ============= ========== =========== ========== ===========
spc_chain     samples in    67.5       57.5        21.3       21.3
spc_chain     samples out   27.4       27.4        35.9       23.9
spc_chain     basis in      48.7       48.7        18.9       18.9
spc_chain     basis out     39.8       39.8        42.3       42.3
spc_chain     config in     48.6       48.6        21.3       21.3
spc_chain     config out    33.7       33.7        30.2       19.2
spc_chain     reset         102.7      102.7       25.4       25.4
spc_chain     scan in       56.1       56.1        18.7       18.7
spc_chain     scan out      23.9       23.9        41.9       41.9
spc_basis     basis out     45.0       45.0        32.3       32.3
spc_basis     basis in      95.3       95.3        9.7        9.7
spc_basis     config in     105.9      105.9       13.9       13.9
spc_basis     config out    61.9       61.9        33.9       21.9
spc_basis     reset         128.4      128.4       18.0       18.0
spc_basis     scan in       99.2       99.2        21.6       21.6
spc_basis     scan out      34.8       34.8        53.4       53.4
============= ============= ========== =========== ========== ===========

Shift mode at FF gives the same hold slack. The scan rows at setup are
functional-mode paths through the scan ports, with scan_en held low.

Before the rebudget
-------------------

.. include:: budget_before.rst

After the rebudget
------------------

The table below is written by ``make budget-after`` (scripts/budget_table.tcl)
from the flat timing of run r15, whose partitions were closed on the second
budget. It has the same form as the one before and is not edited by hand. In
that run the worst slack across the partition ports is +145.8 ps at setup (SS)
and +41.1 ps at hold (FF) in functional mode, and no path of either mode fails
at SS or FF.

.. include:: budget_after.rst

Six-tone derivative
-------------------

The six-tone derivative starts from the main part's second budget, which is
its first. Run r13 built it on that budget (``make k6``) and timed all four
chain placements and u_basis flat in both modes at SS and FF
(``make k6-check-flat``). Every group met. The second budget follows by the
rule above, with the same margins, from that flat timing and from the
partitions' own port timing (``make k6-rebudget``, scripts/rebudget.py). The
reset shares the configuration inputs' constraint, so it counts with them.
Seven budgets change, the chain's samples in and configuration in at the
maximum and its samples out and configuration out at the minimum, and
u_basis's configuration out at the maximum and both configuration directions
at the minimum. The derivative's own files hold them
(constraints/spc_chain/budget_k6.sdc and constraints/spc_basis/budget_k6.sdc),
and its mode constraints (func_k6.sdc, shift_k6.sdc) name them.

.. include:: budget_k6_second.rst

The partitions and the top were then built again on the second budget and
timed flat in the same way. Slack in ps, worst over all placements:

====================== ============ ============ ============ ============
paths                  first, SS    first, FF    second, SS   second, FF
====================== ============ ============ ============ ============
core_clk setup         +14.8        +187.1       +20.6        +204.7
core_clk hold          +22.1        +7.4         +21.3        +7.4
cfg_clk setup          +92.3        +373.2       +83.0        +391.3
cfg_clk hold           +34.0        +11.6        +33.1        +7.3
partition ports setup  +126.0       +449.4       +152.5       +444.5
partition ports hold   +77.6        +25.2        +59.7        +36.2
====================== ============ ============ ============ ============

Shift mode met at both corners on both budgets. The tables below give each
port's slack per placement on the first budget (``make k6-budget-before``,
run r13) and on the second (``make k6-budget-after``, run r15's build, where
the worst port slack is +145.0 ps at setup and +35.6 ps at hold).

.. include:: budget_k6_before.rst

.. include:: budget_k6_after.rst
