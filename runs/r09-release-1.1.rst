r09: release 1.1, wider M6 supply pins of spc_chain
===================================================

Run r09 is the closing run of release 1.1: ``make signoff`` from a clean clone at
commit ab2d56b, into an empty build folder, at 8 threads. Against release 1.0 the
chain's M6 supply straps, which are also its supply pins, are 0.544 um wide instead
of 0.288 um, and the chain's global routing keeps back less of M6. In r08 sign-off's
IR analysis of spc_top read VDD 2.33% at u_chain0 against 2.0%, because it draws each
partition's whole current at one node of its M6 pins, and ``spc_top:ir`` stood open.
The specification's power section derives the width, and T1 to T4 of the design
review give the cases behind it.

The first ``make signoff`` in the clone ended with ``signoff: 12 passed, 1 failed``.
spc_chain and spc_basis gave SIGNOFF PASS, but the kernel's out-of-memory killer
ended the top's sign-off after 568 s, while four DRC draws and two release runs of
the partitions ran beside it on the same machine. The two files that the run had
written into the clone (``runs/signoff.csv`` and ``doc/budget_after.rst``) were reset,
and ``make signoff`` ran again in the same clone and build folder with nothing else
that could take its memory (the side runs were given a higher out-of-memory score).
Its build step found every stage up to date and took 2 s. The figures below are
those of that second run.

A trial build of the same layout commits in a working build folder wrote the same
DEF at every level as r09, and KLayout's layout comparison found the same layout in
its GDS, so the DRC draws made on the trial's GDS count for r09.

Verdicts of the closing run
---------------------------

======================  =========  ====================================================
step                    time (s)   result
======================  =========  ====================================================
build                   2          every stage up to date from the first run (856 s)
spc_chain               2,640      SIGNOFF PASS, 28 passed
spc_basis               768        SIGNOFF PASS, 28 passed
spc_top                 3,812      SIGNOFF PASS, 29 passed
check-final             1          pass
check-levels            7          pass
scan-shift              11         pass, 44 chains of the top, 56,847 flops
xcheck                  1          pass
flat-timing             1          pass, every group of both modes at SS and FF
partition-ir            357        pass, VDD 1.43% and VSS 1.18% at worst
partition-ir bad input  307        pass (the damaged grid is refused)
repeat                  216        pass, placement and routing repeat
handoff                 2          pass, 48 files listed, 0 failures
======================  =========  ====================================================

``make signoff`` ended with ``signoff: 13 passed, 0 failed``. Steps whose files were up to date from the
first run (check-final, flat-timing) took a second, since make found nothing to redo.
From the runs::

    PASS  ir           2 of 2 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 3801 s
            note: the deck ran on 243 of the die's 1215 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... synth_cells=8994 ... power_mw=354.17 period_ns=0.8138
             setup_slack_ns=0.046456 hold_slack_ns=0.007044 ...
    SIGNOFF PASS spc_top: 29 passed; not applicable: frozen, antenna,
             rebuilt, faults, record
    SIGNOFF PASS spc_chain: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record
    SIGNOFF PASS spc_basis: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The chain's own run gave setup +22.4 ps, hold +7.5 ps, 70.57 mW and 92,827 placed
cells, and the basis's run the figures of r08, since its layout is the same.

Pin width
---------

=========================================  ==================  ==================
figure                                     r08                 r09
=========================================  ==================  ==================
spc_chain M6 VDD and VSS straps            0.288 um            0.544 um
spc_basis M6 VDD and VSS straps            0.288 um            0.288 um
V6 cuts where a top M7 strap crosses a     15 (3 x 5)          25 (5 x 5)
chain pin
chain M6 resources before the              468,148             414,820
adjustment (gcell tracks)
chain M6 adjustment                        0.2                 0.1
chain M6 resources after the adjustment    360,172             363,407
chain M6 usage at global route             42.0%               37.2%
=========================================  ==================  ==================

The pair of straps keeps the middle of the 0.288 um pair, so each new strap covers
the one it replaces, and the straps' pitch of 5.4 um and every signal pin stay. The
wider straps cost 11% of M6's resources in the chain's global route, which is the
M6 track cost of the change. spc_basis keeps its pins, since its node read 1.33% in
r08.

Global route of the chain
-------------------------

With 0.2 kept back on M6 as on M3 to M5, the chain's global route with the new pins
ended with 11 gcell edges over capacity on M2 and M4 in the middle of the chain
(x 73 to 83 um, y 46 to 51 um) after four rounds of spreading, and setup at -53.4 ps
on the RLS accumulators: horizontal routes had moved down from M6. The straps
already take their tracks out of M6's resources, so M6 now keeps back 0.1. The next
global route left one edge over after the first route and none after one round of
spreading, on every layer, with setup +16.1 ps and hold +7.7 ps (r08: +16.6 and
+8.1 ps). Detailed routing started only after this route. ``make bank-paths`` read
the P bank paths on it:

=========================================  ===========  ===========
P bank paths at global route, SS (ps)      r08          r09
=========================================  ===========  ===========
read data into the bank's registers        +370.0       +364.2
read address                               +57.9        +56.1
write address                              above +61    +28.9
=========================================  ===========  ===========

Static IR drop
--------------

Sign-off's ir of spc_top at each partition node, in percent of 0.70 V. It draws each
partition's whole current at one node of its M6 pins. The partitions' powers came
from their own runs (70.76 mW a chain in r08, 70.57 mW in r09, and 59.29 mW for
u_basis in both).

==========  ================  ================  ================  ================
node        VDD r08           VDD r09           VSS r08           VSS r09
==========  ================  ================  ================  ================
u_chain0    2.33 (16.34 mV)   1.63 (11.40 mV)   1.35 (9.46 mV)    1.12 (7.86 mV)
u_chain1    2.23 (15.60 mV)   1.54 (10.75 mV)   1.41 (9.87 mV)    1.18 (8.23 mV)
u_chain2    2.17 (15.22 mV)   1.49 (10.42 mV)   1.15 (8.06 mV)    0.94 (6.58 mV)
u_chain3    2.00 (14.00 mV)   1.32 (9.25 mV)    1.30 (9.07 mV)    1.07 (7.51 mV)
u_basis     1.33 (9.34 mV)    1.33 (9.34 mV)    0.73 (5.14 mV)    0.73 (5.13 mV)
==========  ================  ================  ================  ================

Every node now reads at least 0.37% under the top's 2.0%, against the 0.15% that the
specification asks, and the VDD reading at u_chain0 fell by 4.9 mV. The
specification's estimate from the width alone was 12.8 mV (1.83%). The rest came
from the cuts: each crossing of a top M7 strap with a chain pin now holds 25 V6 cuts
instead of 15. The first trial ir run of the top on the new chain, with the chain
counted at r08's 70.76 mW, read the same nodes within 0.03 mV.

``make check-partition-ir`` draws each partition's current at its own M5 to M6 cuts
instead:

==========  ===========  ===========  ===========  ===========
region      VDD r08      VDD r09      VSS r08      VSS r09
==========  ===========  ===========  ===========  ===========
top cells   0.66         0.66         0.71         0.67
u_chain0    1.33         1.08         1.18         1.18
u_chain1    1.44         1.18         1.13         0.94
u_chain2    1.52         1.25         1.25         1.17
u_chain3    1.70         1.43         1.15         1.04
u_basis     0.71         0.70         0.47         0.47
==========  ===========  ===========  ===========  ===========

Sign-off's figure is now above the own check's at every chain, so it bounds the
distributed drop, as the specification asks. ``make test-check-partition-ir`` still
fails the copy with thin partition straps. The partitions' own drops stay within
1.0%: spc_chain VDD 0.90% and VSS 0.82% (r08: 0.92% and 0.84%), spc_basis 0.49% and
0.65% (unchanged). With them the worst sums by sign-off's figures are 2.53% on VDD and
2.00% on VSS.

DRC
---

Sign-off ran the kit's deck on the default draw of windows inside each level's
whole run, and ``--only drc --seed N`` ran seeds 2 to 5 on the trial's GDS, which is
the same layout. A chain draw covers 44 of its 216 windows, a basis draw 36 of 119
and a top draw 243 of 1,215.

==========  ===============================  ==========================================
level       draws                            result
==========  ===============================  ==========================================
spc_chain   default, 2, 3, 4, 5              no error under any draw
spc_basis   default, 2, 3, 4, 5              no error under any draw
spc_top     default, 2, 3, 4, 5              no error under any draw (seed 2 later)
==========  ===============================  ==========================================

Seed 2 of the top was started on the trial's GDS with the others, and the kernel's
out-of-memory killer ended it after about two hours together with the first run's
top. Its second start had not finished when this record was written, so the top
has four draws, not five. The M4.S.2 pair that an intermediate top of release 1.0
showed, where a top wire ends on a u_basis basis pin, was looked for by locating the
windows of each top draw with ``scripts/drc_windows.py``: seed 3 covered 191 of
u_basis's 276 basis pins, seed 4 155 and seed 5 98, and no draw found an error there.
The pins that no draw covered were not checked, and no run of the rule over the
whole die was made.

Timing
------

Flat timing of both levels, both modes at SS and FF, with each placement reading its
partition's own parasitics (``make check-flat``), worst slack in ps:

=========================  ========  ========  ========  ========
paths                       func SS   func FF   shift SS  shift FF
=========================  ========  ========  ========  ========
core_clk setup              +18.9     +229.7    +8767.4   +9150.4
core_clk hold               +19.6     +7.3      +19.6     +7.3
cfg_clk setup               +100.8    +397.9    +8814.9   +8975.8
cfg_clk hold                +36.8     +11.5     +36.8     +11.5
partition ports setup       +133.2    +448.1    +8767.4   +9150.4
partition ports hold        +85.2     +42.7     +85.2     +42.7
=========================  ========  ========  ========  ========

No group fails. Against r08 the worst setup across partition ports went from +138.9
to +133.2 ps and hold from +39.6 to +42.7 ps. ``make budget-after`` rewrote the table
after the rebudget in the budget record from this run.

Release runs
------------

``signoff run --release`` ran on the closing run's build. spc_chain gave ``SIGNOFF
PASS spc_chain: 29 passed`` and spc_basis ``SIGNOFF PASS spc_basis: 29 passed``. The
chain's first release run was ended by the out-of-memory killer beside the first
run's top and was run again. The top's release run had not finished when this record
was written, so its release verdict is not recorded.

Before and after
----------------

=================================  ======================  ======================
figure                             r08                     r09
=================================  ======================  ======================
spc_chain verdict, setup, hold     PASS, +21.4, +6.9 ps    PASS, +22.4, +7.5 ps
spc_basis verdict, setup, hold     PASS, +22.7, +7.7 ps    PASS, +22.7, +7.7 ps
spc_top verdict, setup, hold       OPEN, +58.8, +8.2 ps    PASS, +46.5, +7.0 ps
spc_top drop, sign-off VDD / VSS   2.33% / 1.41%           1.63% / 1.18%
spc_top drop, own check VDD / VSS  1.70% / 1.25%           1.43% / 1.18%
spc_chain drop VDD / VSS           0.92% / 0.84%           0.90% / 0.82%
spc_chain power                    70.76 mW                70.57 mW
spc_top power with partitions      354.66 mW               354.17 mW
flat timing, worst setup / hold    +15.8 / +6.8 ps         +18.9 / +7.3 ps
spc_chain placed cells             93,808                  92,827
spc_top placed cells               13,568                  13,521
=================================  ======================  ======================

Not run
-------

Seed 2 of the top's DRC and the top's release run had not finished when this record
was written (see above). The top's GDS was compared with the trial's with KLayout's
layout comparison, and the DEFs of every level byte by byte. The integration notes'
port budget table, insertion delays and SRAM path figures keep their r08 values and
were not measured again on this layout.

Completed later
---------------

Two runs of this record were finished in a later session, on a new machine, on the
same layout. A working build from commit 5231877 wrote the same DEF at every level as
the clean clone of r10 did, and KLayout's stream comparison (``strmcmp``) found the
two top GDS files equal. r10's layout is that of this run, since no layout input
changed between ab2d56b and r10's commit.

- The top's seed 2 DRC draw (``signoff run signoff/spc_top.toml --only drc --seed 2
  -j 6``) on the working build's GDS: ``PASS drc 3 of 3 items passed`` (1,757 s),
  on 243 of the die's 1,215 windows. ``scripts/drc_windows.py`` counts 156 of
  u_basis's 276 basis pins inside its windows. The top has now been drawn under the
  default and seeds 2 to 5, with no error.
- The top's release run: r10 ran ``signoff run signoff/spc_top.toml --release`` in
  its ``make signoff`` and gave ``SIGNOFF PASS spc_top: 30 passed``.
