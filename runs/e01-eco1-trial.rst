e01: trial of the eco1 stage
============================

Run e01 tried the eco1 stage (``flow/eco/eco1.tcl``, method in the ECO
document) on a copy of the chain's finished database of the release 1.1
layout, built from commit abec260 at 8 threads in a working build folder. The
stage and the patched synthesis ran with two threads, outside make, with the
rules that ``eco/eco.mk`` now holds. It is a trial: the ECO's own sign-off
configuration, its top and the clean build of ``make eco`` were not made.

Synthesis of the whole patched chain gave 82,325 cells against the release's
84,342, because it took another structure for the chain's top level, so it was
used only as the source of the cones. The changed registers are the 28 new
flops of ``spc_chain_control`` and the 32 bits of ``cfg_rdata``. Their cones
end on 449 release nets and were copied as 387 cells.

Right after routing, the copied cones missed setup by 663 ps, since they are
synthesis's unsized cells. Repair on the new logic alone (start cells locked
and dont_touch, no pin swaps, rebuilt logic or cloning) sized 275 of them and
added 66 buffers. The stage's report::

    cells added 387 copied, 66 by repair
    cells removed 274
    start cells resized 0
    start cells moved 0
    nets rerouted 933
    changed registers setup slow worst slack 123.2, hold fast worst slack 13.7
    antenna violations 0
    router violations 0
    chain lengths 1369 1397 1369 1369 1369 1369 1369 1369 1361

===================================  =========  =========
figure                               before     after
===================================  =========  =========
setup worst slack, SS (ps)           +18.9      +18.5
hold worst slack, FF (ps)            +7.8       +7.8
cells, fillers aside                 94,854     95,033
longest scan chain (flops)           1,369      1,397
router violations                    0          0
===================================  =========  =========

Sign-off was run with ``--only frozen,equiv`` on a configuration in the
trial's folder (start: the release's ``final.def``; keep: ports, pins,
pin_order, outline, placement; the 274 removed gates under ``except``), with
``files.synth`` the patched synthesis::

    PASS  equiv        6 of 6 items passed, 229 s
    PASS  frozen       6 of 6 items passed, 285 s
            note: placement: frozen.except allows 274 changes

The scan shift simulation passed on the ECO netlist (9 chains, 12,341 flops)
and failed on a copy with one scan input reconnected. The four-state reset
check reads RTL only and passed on the patched RTL. Not run: the rest of
sign-off on the ECO chain, the ECO top and its flat timing, the equivalence
checker of ``make equiv`` on the ECO netlist, and DRC of the ECO GDS. Two runs
of the stage from the same inputs wrote the same DEF.
