r08: closure on the second budget, and the closing run
======================================================

Run r08 took every level from the layouts of r07 to the closing run: ``make
signoff`` from a clean clone at commit 3cf066a, into an empty build folder, at 8
threads. It builds every level, runs ``signoff run --record`` whole on spc_chain,
spc_basis and spc_top, one at a time, and then the project's own checks. The
changes below were made and judged one class at a time on intermediate layouts,
which were not kept. Every figure marked "closing run" comes from the clean run.

Verdicts of the closing run
---------------------------

======================  =========  ====================================================
step                    time (s)   result
======================  =========  ====================================================
build                   528        every level to GDS, the partitions' views
spc_chain               2,850      SIGNOFF PASS, 28 passed
spc_basis               860        SIGNOFF PASS, 28 passed
spc_top                 3,039      SIGNOFF OPEN, 28 passed, open: ir
check-final             14         pass
check-levels            5          pass
scan-shift              10         pass, 44 chains of the top, 56,847 flops
xcheck                  0          pass
flat-timing             89         pass, every group of both modes at SS and FF
partition-ir            410        pass, VDD 1.70% and VSS 1.25% at worst
partition-ir bad input  424        pass (the damaged grid is refused)
repeat                  180        pass, placement and routing repeat
handoff                 88         pass, 48 files listed, 0 failures
======================  =========  ====================================================

``make signoff`` ended with ``signoff: 12 passed, 1 failed``, the failed step
being spc_top, whose verdict is OPEN and not PASS. From the top's run::

    OPEN  ir           1 of 2 items passed, 1318 s
            fail drop/VDD: 2.3339 % (at most 2), 16.3 mV at u_chain0
            (99.252, 71.637) [open: tool: the analysis joins each partition's
            M6 supply pins into one node ...]
    PASS  drc          3 of 3 items passed, 3028 s
            note: the deck ran on 243 of the die's 1215 windows
    PASS  levels       2 of 2 items passed, 0 s
    figures: setup_slack_ns=0.058833 hold_slack_ns=0.008243 power_mw=354.66
    SIGNOFF OPEN spc_top (not signed off): 28 passed; open: ir

and from the partitions' runs::

    figures: ... synth_cells=84338 ... power_mw=70.764 period_ns=0.8138
             setup_slack_ns=0.021419 hold_slack_ns=0.006941 ...
    SIGNOFF PASS spc_chain: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record
    figures: ... synth_cells=21582 ... power_mw=59.292 period_ns=0.8138
             setup_slack_ns=0.022683 hold_slack_ns=0.007738 ...
    SIGNOFF PASS spc_basis: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The partitions' own drops are VDD 0.922% and VSS 0.835% in spc_chain, VDD
0.486% and VSS 0.650% in spc_basis. The same chain GDS, LEF, timing views and SDC serve all four placements.

Static IR drop of spc_top
-------------------------

r07 read VDD 2.86% (20 mV) at the centre node of every chain placement. Sign-off's
analysis ties every supply pin shape of a partition to one node and draws the
partition's whole current there, about 101 mA for a chain, which in effect sits at
the middle of the chain's M6 pin straps. A run of the same analysis on the r07
layout with zero-current probes along one VDD pin strap of u_chain0 gave these
drops.

=================================================== ==========
node                                                drop (mV)
=================================================== ==========
bump, M9                                            0.0
M9 above the chain's centre                         10.1
M8 above the nearest VDD M7 strap                   10.3
M7 strap at its cut onto the M6 pin                 11.6
M6 pin under that cut                               12.5
M6 pin at its middle                                19.9
=================================================== ==========

Half of the drop is the mesh bringing a whole chain's current to one line, and a
third is the 2.46 um of M6 pin between the nearest VDD M7 strap and the middle,
which is the same in every placement. That explains the equal figure at all four
chains. The chain draws its current along its M5 straps all over its area, half of
it in the outer 30 um at the P banks, so the one-node model misplaces the load.

``make check-partition-ir`` (scripts/partition_ir.tcl) analyses the same grid with
each partition's pins as plain wires and its current drawn at the cuts from its
own M5 straps onto them, in the shares of its own sign-off run. On the r07 layout
it read VDD 1.64% but VSS 4.16% at the outer edge of u_chain3, which the one-node
model hid. Two faults of the grid met there. The bumps stood in columns of one
rail, so no VSS bump came within 45 um of the east and west die edges, and pdngen
placed the M7 straps of the mirrored chains from the west edge of their outline,
which left their first VSS strap 5.9 um from the outer edge against 1.0 um in the
others. The grid changes, each judged by the own check on a rebuilt top:

========================================  ===================  ===================
grid                                      sign-off VDD / VSS   own check VDD / VSS
========================================  ===================  ===================
r07                                       2.86 / 1.46          1.64 / 4.16
checkerboard bumps, r07 layout            not run              1.89 / 2.32
and mirrored M7 straps                    not run              2.00 / 1.69
and 2.0 um M8 and M9 straps               2.35 / 1.48          1.71 / 1.41
closing run                               2.33 / 1.41              1.70 / 1.25
========================================  ===================  ===================

Figures are percent of 0.7 V, the worst of each rail. The bumps now stand on a
35.36 um checkerboard, the mirrored chains get the mirror image of the M7 strap
pattern, and the mesh straps are 2.0 um wide at the same 6.0 um pitch. The grid was
never thinned to suit the analysis. Sign-off's VDD figure still exceeds 2.0% at the
middle of u_chain0's pin straps, so ``spc_top:ir`` stays in ``signoff/pending``
with a reason that starts with ``tool:``, and the own check stands in. A copy of
the top that keeps only the M7 straps within 3 um of each partition's middle fails
the own check (``make test-check-partition-ir``). With the chains' own drop the
rails total 2.62% on VDD (1.70% at u_chain3 and 0.92%) and 2.09% on VSS (1.25% at u_chain2 and 0.84%) against 3%.

DRC
---

r07's top had 190 M4.W.3 errors over the P banks and 279 V7.M7.EN.1 errors in the
north strip. Sign-off runs the kit's deck on a draw of 10 um windows. Runs of
spc_chain with ``--seed 2`` and ``--seed 3`` on the r07 GDS passed. One window of
seed 2 lay over a P bank, where the chain's grid has 22 of those pads, but the
window that the deck read held none of their M4, since the bank is a black box
without layout in the chain's own run. The chain's own run therefore cannot show
this error, and the cause was taken from the rule and the pad size. The rule forbids an M4 shape whose height is an even
multiple of the 24 nm minimum width. The macros' M4 supply pins are 96 nm high, and
the pads that pdngen draws onto them to that height stand alone in the GDS. After
pdngen the flow now redraws those pads 72 nm high, inside the pin and still around
the cuts (flow/common/via_procs.tcl, 296 pads in spc_chain). In the top's M5 to M8
stacks the M7 pad was only as wide as the V7 column, so the end cuts had no
enclosure on an opposite pair. The pads now reach 11 nm beyond the cuts (3,754 pads,
five via types).

==========  =========================  ===========================
level       seeds of the closing GDS   result
==========  =========================  ===========================
spc_chain   default, 2, 3               no error under any seed
spc_basis   default, 2, 3               no error under any seed
spc_top     default, 2, 3               no error under any seed
==========  =========================  ===========================

The default draw ran inside the closing run's whole sign-off, the others with
``--only drc --seed N`` on the same GDS. A chain draw covers 44 of its 216 windows, a basis draw 36 of 119 and a top draw 243 of 1,215. The two M4.S.2 markers that an intermediate top had at a top wire ending on a u_basis basis pin, with the r07 pin bands, were not found under these seeds, whose windows may not include the new pin bands. No run of that rule over the whole die was made on the closing GDS.

Levels
------

The top's level check reads the partitions' runs in build/signoff. In the closing
run the partitions ran whole first, so it read their passing runs. It passed (``build/signoff/spc_chain/report.json says PASS``, and the same for spc_basis).

Equivalence of spc_chain
------------------------

The single proof of r07 had no answer after 2,357 s at bits 20 to 24 of
``partial[3]`` in the lane multipliers. Synthesis now keeps the 25 places of
``spc_chain_multiplier`` as modules with in-place hierarchy, timed within the whole
chain, and writes the flat netlist for layout and a hierarchical copy for the proof.
The proof takes three jobs, each of which must end in exit 0: the chain with the
multipliers as black boxes against a reference that boxes them too, each of the ten
multiplier modules alone against its RTL, and the routed netlist against the
hierarchical synthesis. The method is in tools/README.rst. In the CI run at commit
f96c19e the chain's three jobs took 63 s at 8 threads (spc_basis 16 s, spc_top 8 s).
The kept hierarchy cost 4.1% of cell area at synthesis and no timing, since the
chain closes as below. A netlist with one gate of a multiplier changed is
rejected (``make test-equiv-bad-multiplier``).

Function questions
------------------

The 12.6 dB read on chain 1 came from the tone plan, not from the netlist. The
workload at bench seed 3 drew a plan for chain 1 whose steady-state P is 7.4 times
the P ceiling. P reached the ceiling and the denominator guard acted every 682
samples, exactly as the reference model does, and the depth over the window fell.
The bench now keeps a random plan only if that P stays below the ceiling at
``forget_m`` = 4, the run at seed 3 stands in every level's bench and fails without
the rule, and a run with equal tones half a turn apart drives P into its ceiling on
purpose.

The out-of-range read ("x Index") was in spc_chain_control and spc_chain_rls: each
chose word ``lane + 4`` or ``lane`` of an eight-word array at run time. The lane is
a loop constant, so the index stayed in range, but the reference holds such a read
as a don't-care. Each read is now a choice between two reads at constant indexes,
which the specification's RTL freeze section records. The equivalence reference
step now fails on any read that can pass an array's end, and
``make test-equiv-read-past-end`` shows it refusing the old pattern.

Mutant survivors
----------------

The Verification section of the specification lists each survivor with its
outcome. Of the survivors of the default draws, two are now killed by new bench runs
(spc_chain 102 by ``ceiling``, spc_top 21 by a table-write stall in ``registers``),
one is proved equivalent by the equivalence checker (spc_chain 26, ``make
equiv-mutants``, 18 s, with a patch that moves the saturation bound as its failing
input), and nine are shown unreachable by testbench assertions bound into the RTL
(``make reach-assertions``, every run of the bench at RTL, and ``make
test-reach-assertions``, where each assertion fails on a patched copy of the RTL).
Those assertions hold in the runs made, which is not a proof. spc_top 27, a clock
gate's clock inverted, shows only with delays, so no assertion at RTL can state it,
and it stays argued. The closing run's draws catch 26 of 30 and 19 of 20 at
spc_chain, 28 of 30 and 14 of 20 at spc_basis (exactly its 70% bar) and 27 of 30 and
17 of 20 at spc_top.

Second budget
-------------

The budget record derives the second set from r07's flat timing: for each interface
the worst outside delay over the four chain placements, or u_basis, plus 100 ps at
the maximum and 10 ps at the minimum, never easier than the first. The chain's sample
inputs rise to 510 ps, and the outputs that the top's registers take get minimum
delays of -11 and -12 ps. The partitions were closed on that set with the repairs
from global routing on allowed SLVT, since the chain missed setup by 33.7 ps at
global route on LVT alone after the RTL change above. Flat timing of the closing
run, both modes at SS and FF, with each placement reading its partition's own
parasitics:

=========================  ========  ========  ========  ========
paths (worst slack, ps)     func SS   func FF   shift SS  shift FF
=========================  ========  ========  ========  ========
core_clk setup              +15.8     +193.6    +8711.7   +9130.0
core_clk hold               +17.0     +6.8      +17.0     +6.8
cfg_clk setup               +103.1    +389.8    +8807.9   +8965.8
cfg_clk hold                +33.1     +8.4      +33.1     +8.4
partition ports setup       +138.9    +467.8    +8711.7   +9130.0
partition ports hold        +69.9     +39.6     +69.9     +39.6
=========================  ========  ========  ========  ========

No group fails (``make check-flat``). Against r07 the worst setup across partition
ports went from +174.9 to +138.9 ps and hold from +34.1 to +39.6 ps.

The table after the rebudget, with each port's slack in every placement, is in the
budget record, written by ``make budget-after`` from this run.

Floorplan
---------

u_basis's basis pin bands moved from 0.11 to 0.29 and 0.71 to 0.89 of its height
to 0.08 to 0.26 and 0.80 to 0.98, inside the span that each chain's basis pins face.
The top's units are placed by region from the data flow: input stations in the
south strip under their sample pins, output stations and power meters in the north
strip, the AXI4-Lite slave and register file along the west edge, and the TDD
sequencer at its pins. Synthesis keeps the units' instance paths so the layout
finds them by query. With no configuration requests running along it, the south
strip is as wide as the north strip, 10.8 um in place of 21.6 um, and the die
shrank to 447.768 x 268.380 um (120,172 um2, against the goal of 125,010 um2).

=============================================  ==========  ============
figure                                         r07         closing run
=============================================  ==========  ============
mean basis bus length, u_chain0 (um)           19.0        14.2
mean basis bus length, u_chain1 (um)           28.7        14.2
mean basis bus length, u_chain2 (um)           19.2        14.4
mean basis bus length, u_chain3 (um)           28.9        14.4
TDD strobe pin register, distance to pin (um)  283.3       5.8
=============================================  ==========  ============

Bus lengths come from scripts/bus_lengths.tcl on the routed top.

Repeatability
-------------

The placer's and the router's seeds are written out in every level's settings, and
the tools run at 8 threads unless told otherwise. ``make repeat-check`` runs the
chain's placement twice at 8 threads and its detailed routing at 8 and at 4 threads,
each from a copy of the same database, and compares the databases written. In the closing run the two placements wrote the same ``placed.odb``,
``placed.def`` and ``placed.v``, and the routings at 8 and 4 threads the same
``routed.odb`` (sha256 6dab6d28...).
``make test-repeat-check`` gives the second placement another input database and
passes only because the check then fails. Its run at 4 threads on the closing run's
databases reported ``placed.def differs``, as it should.

Release runs
------------

``signoff run --release`` ran on each level on the closing run's build.
spc_chain gave ``SIGNOFF PASS spc_chain: 29 passed`` and spc_basis ``SIGNOFF
PASS spc_basis: 29 passed``. spc_top gave ``SIGNOFF
FAIL spc_top (not signed off): 29 passed; failed: ir``, because the release
bars accept no open row. The top's DRC under seeds 2 and 3 took 4,730 s and 5,129 s at 4 threads.

Before and after
----------------

=================================  ======================  ======================
figure                             r07                     closing run
=================================  ======================  ======================
spc_chain verdict, setup, hold     PASS, +14.2, +8.4 ps    PASS, +21.4, +6.9 ps
spc_basis verdict, setup, hold     PASS, +17.5, +7.3 ps    PASS, +22.7, +7.7 ps
spc_top verdict, setup, hold       FAIL, +43.8, +6.3 ps    OPEN, +58.8, +8.2 ps
spc_top drop, sign-off VDD / VSS   2.86% / 1.46%           2.33% / 1.41%
spc_top drop, own check VDD / VSS  1.64% / 4.16%           1.70% / 1.25%
spc_top DRC errors                 469                     0 (three seeds)
flat timing setup / hold           +10.0 / +7.4 ps         +15.8 / +6.8 ps
spc_chain equivalence              no answer, 2,357 s      proved, 63 s
spc_chain synthesized cells        77,738                  84,338
spc_top die                        447.768 x 279.180 um    447.768 x 268.380 um
=================================  ======================  ======================

Not done or not met
-------------------

* spc_top is not signed off: its verdict is SIGNOFF OPEN on the IR row, whose reason
  starts with ``tool:``. The own check that stands in passes.
* The sizing parameter K works at 8 alone (``bench-tones`` in ``signoff/pending``).
* spc_top mutant 27 is argued only, and the nine unreachable survivors rest on
  assertions in the runs made, not on proofs.
* The basis's control mutants are caught at exactly 70%, the bar.
* The SRAM views are typical only, so paths through the macros and the SRAM powers
  under the drop figures are estimates.
* The bus lengths and the TDD strobe register's distance of r07 were read on r07's
  database before its last re-route of the top.
