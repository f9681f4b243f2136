Integration notes
=================

``spc_top`` is delivered as one hard block of 447.768 x 268.380 um in ASAP7, closed
at 1.2288 GHz at SS (0.63 V, 100 C) with 5% OCV and checked for hold at FF (0.77 V,
0 C). It contains four placements of the chain partition ``spc_chain`` and one of
the basis generator ``spc_basis``, each hardened on its own, and the top's own logic.
The chip sees only the top's pins, supply grid and views. The sign-off verdict of
each level is given in the Status section of the README. Every figure below is
marked with the run that measured it. Figures marked r15 were read from the layouts
of run r15, which built every level of the main part and of the six-tone derivative
again from the present RTL. The clock, port and SRAM path figures among them come
from ``scripts/clock_figures.tcl``, run in the layout tool on each level's
routed ``final.odb`` with its extracted parasitics and functional constraints, once
for each corner (``LEVEL`` and ``CORNER`` set in the environment).


Outline and pins
----------------

The die is 447.768 x 268.380 um (120,172 um2), and the core lies 1.08 um inside it
(r15, from the top's ``final.def``, as are the pins and placements below).
The abstract blocks M1 to M9 over the whole outline, because the block routes its
signals on M1 to M7 and its supply mesh on M8 and M9, so no chip wire can cross it.

====================================== ====== ====== ================ =====
pins                                   edge   layer  span (um)        count
====================================== ====== ====== ================ =====
``dfe0_*`` to ``dfe3_*``               south  M5     x 34.2 to 424.4  132
``out0_*`` to ``out3_*``               north  M5     x 34.2 to 424.4  132
``s_axi_*``                            west   M4     y 16.1 to 118.1  120
``tdd_strobe``, ``tdd_context``        west   M4     y 126.2 to 131.5 3
``rst_n``, ``clk``, ``cfg_clk``,       west   M4     y 134.2 to 142.2 4
``cfg_rst_n``
``scan_en``, ``scan_in``, ``scan_out`` west   M4     y 150.3 to 252.3 89
====================================== ====== ====== ================ =====

The pins of chains 0 and 1 lie in the west half of the south and north edges and
those of chains 2 and 3 in the east half, below and above their chains. The DFE of
each chain should sit south of its pins and the consumer of its cancelled samples
north of them. Inside the block, each unit of the top is placed in a region beside
the pins that it serves: the input stations in the south strip, the output stations
and power meters in the north strip, and the AXI4-Lite slave, register file and TDD
sequencer along the west edge. The strips are 10.8 um wide.

============ ============ ================== ==================
instance     orientation  origin (um)        outline (um)
============ ============ ================== ==================
u_chain0     R0           (12.096, 12.960)   174.312 x 117.180
u_chain1     R0           (12.096, 138.240)  174.312 x 117.180
u_basis      R0           (196.128, 51.840)  66.150 x 162.000
u_chain2     MY           (272.160, 12.960)  174.312 x 117.180
u_chain3     MY           (272.160, 138.240) 174.312 x 117.180
============ ============ ================== ==================

All four chain placements use the same chain GDS, abstract, timing model and
constraints. The channels are 9.72 um between the west chains and u_basis, 9.88 um
between u_basis and the east chains and 8.10 um between the lower and upper chains
(r15, from the placements in the top's ``final.def``). u_basis has its basis pins on
M4 in two bands of each side edge, at 0.08 to 0.26 and 0.80 to 0.98 of its height,
which face the basis pins of the lower and upper chains.


Power
-----

The supply pins are VDD and VSS, at the ends of the mesh straps on M9 along the south
and north edges and on M8 along the west and east edges. The mesh on M8 and M9
(straps 2.0 um wide and 1.0 um apart, each rail at a pitch of 6.0 um) is joined
through via stacks to the top's own M5 straps and rails, and through M7 straps to the
partitions' M6 supply pins. These are straps at a pitch of 5.4 um, 0.544 um wide in
spc_chain and 0.288 um wide in spc_basis, and each crossing of a top M7 strap with a
chain pin holds 25 V6 cuts. The block is closed with bumps on a square array of 35.36 um,
13 columns by 8 rows from (11.724, 10.430) um, with VDD and VSS alternating along
every row and column and VDD at the first site. Each rail thus has 52 bumps, one
every 50 um along the diagonals. Each bump is taken as a pad of 16 um that feeds the
M9 straps of its net beneath it at three points 6 um apart. Sign-off feeds the mesh
at the 432 VDD and 408 VSS points that these pads cover, which are listed in
``signoff/spc_top.sources.toml``. A chip grid that feeds the block elsewhere must be
checked again.

The static IR drop limit of 3% per rail is shared between the levels, because their
drops add. Sign-off reads the drop at the typical corner (0.70 V) with the power of
the testbench's workload. The drop in the package and the bumps comes on top.

=========== ======== ============================== =====
level       share    measured                       run
=========== ======== ============================== =====
spc_chain   1.0%     VDD 0.90% (6.33 mV),           r15
                     VSS 0.82% (5.72 mV)
spc_basis   1.0%     VDD 0.50% (3.47 mV),           r15
                     VSS 0.54% (3.77 mV)
spc_top     2.0%     VDD 1.62% (11.4 mV),           r15
                     VSS 1.17% (8.2 mV)
=========== ======== ============================== =====

The figures of spc_top are sign-off's, which draws each partition's whole current at
one node of its M6 pins. ``make check-partition-ir`` draws each partition's current at
its own M5 to M6 cuts instead, shared among them as in the partition's own sign-off
run. Every partition node reads at least 0.15% under the share, so that an ECO of the
chain that raises the current of all four chains keeps the top within it (r15):

=========== ============ ============
node        VDD          VSS
=========== ============ ============
u_chain0    1.08%        1.19%
u_chain1    1.18%        0.95%
u_chain2    1.25%        1.17%
u_chain3    1.43%        1.05%
u_basis     0.70%        0.47%
top's cells 0.62%        0.68%
=========== ============ ============

With the partitions' own drops added, the worst sum by sign-off's figures is 2.52% on
VDD and 1.99% on VSS (r15).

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

Sign-off's power of each level at TT with the workload's activity is 70.4 mW for a
chain and 59.4 mW for u_basis, and 353.4 mW for spc_top with its partitions
(r15). These include the SRAM estimates above and are estimates too.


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

The insertion delays below are the mean clock arrival at the flops, measured from
each clock pin at nominal delay, without the 5% variation derates (r15). The SRAM
macros are not counted. The partitions' figures run from their own clock pins, and
their timing models carry them as clock tree paths.

=================================== ======= ======= =======
clock at                            SS (ps) TT (ps) FF (ps)
=================================== ======= ======= =======
spc_top, core_clk (own registers)   459     338     269
spc_top, cfg_clk                    152     115     94
spc_chain, from its ``clk`` pin     221     165     133
spc_basis, from its ``clk`` pin     188     137     109
=================================== ======= ======= =======

The port registers of a level are the flops that take a functional input or drive
a functional output (clocks, resets and scan pins left out). At SS the clock
arrival among them spans 34.8 ps on core_clk (267 flops) and 39.0 ps on cfg_clk
(112 flops) in spc_top, 9.8 ps in a chain (213 flops) and 10.0 ps in u_basis (359
flops) (r15).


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
completes, and its LEAD counts from that issue. A switch takes between 39 and 87
cycles at K = 8.


Scan
----

The block has 44 scan chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, shifted at
100 MHz with ``scan_en`` at 1. ``scan_en`` must be held at 0 in functional mode, and
the functional constraints set it so. Each scan flop inverts, because the kit's scan
flops have only an inverted output, so a chain of an odd number of flops returns its
pattern inverted. The chains of the two clock domains are kept apart. The lengths
below were read from the floorplan and scan check of each level's finished database
(``make check-levels``), and they agree with the scan stage's own reports
(``reports/scan_chains.txt`` of the partitions, and the top's ``scan.log``, which
gives 2,339 clk flops in three chains of at most 780).

=========== ============= ======= ========================== =====
scan bits   level         clock   flops in each chain        run
=========== ============= ======= ========================== =====
2 to 0      spc_top       clk     780, 780, 779              r15
3           spc_top       cfg_clk 278                        r15
12 to 4     u_chain0      clk     1,381 (eight), 1,374 (one) r15
21 to 13    u_chain1      clk     as u_chain0                r15
30 to 22    u_chain2      clk     as u_chain0                r15
39 to 31    u_chain3      clk     as u_chain0                r15
43 to 40    u_basis       clk     1,268 (three), 1,266 (one) r15
=========== ============= ======= ========================== =====


Port budgets
------------

The block is closed with the external delays below, counted from the mean clock
arrival at its port registers. The chip's clock tree must therefore balance the
block's clock pins with the launching and capturing registers outside. The path left
inside is given at nominal delay (r08, not measured again). The slack is the worst
of each group in the functional mode, at SS for setup and FF for hold, from the
top's own constraints with the partitions' timing models (r15).

================== ============= ========== ============= =========== ==========
pins               external      clock      inside        setup at SS hold at FF
                   delay (ps)               (ps)          (ps)        (ps)
================== ============= ========== ============= =========== ==========
``dfe*`` in        366           core_clk   369           +64.2       +27.1
``tdd_*`` in       448           core_clk   291           +78.3       +30.2
``s_axi_*`` in     814           cfg_clk    718           +511.8      +7.8
``out*`` out       326           core_clk   336           +164.3      +16.8
``s_axi_*`` out    814           cfg_clk    646           +443.0      +54.4
================== ============= ========== ============= =========== ==========

The scan pins have 406.9 ps either way, half a core period, and the resets' wires to
their synchronizers are bounded at one core period. Every port is registered at the
pins and no port path passes through an SRAM macro, so none of these figures rests on
the typical-only SRAM views.

Sign-off times spc_top with the partitions through their timing models, and its
worst slack in the functional mode is +52.1 ps for setup at SS and +5.9 ps for hold at
FF (r15). The partitions are closed on the second port budget of the budget record.
Flat timing of both levels, in which every chain placement and u_basis read their own
routed netlists and extracted parasitics, passes in both modes at SS and FF. In the
functional mode its worst setup slack is +12.7 ps and its worst hold slack +7.3 ps,
and the paths across partition ports keep at least +145.8 ps for setup and +41.1 ps
for hold (r15, ``make flat-timing``).

Estimates
~~~~~~~~~

The 25 SRAM macros have typical views only. Their timing arcs are scaled by the kit's
own flop ratios, 1.50 from TT to SS and 0.70 from TT to FF, on top of the 5% OCV.
The figures that rest on these views are estimates. Setup slack is taken at SS and
hold slack at FF.

====================================================== ============ =====
figure                                                 value        run
====================================================== ============ =====
spc_chain, worst setup into a P bank (read address)    +59.2 ps     r15
spc_chain, worst setup from a P bank read              +359.0 ps    r15
spc_chain, worst hold into a P bank (write address)    +23.4 ps     r15
spc_basis, worst setup into a table (write data)       +253.1 ps    r15
spc_basis, worst setup from a table read               +379.6 ps    r15
spc_basis, worst hold into a table (write data)        +16.7 ps     r15
IR drop and power of spc_chain and spc_basis           above        r15
IR drop and power of spc_top                           above        r15
====================================================== ============ =====


Coherent weight read-back
-------------------------

The chain gives software a coherent read of each complex weight, in all four
placements and in the six-tone derivative:

* A read of WEIGHT_k.re also captures WEIGHT_k.im of the same k in the same cycle.
  A read of WEIGHT_k.im returns the captured part when the chain's last WEIGHT read
  was WEIGHT_k.re of the same k, and the live part otherwise.
* To read a weight whole, read WEIGHT_k.re and then WEIGHT_k.im, with no other
  WEIGHT read of the same chain between them. Reads of the chain's other registers,
  accesses to other chains and to top-level registers, writes, CMD, updates and
  context switches between the two leave the capture in place. A switch in between
  gives the old context's imaginary part, matching the real part that was read.
* ``rst_n`` clears the record, so the first WEIGHT_k.im read after it returns the
  live part; ``cfg_rst_n`` alone keeps it. Read in the opposite order, the two parts
  can still come from different updates.

The interface specification gives every case in the table of its section Requests
that meet. The read-back was first the functional ECO eco1 of release 1.2 (the ECO
document). It is now part of the chain's RTL, so it is synthesized, laid out and
timed with the chain, and every figure and view in these notes includes it. No
functional ECO runs on the routed chain, and the ECO's own views are no longer built.


Six-tone derivative
-------------------

The six-tone derivative is the same block at K = 6 for handsets whose converters
leave fewer spurs in each chain. Its ports, pin sides, clocks, modes, layers, supply
pins (M6, 0.544 um) and the IR split are the main part's. It differs in these points,
whose outlines, placements and pin bands were read from the ``final.def`` of each
level of both parts (r15):

=============================  ==============================  ==============================
item                           main part                       derivative
=============================  ==============================  ==============================
tones per chain                8                               6
SRAM macros                    25 (16 P banks)                 21 (12 P banks)
spc_chain die                  174.312 x 117.180 um            157.302 x 105.840 um
spc_basis die                  66.150 x 162.000 um             65.124 x 159.840 um
spc_top die                    447.768 x 268.380 um            412.722 x 245.700 um
chain rows in spc_top          y = 12.96 and 138.24 um         y = 12.96 and 127.44 um
u_basis origin                 (196.1, 51.8)                   (179.28, 43.20)
P banks in a chain             2 x 2 at the west edge          one column of 3 at the west edge
u_basis pin bands (height)     0.08 to 0.26, 0.80 to 0.98      0.07 to 0.25, 0.785 to 0.965
WEIGHT_k registers             k = 0 to 7                      k = 0 to 5 (DECERR above)
port budgets                   second set                      its own second set
=============================  ==============================  ==============================

The derivative's port budgets are its own: the main part's second set was its
first, and its second set raises the chain's sample and configuration inputs to 535
and 589 ps outside and lowers three minimum output delays (budget record,
Six-tone derivative). Its views come from ``make k6`` under ``build/k6``, and its
sign-off configurations are ``spc_chain_k6``, ``spc_basis_k6`` and ``spc_top_k6``.
Its hand-off folder is ``build/k6/handoff``, held to the derivative's manifest
below.

Open items
----------

The items of sign-off that stand open are listed in ``signoff/pending``, each with
its figure and reason. The RTL works at every even K from 4 to 10 at RTL, and only
K = 8 and the derivative at K = 6 are laid out. The equivalence checker proves the
routed netlist of every level of both parts equal to its RTL (``make equiv`` and
``make k6-equiv``, r15).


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
resistances, and its slack can differ by a few ps.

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
``gds/spc_top.gds``                  spc_top with both partitions merged, every layer  final-spc_top    r15
``lef/spc_top.lef``                  abstract of spc_top                               views-spc_top    r15
``lef/spc_chain.lef``                abstract of spc_chain                             views-spc_chain  r15
``lef/spc_basis.lef``                abstract of spc_basis                             views-spc_basis  r15
``lib/spc_top_slow.lib``             timing model of spc_top, SS 0.63 V 100 C          views-spc_top    r15
``lib/spc_top_typical.lib``          timing model of spc_top, TT 0.70 V 25 C           views-spc_top    r15
``lib/spc_top_fast.lib``             timing model of spc_top, FF 0.77 V 0 C            views-spc_top    r15
``lib/spc_chain_slow.lib``           timing model of spc_chain, SS 0.63 V 100 C        views-spc_chain  r15
``lib/spc_chain_typical.lib``        timing model of spc_chain, TT 0.70 V 25 C         views-spc_chain  r15
``lib/spc_chain_fast.lib``           timing model of spc_chain, FF 0.77 V 0 C          views-spc_chain  r15
``lib/spc_basis_slow.lib``           timing model of spc_basis, SS 0.63 V 100 C        views-spc_basis  r15
``lib/spc_basis_typical.lib``        timing model of spc_basis, TT 0.70 V 25 C         views-spc_basis  r15
``lib/spc_basis_fast.lib``           timing model of spc_basis, FF 0.77 V 0 C          views-spc_basis  r15
``netlist/spc_top.v``                routed netlist of spc_top                         final-spc_top    r15
``netlist/spc_chain.v``              routed netlist of spc_chain                       final-spc_chain  r15
``netlist/spc_basis.v``              routed netlist of spc_basis                       final-spc_basis  r15
``spef/spc_top_slow.spef``           parasitics of spc_top, slow corner                final-spc_top    r15
``spef/spc_top_typical.spef``        parasitics of spc_top, typical corner             final-spc_top    r15
``spef/spc_top_fast.spef``           parasitics of spc_top, fast corner                final-spc_top    r15
``spef/spc_chain_slow.spef``         parasitics of spc_chain, slow corner              final-spc_chain  r15
``spef/spc_chain_typical.spef``      parasitics of spc_chain, typical corner           final-spc_chain  r15
``spef/spc_chain_fast.spef``         parasitics of spc_chain, fast corner              final-spc_chain  r15
``spef/spc_basis_slow.spef``         parasitics of spc_basis, slow corner              final-spc_basis  r15
``spef/spc_basis_typical.spef``      parasitics of spc_basis, typical corner           final-spc_basis  r15
``spef/spc_basis_fast.spef``         parasitics of spc_basis, fast corner              final-spc_basis  r15
``sdc/spc_top_func_slow.sdc``        spc_top, functional mode, slow corner             handoff-sdc      r15
``sdc/spc_top_func_typical.sdc``     spc_top, functional mode, typical corner          handoff-sdc      r15
``sdc/spc_top_func_fast.sdc``        spc_top, functional mode, fast corner             handoff-sdc      r15
``sdc/spc_top_shift_slow.sdc``       spc_top, shift mode, slow corner                  handoff-sdc      r15
``sdc/spc_top_shift_typical.sdc``    spc_top, shift mode, typical corner               handoff-sdc      r15
``sdc/spc_top_shift_fast.sdc``       spc_top, shift mode, fast corner                  handoff-sdc      r15
``sdc/spc_chain_func_slow.sdc``      spc_chain, functional mode, slow corner           handoff-sdc      r15
``sdc/spc_chain_func_typical.sdc``   spc_chain, functional mode, typical corner        handoff-sdc      r15
``sdc/spc_chain_func_fast.sdc``      spc_chain, functional mode, fast corner           handoff-sdc      r15
``sdc/spc_chain_shift_slow.sdc``     spc_chain, shift mode, slow corner                handoff-sdc      r15
``sdc/spc_chain_shift_typical.sdc``  spc_chain, shift mode, typical corner             handoff-sdc      r15
``sdc/spc_chain_shift_fast.sdc``     spc_chain, shift mode, fast corner                handoff-sdc      r15
``sdc/spc_basis_func_slow.sdc``      spc_basis, functional mode, slow corner           handoff-sdc      r15
``sdc/spc_basis_func_typical.sdc``   spc_basis, functional mode, typical corner        handoff-sdc      r15
``sdc/spc_basis_func_fast.sdc``      spc_basis, functional mode, fast corner           handoff-sdc      r15
``sdc/spc_basis_shift_slow.sdc``     spc_basis, shift mode, slow corner                handoff-sdc      r15
``sdc/spc_basis_shift_typical.sdc``  spc_basis, shift mode, typical corner             handoff-sdc      r15
``sdc/spc_basis_shift_fast.sdc``     spc_basis, shift mode, fast corner                handoff-sdc      r15
``budget/budget.rst``                budget record, flat timing of both levels         flat-timing      r15
``budget/budget_before.rst``         port slack per placement, first budget            budget-before    r09
``budget/budget_after.rst``          port slack per placement, second budget           budget-after     r15
``power/sram_power.csv``             SRAM powers for IR drop, estimates                handoff          r15
``integration.rst``                  these notes                                       handoff          r15
===================================  ================================================  ===============  ===

Derivative manifest
~~~~~~~~~~~~~~~~~~~

The target handoff also gathers the six-tone derivative's views, in the
folder ``build/k6/handoff`` (``make k6-handoff`` alone), by the same rules from
the levels that ``make k6`` builds, and holds that folder to this list. The
file names are the main part's; the budget tables are the derivative's own, and
the SRAM powers count its 21 macros. The views of u_basis are those of the
derivative's u_basis, which differs from the main part's in its outline and its
tone count.

===================================  ================================================  ================  ===
file                                 content                                           target            run
===================================  ================================================  ================  ===
``gds/spc_top.gds``                  spc_top with both partitions merged, every layer  final-spc_top     r15
``lef/spc_top.lef``                  abstract of spc_top                               views-spc_top     r15
``lef/spc_chain.lef``                abstract of spc_chain                             views-spc_chain   r15
``lef/spc_basis.lef``                abstract of spc_basis                             views-spc_basis   r15
``lib/spc_top_slow.lib``             timing model of spc_top, SS 0.63 V 100 C          views-spc_top     r15
``lib/spc_top_typical.lib``          timing model of spc_top, TT 0.70 V 25 C           views-spc_top     r15
``lib/spc_top_fast.lib``             timing model of spc_top, FF 0.77 V 0 C            views-spc_top     r15
``lib/spc_chain_slow.lib``           timing model of spc_chain, SS 0.63 V 100 C        views-spc_chain   r15
``lib/spc_chain_typical.lib``        timing model of spc_chain, TT 0.70 V 25 C         views-spc_chain   r15
``lib/spc_chain_fast.lib``           timing model of spc_chain, FF 0.77 V 0 C          views-spc_chain   r15
``lib/spc_basis_slow.lib``           timing model of spc_basis, SS 0.63 V 100 C        views-spc_basis   r15
``lib/spc_basis_typical.lib``        timing model of spc_basis, TT 0.70 V 25 C         views-spc_basis   r15
``lib/spc_basis_fast.lib``           timing model of spc_basis, FF 0.77 V 0 C          views-spc_basis   r15
``netlist/spc_top.v``                routed netlist of spc_top                         final-spc_top     r15
``netlist/spc_chain.v``              routed netlist of spc_chain                       final-spc_chain   r15
``netlist/spc_basis.v``              routed netlist of spc_basis                       final-spc_basis   r15
``spef/spc_top_slow.spef``           parasitics of spc_top, slow corner                final-spc_top     r15
``spef/spc_top_typical.spef``        parasitics of spc_top, typical corner             final-spc_top     r15
``spef/spc_top_fast.spef``           parasitics of spc_top, fast corner                final-spc_top     r15
``spef/spc_chain_slow.spef``         parasitics of spc_chain, slow corner              final-spc_chain   r15
``spef/spc_chain_typical.spef``      parasitics of spc_chain, typical corner           final-spc_chain   r15
``spef/spc_chain_fast.spef``         parasitics of spc_chain, fast corner              final-spc_chain   r15
``spef/spc_basis_slow.spef``         parasitics of spc_basis, slow corner              final-spc_basis   r15
``spef/spc_basis_typical.spef``      parasitics of spc_basis, typical corner           final-spc_basis   r15
``spef/spc_basis_fast.spef``         parasitics of spc_basis, fast corner              final-spc_basis   r15
``sdc/spc_top_func_slow.sdc``        spc_top, functional mode, slow corner             handoff-sdc       r15
``sdc/spc_top_func_typical.sdc``     spc_top, functional mode, typical corner          handoff-sdc       r15
``sdc/spc_top_func_fast.sdc``        spc_top, functional mode, fast corner             handoff-sdc       r15
``sdc/spc_top_shift_slow.sdc``       spc_top, shift mode, slow corner                  handoff-sdc       r15
``sdc/spc_top_shift_typical.sdc``    spc_top, shift mode, typical corner               handoff-sdc       r15
``sdc/spc_top_shift_fast.sdc``       spc_top, shift mode, fast corner                  handoff-sdc       r15
``sdc/spc_chain_func_slow.sdc``      spc_chain, functional mode, slow corner           handoff-sdc       r15
``sdc/spc_chain_func_typical.sdc``   spc_chain, functional mode, typical corner        handoff-sdc       r15
``sdc/spc_chain_func_fast.sdc``      spc_chain, functional mode, fast corner           handoff-sdc       r15
``sdc/spc_chain_shift_slow.sdc``     spc_chain, shift mode, slow corner                handoff-sdc       r15
``sdc/spc_chain_shift_typical.sdc``  spc_chain, shift mode, typical corner             handoff-sdc       r15
``sdc/spc_chain_shift_fast.sdc``     spc_chain, shift mode, fast corner                handoff-sdc       r15
``sdc/spc_basis_func_slow.sdc``      spc_basis, functional mode, slow corner           handoff-sdc       r15
``sdc/spc_basis_func_typical.sdc``   spc_basis, functional mode, typical corner        handoff-sdc       r15
``sdc/spc_basis_func_fast.sdc``      spc_basis, functional mode, fast corner           handoff-sdc       r15
``sdc/spc_basis_shift_slow.sdc``     spc_basis, shift mode, slow corner                handoff-sdc       r15
``sdc/spc_basis_shift_typical.sdc``  spc_basis, shift mode, typical corner             handoff-sdc       r15
``sdc/spc_basis_shift_fast.sdc``     spc_basis, shift mode, fast corner                handoff-sdc       r15
``budget/budget.rst``                budget record, the derivative's section included  k6-handoff        r15
``budget/budget_k6_before.rst``      port slack per placement, first budget            k6-budget-before  r13
``budget/budget_k6_second.rst``      the derivative's second budget                    k6-rebudget       r13
``budget/budget_k6_after.rst``       port slack per placement, second budget           k6-budget-after   r15
``power/sram_power.csv``             SRAM powers for IR drop, estimates                handoff           r15
``integration.rst``                  these notes                                       handoff           r15
===================================  ================================================  ================  ===

