r07: whole sign-off of every level, and flat timing
===================================================

Each level ran through ``signoff run`` whole, the partitions first, one run
at a time at ``-j 8``, on the databases that the flow of r05 and r06 left,
then flat timing of both levels (``make flat-timing``). The top's grid was
changed twice within the run, as below, and its last whole run is the one
reported.

spc_basis
---------

::

    SIGNOFF PASS spc_basis: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.017481 hold_slack_ns=0.007311
    power_mw=59.182 synth_cells=21582

The first whole run failed on two inputs left unread (the two low bits of
the byte address, which no register uses), now allowed with that reason,
and on the gate-level runs, whose chains fired an assertion at time 0. The
chain's assertions now wait for a first reset, and the bench judges outputs
and AXI4-Lite responses only once a reset has acted, since the gate-level
runs start from random and all-ones states.

spc_chain
---------

The first whole run failed on eight unread inputs (the top byte of
``cfg_wdata``, which no chain register uses, now allowed with that reason)
and on the gate-level runs, whose netlist showed a valid output in cycle 1,
before any reset. The second failed only on the gate-level runs again, this
time on the bench's AXI4-Lite check before reset. With the bench corrected
the third run passed every gate-level item and failed only on the pending
row that had been kept for them; the last run, without that row::

    SIGNOFF PASS spc_chain
    figures: setup_slack_ns=0.014245 hold_slack_ns=0.008419
    power_mw=70.857 synth_cells=77738
    drop: 0.92 % (VDD), 0.83 % (VSS)

Between the second and third runs, a repeat of the gate-level workload run
rebuilt by hand from sign-off's own commands had read a cancellation depth
of 12.6 dB on chain 1 from random starts 2 and 3; the whole runs, which
build the bench themselves, pass all eighteen gate-level items. The
difference between the two was not found.

The equivalence checker (``make equiv``) proves spc_basis (7 s) and spc_top
(3.5 s) equal to their RTL and rejects a netlist with one gate changed. On
spc_chain it gives no answer after 2,357 s, also on the synthesized netlist:
36 to 39 points at bits 20 to 24 of ``partial[3]`` in the lane multipliers
stay undecided. Sign-off's own equivalence check passes on the chain.

spc_top
-------

The first whole run, on the grid of r06::

    SIGNOFF FAIL spc_top (not signed off): 24 passed; failed: structure,
    crossings, ir, drc, levels
    fail drop/VDD: 5.7583 % (at most 2), 40.3 mV at u_chain0
    fail drop/VSS: 6.3391 % (at most 2), 44.4 mV at rebuffer3798
    fail rule/V6.S.1-2-3: 60574 of 'Min. spacing between V6 : 45nm'
    fail rule/M6.W.2: 933 of 'Max. vertical width of M6 : 640nm'
    fail rule/M4.W.3: 190 ...

The six AXI4-Lite protection inputs, which the interface ignores, are now
allowed unread; the two clocks are declared related (cfg_clk is core_clk
divided by two), and the resets' synchronizers and the scan data into the
partitions are listed as crossings. The M7 straps over the partitions went
from 10.8 to 5.4 um, every M6 strap pair of a partition, and the mesh on M8
and M9 from 12 to 6 um with its rails evenly spaced; the stacks from M5 to
M8 keep their M6 pads at the minimum width and their cuts at a 0.1 um
pitch. A first try at a 4 um mesh left 360 router spacing violations
between the rails. VSS still dropped 6.4% at the rows beside the halo
between the east chains, which the top's M5 straps did not reach, since
their blockage covered the whole halo; it now covers half of it. An
``--only ir`` run of that grid read 0.31% and 0.46%, but without the bench's
activity, so it says little.

The last whole run::

    SIGNOFF FAIL spc_top (not signed off): 26 passed; failed: ir, drc;
    open: levels
    fail drop/VDD: 2.8581 % (at most 2), 20 mV at u_chain0
    fail rule/V7.M7.EN.1: 279 of 'Min. enclosure of V7 by M7 on at least
         two opposite sides : 11nm' at (252.67, 268.83) in spc_top ...
    fail rule/M4.W.3: 190 ... [open]
    figures: setup_slack_ns=0.043805 hold_slack_ns=0.006312 power_mw=355.01

The drop of VDD is read at the node of each chain placement's centre (20 mV
on all four, 8.8 mV at u_basis), while the top's own cells drop at most
8.6 mV (1.23%) and VSS 1.46%. The V7 errors sit in the north strip, in the
top's own supply stacks; they came with the stacks' new cut pitch and
minimum-width pads, and stayed when the M7 pads got their own width back. The M4
width errors lie over the P banks of every chain placement, on the pads of
the cuts from the banks' M5 straps onto their M4 pin rails, which the
chain's own run on the same shapes does not report. The causes of these
three were not found in this run; they stay in ``signoff/pending``. The
level check read spc_chain's run of that time, which had failed on its
pending row; spc_chain passed whole afterwards, and the top was not run
again.

Flat timing
-----------

On the top of the last run, with each chain placement and u_basis reading
its own partition's parasitics, at SS and FF in both modes: worst setup
+10.0 ps (inside each chain, a lane multiplier's first stage), worst hold
+7.4 ps (inside u_basis); across the partition ports +174.9 ps setup and
+34.1 ps hold. The tables are in the budget record.

Before and after
----------------

==========================  =============  ==============
                            r04 to r06     r07
==========================  =============  ==============
spc_chain setup SS          -12.9 ps       +14.2 ps
spc_chain drop              1.36%          0.92%
spc_basis verdict           not run whole  PASS
spc_chain verdict           not run whole  PASS
spc_top setup SS            not routed     +43.8 ps
spc_top drop                not run        2.86% (VDD)
flat timing                 placed, ideal  +10.0 / +7.4 ps
==========================  =============  ==============
