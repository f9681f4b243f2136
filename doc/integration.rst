Integration notes
=================

``spc_top`` is delivered as one hard block of 447.768 x 279.180 um in ASAP7, closed
at 1.2288 GHz at SS (0.63 V, 100 C) with 5% OCV and checked for hold at FF (0.77 V,
0 C). It contains four placements of the chain partition ``spc_chain`` and one of
the basis generator ``spc_basis``, each hardened on its own, and the top's own logic.
The chip sees only the top's pins, supply grid and views. The block is not signed
off, and the items still open are listed at the end. Every figure below is marked
with the run that measured it.


Outline and pins
----------------

The die is 447.768 x 279.180 um (125,008 um2), and the core lies 1.08 um inside it.
The abstract blocks M1 to M9 over the whole outline, because the block routes its
signals on M1 to M7 and its supply mesh on M8 and M9, so no chip wire can cross it.

====================================== ====== ====== ================ =====
pins                                   edge   layer  span (um)        count
====================================== ====== ====== ================ =====
``dfe0_*`` to ``dfe3_*``               south  M5     x 34.2 to 424.4  132
``out0_*`` to ``out3_*``               north  M5     x 34.2 to 424.4  132
``s_axi_*``                            west   M4     y 16.8 to 122.8  120
``tdd_strobe``, ``tdd_context``        west   M4     y 131.2 to 136.8 3
``rst_n``, ``clk``, ``cfg_clk``,       west   M4     y 139.6 to 147.9 4
``cfg_rst_n``
``scan_en``, ``scan_in``, ``scan_out`` west   M4     y 156.3 to 262.4 89
====================================== ====== ====== ================ =====

The pins of chains 0 and 1 lie in the west half of the south and north edges and
those of chains 2 and 3 in the east half, below and above their chains. The DFE of
each chain should sit south of its pins and the consumer of its cancelled samples
north of them.

============ ============ ================== ==================
instance     orientation  origin (um)        outline (um)
============ ============ ================== ==================
u_chain0     R0           (12.096, 23.760)   174.312 x 117.180
u_chain1     R0           (12.096, 149.040)  174.312 x 117.180
u_basis      R0           (196.128, 62.640)  66.150 x 162.000
u_chain2     MY           (272.160, 23.760)  174.312 x 117.180
u_chain3     MY           (272.160, 149.040) 174.312 x 117.180
============ ============ ================== ==================

All four chain placements use the same chain GDS, abstract, timing model and
constraints. The channels are 9.72 um between the west chains and u_basis, 9.88 um
between u_basis and the east chains and 8.10 um between the lower and upper chains
(r07).


Power
-----

The supply pins are VDD and VSS on M9. The mesh on M8 and M9 (straps 1.6 um wide at
a pitch of 6 um) is joined through via stacks to the partitions' M6 straps and to the
top's own M5 straps and rails. The block is closed with bumps on a 50 um array, each
taken as a pad of 16 um that feeds the M9 straps of its net beneath it. The VDD
sites form 9 columns by 6 rows from (23.884, 14.590) um, and the VSS sites 8 columns
by 6 rows offset by 25 um along x. Sign-off feeds the mesh at the 432 VDD and 396 VSS
points on M9 that these pads cover, which are listed in
``signoff/spc_top.sources.toml``. A chip grid that feeds the block elsewhere must be
checked again.

The static IR drop limit of 3% per rail is shared between the levels, because their
drops add. Sign-off reads the drop at the typical corner (0.70 V) with the power of
the testbench's workload. The drop in the package and the bumps comes on top.

=========== ======== ============================== =====
level       share    measured                       run
=========== ======== ============================== =====
spc_chain   1.0%     0.92% (6.5 mV)                 r07
spc_basis   1.0%     0.49% (3.4 mV)                 r07
spc_top     2.0%     VDD 2.86% (20.0 mV, a miss),   r07
                     VSS 1.46%
=========== ======== ============================== =====

The SRAM macros have no power view of their own, so the IR drop takes the
specification's figures for them. These are estimates, and so is every figure that
rests on them.

================== ======================= ====== ========== ========
macro              use                     count  each (mW)  all (mW)
================== ======================= ====== ========== ========
fakeregfile_64x64  P bank, 4 in each chain 16     2.0        32.0
fakeram7_128x64    context table           1      1.5        1.5
fakeram7_256x32    quarter-wave table      8      1.5        12.0
all                                        25                45.5
================== ======================= ====== ========== ========

Sign-off's power of each level at TT with the workload's activity is 70.9 mW for a
chain, 59.2 mW for u_basis and 355.0 mW for spc_top with its partitions (r07). These
include the SRAM estimates above and are estimates too.


Clocks
------

=========== ============ ============ ==============================================
pin         frequency    period       source
=========== ============ ============ ==============================================
``clk``     1.2288 GHz   813.8 ps     chip clock controller
``cfg_clk`` 614.4 MHz    1627.6 ps    the same controller, clk divided by two
=========== ============ ============ ==============================================

cfg_clk must rise with every second rising edge of clk, and the two pins may be
skewed by at most 20 ps either way. The constraints add that skew to the uncertainty
between the clocks, which is 45 ps for setup (25 + 20) and 28 ps for hold (8 + 20),
so a larger skew at the pins is not covered. The two clocks are one family and the
block has no asynchronous crossing. The AXI4-Lite master must run on the same
cfg_clk. In scan shift both pins carry the 100 MHz test clock.

The insertion delays below are the mean clock arrival at the registers, measured
from each clock pin (r07). The partitions' figures run from their own clock pins,
and their timing models carry them as clock tree paths.

=================================== ======= ======= =======
clock at                            SS (ps) TT (ps) FF (ps)
=================================== ======= ======= =======
spc_top, core_clk (own registers)   418     313     252
spc_top, cfg_clk                    137     105     87
spc_chain, from its ``clk`` pin     220     167     136
spc_basis, from its ``clk`` pin     178     131     105
=================================== ======= ======= =======

The skew among the port registers of each level is 15.0 ps in spc_top, 5.0 ps in a
chain and 5.6 ps in u_basis (r07).


Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins, and each is
synchronized inside on its own clock. Both clocks must run during a reset.

============= ================ ==========================================================
reset         minimum length   effect
============= ================ ==========================================================
``rst_n``     32 clk cycles    clears the core domain; P of every context is initialized
                               afterwards in fewer than 200 cycles, and core-domain
                               registers answer SLVERR until that is done
``cfg_rst_n`` 16 cfg_clk       clears the AXI4-Lite slave and the register file; a core
              cycles           operation already started completes and its answer is
                               dropped
============= ================ ==========================================================

Either reset may be applied alone, and the two may be asserted and released in any
order. No port accepts a transfer while the logic behind it is in reset. The tables
written at boot survive both resets, so software writes them again only after
power-up, while P and the weights of every context start again from their initial
values after ``rst_n``.


TDD strobe
----------

``tdd_strobe`` and ``tdd_context`` are taken at the west pins on core_clk. The first
sample of a burst that is to be cancelled must reach the DFE pins at least
LEAD = 88 + 5K clk cycles after the edge that takes the strobe, which is 128 cycles at
K = 8. A sample that comes earlier leaves uncancelled and sets ``early_sample``. A
strobe that comes while a switch is in progress is held and issued when the switch
completes, and its LEAD counts from that issue. A switch takes between 41 and 87
cycles at K = 8.


Scan
----

The block has 44 scan chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, shifted at
100 MHz with ``scan_en`` at 1. ``scan_en`` must be held at 0 in functional mode, and
the functional constraints set it so. Each scan flop inverts, because the kit's scan
flops have only an inverted output, so a chain of an odd number of flops returns its
pattern inverted. The chains of the two clock domains are kept apart.

=========== ============= ======= ========================== =====
scan bits   level         clock   flops in each chain        run
=========== ============= ======= ========================== =====
2 to 0      spc_top       clk     780, 780, 779              r07
3           spc_top       cfg_clk 278                        r07
12 to 4     u_chain0      clk     1,365 (eight), 1,363 (one) r07
21 to 13    u_chain1      clk     as u_chain0                r07
30 to 22    u_chain2      clk     as u_chain0                r07
39 to 31    u_chain3      clk     as u_chain0                r07
43 to 40    u_basis       clk     1,245 (three), 1,243 (one) r07
=========== ============= ======= ========================== =====


Port budgets
------------

The block is closed with the external delays below, counted from the mean clock
arrival at its port registers. The chip's clock tree must therefore balance the
block's clock pins with the launching and capturing registers outside. The path left
inside is given at nominal delay, and the slack is the worst of each group in the
functional mode (r07).

================== ============= ========== ============= =========== ==========
pins               external      clock      inside        setup at SS hold at FF
                   delay (ps)               (ps)          (ps)        (ps)
================== ============= ========== ============= =========== ==========
``dfe*`` in        366           core_clk   369           +145.4      +18.8
``tdd_*`` in       448           core_clk   291           +96.2       +48.6
``s_axi_*`` in     814           cfg_clk    718           +561.3      +6.3
``out*`` out       326           core_clk   336           +118.3      +56.6
``s_axi_*`` out    814           cfg_clk    646           +118.7      +53.9
================== ============= ========== ============= =========== ==========

The scan pins have 406.9 ps either way, half a core period, and the resets' wires to
their synchronizers are bounded at one core period. Every port is registered at the
pins and no port path passes through an SRAM macro, so none of these figures rests on
the typical-only SRAM views.

Estimates
~~~~~~~~~

The 25 SRAM macros have typical views only. Their timing arcs are scaled by the kit's
own flop ratios, 1.50 from TT to SS and 0.70 from TT to FF, on top of the 5% OCV.
The figures that rest on these views are estimates.

====================================================== ============ =====
figure                                                 value        run
====================================================== ============ =====
spc_chain, worst setup into a P bank (write data)      +53.1 ps     r07
spc_chain, worst setup from a P bank read              +356.2 ps    r07
spc_chain, worst hold into a P bank (write enable)     +24.1 ps     r07
spc_basis, worst setup into a table (write data)       +259.0 ps    r07
spc_basis, worst setup from a table read               +370.7 ps    r07
spc_basis, worst hold into a table (address)           +16.7 ps     r07
IR drop and power of every level                       above        r07
====================================================== ============ =====


Open items
----------

The block is not signed off. These items stand open, each with its figure.

* The IR drop of spc_top on VDD is 2.86% (20.0 mV) against its share of 2.0%, read
  at the centre of each chain placement. The top's own cells drop at most 1.23% and
  VSS 1.46%. The cause is not found (r07).
* The merged GDS of spc_top has 279 V7 enclosure errors (V7.M7.EN.1) in the north
  strip above u_basis, where the top's M5 to M8 supply stacks stand. The cause is not
  found (r07).
* The merged GDS of spc_top has 190 M4 width errors (M4.W.3) over the P banks of the
  four chain placements, on the M4 pads under the cuts from the banks' M5 straps to
  their M4 pin rails. The same shapes raise none in spc_chain's own run. The cause is
  not found (r07).
* spc_top's last whole sign-off run read a run of spc_chain that had failed on an
  item then listed as open. spc_chain passed whole afterwards, and spc_top has not
  been run whole again (r07).
* The equivalence checker gives no answer on spc_chain after 2,357 s, also on its
  synthesized netlist. Sign-off's own equivalence check passes on every level (r07).
* The testbench's ``spaced`` run at RTL fails in the simulator at its seed 1, where
  the reference model sets a guard status of chain 1 on tones that the update
  schedule separates. The RTL's outputs match the model's, and seeds 2 to 8 and
  sign-off's bench pass. The cause is not found.
* The partitions' constraints carry the second port budget, but no layout closed on
  it has been timed flat yet, so the budget record's table after the rebudget has
  no rows. The views of r07 were closed on the first budget.


Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff`` from the finished levels and
then checks the folder against the manifest below, as ``make check-handoff`` does.
Each file comes from the make target named in its row, on the databases of the run
in its last column. The views are built, never committed.

The timing models and the constraints are written at the kit's three corners: slow
(SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). The kit
has one set of extraction rules, so each level has one extraction, and the SPEF of
every corner holds the same parasitics. The SPEF is the flow's own extraction, from
which the timing models were written. Sign-off extracts again with its own via
resistances, and its slack can differ by a few ps. On spc_basis at SS the hand-off
netlist, SPEF and SDC give +11.1 ps in a plain timer, and sign-off +17.5 ps (r07).

Each SDC stands alone. It is the level's own constraints read on its routed database
with propagated clocks and written back with every port delay resolved to its value
and to the register clock pin nearest the mean clock arrival at that corner. The
committed constraints instead source a Tcl file of the sign-off install
(``sdc.tcl``), which finds that pin while the constraints are read. The functional
SDCs hold ``scan_en`` at 0, and the SRAM derates of each corner are written out. The
timing models were written from constraints without a driving cell on the ports, so
the chip's own drivers count in their place.

Manifest
~~~~~~~~

===================================  ================================================  ===============  ===
file                                 content                                           target           run
===================================  ================================================  ===============  ===
``gds/spc_top.gds``                  spc_top with both partitions merged, every layer  final-spc_top    r07
``lef/spc_top.lef``                  abstract of spc_top                               views-spc_top    r07
``lef/spc_chain.lef``                abstract of spc_chain                             views-spc_chain  r07
``lef/spc_basis.lef``                abstract of spc_basis                             views-spc_basis  r07
``lib/spc_top_slow.lib``             timing model of spc_top, SS 0.63 V 100 C          views-spc_top    r07
``lib/spc_top_typical.lib``          timing model of spc_top, TT 0.70 V 25 C           views-spc_top    r07
``lib/spc_top_fast.lib``             timing model of spc_top, FF 0.77 V 0 C            views-spc_top    r07
``lib/spc_chain_slow.lib``           timing model of spc_chain, SS 0.63 V 100 C        views-spc_chain  r07
``lib/spc_chain_typical.lib``        timing model of spc_chain, TT 0.70 V 25 C         views-spc_chain  r07
``lib/spc_chain_fast.lib``           timing model of spc_chain, FF 0.77 V 0 C          views-spc_chain  r07
``lib/spc_basis_slow.lib``           timing model of spc_basis, SS 0.63 V 100 C        views-spc_basis  r07
``lib/spc_basis_typical.lib``        timing model of spc_basis, TT 0.70 V 25 C         views-spc_basis  r07
``lib/spc_basis_fast.lib``           timing model of spc_basis, FF 0.77 V 0 C          views-spc_basis  r07
``netlist/spc_top.v``                routed netlist of spc_top                         final-spc_top    r07
``netlist/spc_chain.v``              routed netlist of spc_chain                       final-spc_chain  r07
``netlist/spc_basis.v``              routed netlist of spc_basis                       final-spc_basis  r07
``spef/spc_top_slow.spef``           parasitics of spc_top, slow corner                final-spc_top    r07
``spef/spc_top_typical.spef``        parasitics of spc_top, typical corner             final-spc_top    r07
``spef/spc_top_fast.spef``           parasitics of spc_top, fast corner                final-spc_top    r07
``spef/spc_chain_slow.spef``         parasitics of spc_chain, slow corner              final-spc_chain  r07
``spef/spc_chain_typical.spef``      parasitics of spc_chain, typical corner           final-spc_chain  r07
``spef/spc_chain_fast.spef``         parasitics of spc_chain, fast corner              final-spc_chain  r07
``spef/spc_basis_slow.spef``         parasitics of spc_basis, slow corner              final-spc_basis  r07
``spef/spc_basis_typical.spef``      parasitics of spc_basis, typical corner           final-spc_basis  r07
``spef/spc_basis_fast.spef``         parasitics of spc_basis, fast corner              final-spc_basis  r07
``sdc/spc_top_func_slow.sdc``        spc_top, functional mode, slow corner             handoff-sdc      r07
``sdc/spc_top_func_typical.sdc``     spc_top, functional mode, typical corner          handoff-sdc      r07
``sdc/spc_top_func_fast.sdc``        spc_top, functional mode, fast corner             handoff-sdc      r07
``sdc/spc_top_shift_slow.sdc``       spc_top, shift mode, slow corner                  handoff-sdc      r07
``sdc/spc_top_shift_typical.sdc``    spc_top, shift mode, typical corner               handoff-sdc      r07
``sdc/spc_top_shift_fast.sdc``       spc_top, shift mode, fast corner                  handoff-sdc      r07
``sdc/spc_chain_func_slow.sdc``      spc_chain, functional mode, slow corner           handoff-sdc      r07
``sdc/spc_chain_func_typical.sdc``   spc_chain, functional mode, typical corner        handoff-sdc      r07
``sdc/spc_chain_func_fast.sdc``      spc_chain, functional mode, fast corner           handoff-sdc      r07
``sdc/spc_chain_shift_slow.sdc``     spc_chain, shift mode, slow corner                handoff-sdc      r07
``sdc/spc_chain_shift_typical.sdc``  spc_chain, shift mode, typical corner             handoff-sdc      r07
``sdc/spc_chain_shift_fast.sdc``     spc_chain, shift mode, fast corner                handoff-sdc      r07
``sdc/spc_basis_func_slow.sdc``      spc_basis, functional mode, slow corner           handoff-sdc      r07
``sdc/spc_basis_func_typical.sdc``   spc_basis, functional mode, typical corner        handoff-sdc      r07
``sdc/spc_basis_func_fast.sdc``      spc_basis, functional mode, fast corner           handoff-sdc      r07
``sdc/spc_basis_shift_slow.sdc``     spc_basis, shift mode, slow corner                handoff-sdc      r07
``sdc/spc_basis_shift_typical.sdc``  spc_basis, shift mode, typical corner             handoff-sdc      r07
``sdc/spc_basis_shift_fast.sdc``     spc_basis, shift mode, fast corner                handoff-sdc      r07
``budget/budget.rst``                budget record, flat timing of both levels         flat-timing      r07
``budget/budget_before.rst``         port slack per placement, first budget            budget-before    r07
``budget/budget_after.rst``          port slack per placement, second budget           budget-after     r07
``power/sram_power.csv``             SRAM powers for IR drop, estimates                handoff          r07
``integration.rst``                  these notes                                       handoff          r07
===================================  ================================================  ===============  ===
