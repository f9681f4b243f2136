r10: release 1.2, the release's levels and the ECO eco1
=======================================================

Run r10 is the closing run of release 1.2: ``make signoff`` from a clean clone at
commit b23da1f, into an empty build folder, at 8 threads, on a new machine. It
builds the release's three levels and then the ECO eco1 (``make eco``), signs off
five configurations (spc_chain_eco1, spc_basis, spc_top_eco1, spc_chain, spc_top),
and runs the project's own checks on the release's views and on the ECO's. Each
level with rows in ``runs/signoff.csv`` ran with the release bars (``--release``);
the two ECO configurations, which had no rows, ran with ``--record`` instead, since
sign-off refuses the two flags together.

The release's layout is that of release 1.1: the DEF of every level equals the one
that a working build of commit 5231877 wrote on the same machine byte for byte, and
KLayout's stream comparison (``strmcmp``) found the two top GDS files equal.

A first start of ``make signoff`` in a clone at 4d61cfc ended its ECO chain step in 1
s, because that commit gave a configuration without rows both ``--release`` and
``--record``, which sign-off refuses. It was stopped, ``scripts/signoff.sh`` was
corrected (b23da1f), and r10 was started again in a new clone with an empty build
folder.

Verdicts
--------

======================  =========  ====================================================
step                    time (s)   result
======================  =========  ====================================================
build                   279        the release's three levels to GDS and their views
build-eco1              114        ``make eco``: patched synthesis, cones, eco1 stage
spc_chain_eco1          1,546      SIGNOFF OPEN, 28 passed, open: mutants (--record)
spc_basis               505        SIGNOFF PASS, 29 passed (--release)
spc_top_eco1            1,771      SIGNOFF FAIL, 28 passed, failed: frozen, open:
                                   levels (--record)
spc_chain               1,511      SIGNOFF PASS, 29 passed (--release)
spc_top                 1,764      SIGNOFF PASS, 30 passed (--release)
check-final             8          pass
check-levels            3          pass
scan-shift              7          pass, 44 chains of the top, 56,847 flops
xcheck                  0          pass
flat-timing             51         pass, every group of both modes at SS and FF
partition-ir            228        pass, VDD 1.43% and VSS 1.18% at worst
partition-ir bad input  195        pass (the damaged grid is refused)
repeat                  86         pass, placement and routing repeat
handoff                 31         pass, 48 files listed, 0 failures
eco1-check-final        5          pass
eco1-scan-shift         5          pass, 9 chains and 12,341 flops; top 44 chains and
                                   56,959 flops
eco1-xcheck             2          pass, patched RTL and ECO chain netlist
eco1-xcheck bad input   2          pass (a lost reset of out_valid is found)
eco1-flat-timing        44         pass, with ``doc/eco1_ports.rst`` written again
                                   (unchanged)
eco1-partition-ir       207        pass, the same figures as the release's to 0.01 mV
eco1-pairs              1          pass on the patched RTL
eco1-pairs-release      1          pass (the case fails on the release's RTL)
eco1-mutant-proof       8          pass, mutant 27 proved equal
eco1-mutant-proof bad   2          pass (the inverted capture is found)
eco1-handoff            13         pass, 48 files listed, 0 failures
======================  =========  ====================================================

``make signoff`` ended with ``signoff: 25 passed, 2 failed`` (``failed:
signoff-spc_chain_eco1 signoff-spc_top_eco1``). The three levels of the release gave
SIGNOFF PASS under the release bars, with the same figures as r09: spc_chain +22.4
ps setup and +7.5 ps hold, 70.57 mW; spc_basis +22.7 and +7.7 ps, 59.29 mW; spc_top
+46.5 and +7.0 ps, 354.17 mW, drop VDD 1.63% and VSS 1.18%. Their record checks
passed against the rows of r09. The mutant draws of the release's levels caught 26
of 30 and 19 of 20 (spc_chain), 28 and 14 (spc_basis) and 27 and 17 (spc_top). The
ECO top's own-layout comparison (``make eco1-top-frozen``) and its bad input were
added after this run (commit beb8182); run afterwards on this run's build from a
checkout of that commit, they gave ``FROZEN PASS spc_top: 15
layers and 1031892 placements unchanged`` and, for the chain, ``FROZEN FAIL
spc_chain: 6 differences``.

The ECO's verdicts
------------------

``spc_chain_eco1`` gave ``SIGNOFF OPEN spc_chain_eco1 (not signed off): 28 passed;
open: mutants``. Its draw over all modules catches 25 of 30 against 85%. The new
survivor, mutant 27, sets bit 0 of ``u_control.captured_imaginary`` at reset, which
no output can show; sign-off's prover gives each proof 20 CPU seconds and left it
undecided. ``make eco1-mutant-proof`` proves it (7 s), and the pending list holds it
as a tool row. The control draw catches 19 of 20.

``spc_top_eco1`` gave ``SIGNOFF FAIL spc_top_eco1 (not signed off): 28 passed;
failed: frozen; open: levels``. The frozen check stopped with ``frozen.start is the
final layout itself``: the ECO leaves the top's layout as it is, so the start DEF and
the layout are equal, and the check refuses to compare them. The pending list now
holds it as a tool row, and ``make eco1-top-frozen`` stands in (below). A later
``--only frozen,levels`` run of the configuration in a working build gave both
checks as OPEN on their rows. The level check is open because the ECO chain's run is
OPEN. Every other check passed, among them mutants (27 of 30 and 17 of 20), drc, ir,
power and slack.

The frozen check of the ECO chain and its goals::

    PASS  frozen       6 of 6 items passed
            ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            placement 0 changes, listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 274 changes
    PASS  goals        4 of 4 items passed
            die_area_um2 20426 (at most 20430), cells_added 453 (at most 600),
            cells_moved 0 (at most 0), nets_rerouted 1957 (at most 2500)

The ECO
-------

The eco1 stage (``flow/eco/eco1.tcl``, method in the ECO document) on the release's
routed chain, as ``make eco`` ran it in this run:

===========================================  ============  ============
figure                                       release 1.1   eco1
===========================================  ============  ============
cells added (copied, repair buffers)                       453 (387, 66)
release cells removed                                      274
release cells moved                                        0
release cells resized                                      0
copied cells sized by repair                               275
nets whose wires the stage destroyed                       933
nets rerouted, as sign-off counts them                     1,957
router and antenna violations               0             0
longest scan chain (flops)                  1,369         1,397
stage's setup worst slack, SS (ps)          +18.9         +18.5
stage's hold worst slack, FF (ps)           +7.8          +7.8
changed registers, setup SS / hold FF (ps)                +123.2 / +13.7
sign-off setup, SS (ps)                     +22.4         +21.9
sign-off hold, FF (ps)                      +7.5          +7.5
sign-off power (mW)                         70.57         70.65
sign-off drop VDD / VSS                     0.90 / 0.82%  0.90 / 0.82%
placed cells                                92,827        93,006
===========================================  ============  ============

The top with four ECO chains keeps the top's sign-off slack (+46.5 ps setup at SS,
+7.0 ps hold at FF) and reads 354.50 mW (354.17 mW). Sign-off's ir of the top at
each partition node, in percent of 0.70 V:

==========  ================  ================  ================  ================
node        VDD r09           VDD r10 eco1      VSS r09           VSS r10 eco1
==========  ================  ================  ================  ================
u_chain0    1.63 (11.40 mV)   1.63 (11.41 mV)   1.12 (7.86 mV)    1.12 (7.87 mV)
u_chain1    1.54 (10.75 mV)   1.54 (10.76 mV)   1.18 (8.23 mV)    1.18 (8.24 mV)
u_chain2    1.49 (10.42 mV)   1.49 (10.43 mV)   0.94 (6.58 mV)    0.94 (6.59 mV)
u_chain3    1.32 (9.25 mV)    1.32 (9.26 mV)    1.07 (7.51 mV)    1.07 (7.51 mV)
u_basis     1.33 (9.34 mV)    1.33 (9.34 mV)    0.73 (5.13 mV)    0.73 (5.14 mV)
==========  ================  ================  ================  ================

The ECO raises each chain's power by 0.08 mW, and every node keeps at least 0.37%
under the top's 2.0%.

Flat timing of the top with the ECO chain in all four placements (``make
eco1-check-flat``), worst slack in ps:

=========================  ========  ========  ========  ========
paths                       func SS   func FF   shift SS  shift FF
=========================  ========  ========  ========  ========
core_clk setup              +18.5     +229.1    +8767.7   +9150.1
core_clk hold               +19.6     +7.3      +19.6     +7.3
cfg_clk setup               +100.8    +397.9    +8814.9   +8975.8
cfg_clk hold                +36.8     +11.5     +36.8     +11.5
partition ports setup       +134.4    +447.9    +8767.7   +9150.1
partition ports hold        +86.2     +42.8     +86.2     +42.8
=========================  ========  ========  ========  ========

No group fails. Against the release (r09, and again r10's ``make check-flat``) the
worst functional setup moves from +18.9 to +18.5 ps and the partition ports' from
+133.2 to +134.4 ps; hold is unchanged.

The port slack table with the ECO chain is ``doc/eco1_ports.rst`` (``make
eco1-ports``).

Own checks
----------

The own checks on the ECO's views passed (table above). Scan shift passed through
the ECO chain's 9 chains (the longest 1,397 flops, with the 28 new flops in chain 1)
and through the top with four ECO chains. The four-state reset check passed on the
patched RTL and on the top with the ECO chain's routed netlist in all four
placements, in which scan_out is left out, since the last scan flop of each chain
holds an unreset data register; its bad input, a copy whose ``out_valid`` register
lost its D net, fails with ``out valid xxxx``. ``make eco1-partition-ir`` read the
ECO's runs and gave the release's figures: VDD at worst 1.43% (10.02 mV at
u_chain3) and VSS 1.18% (8.29 mV at u_chain0). The ECO's hand-off folder holds the
48 files of the manifest, with the top's GDS and the chain's netlist, timing views,
parasitics and constraints taken from the ECO.

Release runs
------------

The release's three levels ran with the release bars inside ``make signoff`` (table
above): ``SIGNOFF PASS spc_chain: 29 passed``, ``SIGNOFF PASS spc_basis: 29
passed`` and ``SIGNOFF PASS spc_top: 30 passed``, each with its record check
passed. The last is the top's release verdict that r09 did not reach.

The ECO's configurations ran with ``--record`` in ``make signoff``, and their rows
were committed unchanged (b548f67). ``signoff run --release`` then ran on r10's
build, each into a folder of its own and with 4 threads and a higher out-of-memory
score, beside the later steps of r10: the chain's in r10's clone, once r10 had
written its rows, and the top's from a checkout of b548f67, which also holds the
tool row of its frozen check:

==================  ===================================================================
configuration       release verdict
==================  ===================================================================
spc_chain_eco1      ``SIGNOFF FAIL spc_chain_eco1 (not signed off): 29 passed; failed:
                    mutants`` (record 18 of 18 passed)
spc_top_eco1        ``SIGNOFF FAIL spc_top_eco1 (not signed off): 29 passed; failed:
                    frozen, levels`` (record 19 of 19 passed)
==================  ===================================================================

Under the release bars an open item fails, so the tool rows of the pending list
fail both ECO configurations. Every other check of both passed.

Not run
-------

The repository's own equivalence run (``make equiv``) was not made on the ECO
netlist; sign-off's equivalence check against the patched synthesis passed. The
ECO's DRC was judged only under sign-off's default draw at each ECO level.

Later change
------------

After this run the ``[frozen]`` table of ``signoff/spc_top_eco1.toml`` was removed,
with the row ``spc_top_eco1:frozen:run`` of the pending list. Its start was a copy
of the release's top DEF, which is also the configuration's ``files.def``, so the
table asked sign-off to compare a layout with itself. The ECO's frozen table is that
of ``spc_chain_eco1``, and ``make eco1-top-frozen`` remains the check of the top's
own layout. The record above stays as the run gave it.
