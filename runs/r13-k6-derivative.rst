r13: the six-tone derivative, first builds and the rebudget
==========================================================

Run r13 built the six-tone derivative (K = 6, 21 SRAM macros) for the first time,
in a working checkout of main between commits ce7987e and 26397cf, with ``make
k6`` at 4 threads into ``build/k6``. The sources are the main part's with eco1's
patches, synthesized with SPC_TONES=6. The run decided the derivative's outlines,
its second port budget and the layout that its sign-off runs read. The main
part's three final DEFs, built again in the same checkout after every change to
the shared flow scripts and constraints, stayed equal byte for byte to those of
run r12.

Trial synthesis and outlines
----------------------------

Synthesis gave 65,210 cells for the chain, 20,650 for u_basis and 8,977 for the
top's own logic (``thresholds.txt``). The outlines follow by the main part's rules
at 66% utilization and were frozen in ``flow/spc_chain/k6.tcl`` and
``flow/spc_basis/k6.tcl``:

==========  ===========================  ======================  ===========================
level       cells and macros (um2)       core                    die (um)
==========  ===========================  ======================  ===========================
spc_chain   10,614.5                     384 rows, 2873 sites    157.302 x 105.840
spc_basis   6,547.2                      584 rows, 1166 sites    65.124 x 159.840
spc_top     (from the partitions)                                412.722 x 245.700
==========  ===========================  ======================  ===========================

The top placed the chain rows at 12.96 and 127.44 um and u_basis at (179.28,
43.20), as the basis pin bands of ``flow/spc_basis/k6.tcl`` had assumed. The
floorplan check (``make k6-place``, then ``make k6-check-levels``) passed at
every level.

First build, on the first budget
--------------------------------

The first budget is the main part's second. Every level routed with no router
violation and no antenna violation, and the flow's own timer read (ps):

==========  ==============  ==============  ===========  ==========
level       setup at SS     hold at FF      cells        fillers
==========  ==============  ==============  ===========  ==========
spc_chain   +18.8           +7.4            72,248       163,612
spc_basis   +14.8           +8.6            25,014       50,050
spc_top     +30.0           +8.5            19,825       627,994
==========  ==============  ==============  ===========  ==========

Flat timing (``make k6-check-flat``) met every group of both modes at SS and FF:
core_clk +14.8 ps setup (SS) and +7.4 ps hold (FF), partition ports +126.0 ps and
+25.2 ps. ``make k6-budget-before`` wrote the port table of this build
(``doc/budget_k6_before.rst``), and ``make k6-rebudget`` (``scripts/rebudget.py``,
with ``make k6-port-timing``) the second budget (``doc/budget_k6_second.rst``).
Seven budgets changed:

=====================  =====  =======  ======
interface              check  first    second
=====================  =====  =======  ======
spc_chain samples in   setup  510      535
spc_chain config in    setup  500      589
spc_chain samples out  hold   -12      -23
spc_chain config out   hold   -11      -20
spc_basis config out   setup  538.8    557
spc_basis config in    hold   0        -3
spc_basis config out   hold   -12      -15
=====================  =====  =======  ======

The largest outside delay is that of cfg_addr at u_chain3 (488.2 ps against 500),
whose flat slack was 126.0 ps.

Second build, on the second budget
----------------------------------

``make k6`` then built every level again from synthesis on the second budget
(``constraints/*/budget_k6.sdc``). The flow's own timer read:

==========  ==============  ==============  ===========
level       setup at SS     hold at FF      cells
==========  ==============  ==============  ===========
spc_chain   +13.8           +6.4            74,994
spc_basis   +23.6           +7.8            24,995
spc_top     +45.1           +8.5            19,427
==========  ==============  ==============  ===========

Flat timing met every group again: core_clk +20.6 ps setup and +7.4 ps hold,
cfg_clk +83.0 ps and +7.3 ps, partition ports +152.5 ps and +36.2 ps, and the port
table of ``doc/budget_k6_after.rst``. On this build ``make k6-check-levels``
first failed at the top's final database with ``FAIL scan_en tree: 2573 of 2622
enables reached through repeaters``: the top's scan_en tree is 34 repeaters deep,
and the check's walk stopped at 32 levels. The walk's bound was raised to 64 and
the check then passed (the main part's tree is 14 deep). The scan shift
simulation passed at every level (chain 9 chains and 9,878 flops, basis 4 and
4,466, top 44 and 46,595), and so did the four-state check on the RTL at K = 6 and
with the chain's netlist in all four placements.

The equivalence checker proved u_basis and the top equal to their RTL at K = 6.
It refused the chain's reference, because eleven reads at K = 6 index arrays of six
or three entries with indexes wide enough for eight or four; that item is open
as ``k6-equiv-spc_chain`` in ``signoff/pending``.

Sign-off of the chain
---------------------

``signoff run signoff/spc_chain_k6.toml -j 4 --record`` on the second build, with
the bench patch of commit 5b775c9, gave::

    FAIL  ir           1 of 2 items passed, 2952 s
            fail drop/VDD: 1.004 % (at most 1), 7.03 mV at clock_macro_buffer_1 (12.906, 65.07)
    FAIL  gatesim      22 of 24 items passed, 3727 s
            fail synth/test=registers: fails from seed1, seed2, seed3, ones: ... read 00002188:
            data 9ad7e78b, expected 00000000
    FAIL  mutants      1 of 2 items passed, 4052 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL spc_chain_k6 (not signed off): 25 passed; failed: mutants, gatesim, ir

Every other check passed, among them slack (+28.4 ps setup, +4.0 ps hold), DRC
under the default draw, LVS, equivalence and the rtl check, and the bench with its
four figures at K = 6 (5, 80, 10 and 55 cycles). The VSS drop read 0.95%. The run's
figures were not committed to ``runs/signoff.csv``, so the next run of the
configuration records again.

A first start of this run was stopped after 33 minutes, once the bench's
``weight_pairs`` run had failed under sign-off's simulator at K = 6. The case
chose tones for K = 8 and lost its weight history in an array of six queues. The
bench patch was mended (5b775c9), and the run was started again.

The three failures:

- The VDD drop peaks in the rows just east of the P bank column's halo, at the
  middle of each bank. The core's M5 straps run at 0.3 um plus multiples of 5.4
  um, so the first strap beyond the halo's edge (12.44 um) is at 16.5 um, and the
  cells between are fed through M2 rails alone. In the main part the inner
  column's halo ends 0.5 um before a strap, and its worst drop (0.90%) lies at the
  banks' own pins. The strap offset or the halo has to be set for the derivative's
  column, which means a new grid and a new layout of the chain.
- The ``registers`` run read context-table words 0 to 63 and expected 0 for those
  that no run had written. At K = 8 those are the two contexts that boot writes; at
  K = 6 words 48 to 63 belong to context 2, which gate-level runs fill with random
  values. The run now reads the 8K words of the two contexts (e166eb5), which
  passes at RTL at K = 4, 6, 8 and 10 (``make bench-tones``); gate-level runs have
  not judged it yet.
- The mutant draw at K = 6 has six survivors over all modules: the main part's
  four, eco1's capture bit and an arm of the K = 6 lane schedule's step_pair case
  that is never taken. No test or proof is written for them yet.

Sign-off of u_basis and the top
-------------------------------

``signoff run signoff/spc_basis_k6.toml -j 3 --record``, with the bench of
e166eb5, gave ``SIGNOFF PASS spc_basis_k6: 28 passed``: setup +27.4 ps, hold +7.9
ps, 56.8 mW, drop VDD 0.60% and VSS 0.58%, mutants 26 of 30 and 14 of 20, and the
gate-level runs passed. Its rows are committed in ``runs/signoff.csv``.

``signoff run signoff/spc_top_k6.toml -j 4 --record`` passed its first 25 checks
(among them slack, corners, IR drop, LVS, routing, macros, the bench and the
gate-level runs) and was stopped after 31 minutes, before its mutant, DRC, level
and goal checks, to leave the machine to a CI run. Its level check would have
failed, since the chain's run says FAIL. No figure of it was written.

Not run in r13: the top's sign-off run to its end, the partition IR check (it reads
that run), DRC under seeds 2 to 5 at any level of
the derivative, and the hand-off views of the derivative.
