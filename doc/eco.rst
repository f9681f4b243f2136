Functional ECOs
===============

A functional ECO changes what the released chain partition does without a new
netlist. The release's RTL, scripts and routed database stay as they are. The
change stands as patches in ``eco/NAME``, and a stage script edits a copy of the
release's finished database (``final/final.odb``): it inserts only the logic that
the change needs, removes the gates that the change leaves without a load, and
routes the changed nets again. A whole new synthesis is not taken, because it
picks another structure (for eco1 the patched chain synthesizes to 2,017 cells
fewer than the release), and taking it would undo the layout.

The first ECO, eco1, makes a read of WEIGHT_k.im return the imaginary part
captured with the last read of WEIGHT_k.re, as the interface specification
describes in its section on requests that meet.


Deriving the inserted cells
---------------------------

No tool computes the functional patch, so the inserted cells are taken from a
synthesis of the patched RTL. The method below works for any change that adds
registers or changes the next state of existing ones.

1. Apply the patches to a copy of the sources (``make eco1-source``) and
   synthesize the whole patched chain with the project's synthesis script and
   the release's settings. The synthesis keeps register names, so every
   register of the patched netlist that the release also has carries the same
   name, and both netlists keep each register at the polarity of the RTL.
2. List the changed registers: every new register, and every existing register
   whose next state changes. The list is read from the RTL patch and given as
   name patterns.
3. From the D pin of each listed register, walk the fan-in cone back through
   the patched netlist. A walk stops at a register or a port that exists by
   name in the release database, and at a new register. The gates passed on
   the way form the cone. Gate and net names of the two netlists don't match,
   so nothing else is paired.
4. Map each net of the cone to the release database. A net driven by a release
   register or a port becomes the release net on that register's output pin or
   on the port. A net driven by a gate of the cone or by a new register becomes
   a new net.
5. Write the copies as a list: each gate of the cone and each new register with
   its master and its pins' nets, and for each changed existing register the
   new net of its D pin.

Gates are named ``eco1_cell_N`` and their nets ``eco1_net_N``. New registers
keep their RTL names, so that the equivalence check pairs them with the
resynthesized netlist. A copied cell with two outputs keeps an output that the
cones don't read open. ``scripts/eco_cones.tcl`` does steps 3 to 5 on the
release database and writes the list.

For eco1 the changed registers are the three new registers of
``spc_chain_control`` and all 32 bits of its ``cfg_rdata``. The imaginary answer
feeds bits 0 to 23 directly and bits 24 to 31 through its sign, so every bit's
next state changes. ``cfg_err`` and ``cfg_ack`` keep theirs.

=============================== ===== ===========================================
register                        bits  cone
=============================== ===== ===========================================
``captured_imaginary``          24    weight read decode, weight_in_use mux
``last_read_tone``              3     weight read decode, cfg_addr[5:3]
``last_read_real``              1     weight read decode, cfg_addr[2]
``cfg_rdata`` (D reconnected)   32    whole read answer, captured-part select
=============================== ===== ===========================================

The cones end on 449 release nets. They are the outputs of ``weight_in_use`` in
the replica engine (384 bits), the request registers of the chain's ports
(``core_cfg_req``, ``core_cfg_we``, ``core_cfg_addr``), the control registers
that the read answer returns (``p_init``, ``status``, ``updates``, ``forget_m``,
``cancel_en``, ``adapt_en``) and the port block's ``reset_n``. The copies are 387
cells, of which 28 are registers.


The ECO stage
-------------

The stage script (``flow/eco/eco1.tcl``) runs in one session of the layout tool
at the slow and fast corners, with the flow's settings for the chain.

The release database is read and extracted, and setup at the slow corner and
hold at the fast corner are reported as the figures before the change. Fillers
are removed, and the place, status and master of every remaining cell are
recorded. The scan chains are walked back from each ``scan_out`` port and
recorded too. An incremental global route session is then opened, so that the
router updates the routes of every net that the edits touch.

The copied cells are created and wired from the list, and the changed
registers' D pins are moved onto their new nets. The release gates of the old
cones are then swept: starting from the old D nets, a gate whose outputs drive
nothing is removed, and its input nets are visited in turn. Registers, clock
gates and macros are never removed. The new registers are swapped for scan flops
in the way that the scan stage swaps every flop, and their scan enable joins the
net of the first changed register.

Each new cell is first placed at the mean place of the placed pins on its nets,
over a few rounds, so that cells between new cells settle as well. Every start
cell is set to LOCKED, the detailed placer legalizes the new cells into free
sites, and the start cells are set back to PLACED. Each new flop takes the clock
leaf net of the nearest changed register, which runs on the same ungated clock.
The new flops are stitched into the chain of the release flop nearest to them,
directly after that flop, in a walk from each flop to its nearest neighbour.
The chain must stay at or under 1,500 flops.

Timing is then repaired on the new logic alone. Start cells stay locked and are
marked dont_touch, and so are the start nets whose pins did not change. Design
rules are repaired first, then setup with the flow's 10 ps margin and hold with
its 8 ps margin. Setup repair may size, buffer and change the threshold of the
new cells, but may neither swap pins, rebuild logic nor clone gates, so that
the copies keep the synthesized structure. The new cells are legalized again.

The wires of every net that the stage could change are destroyed, the
incremental global route session is closed, and the detailed router routes
those nets. The rows are filled, supplies are connected, and placement,
antennas and routing are checked as the finish stage checks them. The stage
writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``, reports
timing after the change for the whole chain and for the changed registers
alone, and writes the figures of the change and the new chain report.


Results of eco1
---------------

The figures below are those of the trial run e01 (``runs/e01-eco1-trial.rst``),
in which the stage ran with two threads on the chain database of the release 1.1
layout. The patched chain took 3.4 minutes to synthesize, the derivation 4
seconds and the stage 137 seconds.

=========================================== ============ ==========
figure                                      before       after
=========================================== ============ ==========
setup worst slack, slow (ps)                18.9         18.5
hold worst slack, fast (ps)                 7.8          7.8
setup worst slack at changed registers (ps)              123.2
hold worst slack at changed registers (ps)               13.7
cells (fillers aside)                       94,854       95,033
cells added, copied                                      387
cells added, repair buffers                              66
copied cells resized by repair                           275
release cells removed                                    274
release cells moved or resized                           0
nets whose wires the stage destroyed                     933
router violations                           0            0
antenna violations                          0            0
longest scan chain (flops)                  1,369        1,397
=========================================== ============ ==========

The worst paths of the whole chain lie in the RLS lane multipliers before and
after the change, and their slack moves by under 0.5 ps through the new wires
beside them. The worst hold slack of 7.8 ps was already under the 8 ps margin
in the release, on a multiplier register that the ECO does not touch. The 28
new flops join chain 1, after ``u_control.cfg_rdata[2]``. Two runs of the stage
from the same inputs wrote the same DEF.

The stage of the closing run r10 (``make signoff`` from a clean clone, which builds
the ECO with ``make eco``) wrote the same figures.


Sign-off of eco1
----------------

The ECO has two configurations of its own, ``signoff/spc_chain_eco1.toml`` and
``signoff/spc_top_eco1.toml``. Both include the release's locked limits, read the
patched RTL of ``build/eco/eco1/src`` (``designs/spc_chain_eco1.json`` and
``designs/spc_top_eco1.json``, whose bench adds the ``weight_pairs`` run). The
ECO's ``[frozen]`` table is that of ``spc_chain_eco1``, whose layout the stage
changes.

``spc_chain_eco1`` takes the release's ``final.def`` as its start and keeps ports,
pins, pin order, outline and placement. Its ``except`` list names the 274 release
gates that the stage removed, since their names come from the release's synthesis
and repairs (``build/eco/eco1/frozen_except.toml``, written from the stage's
report). Its goals are the ECO's own: at most 600 cells added, none moved, and at
most 2,500 nets rerouted. Its equivalence check reads the synthesis of the whole
patched chain, and its rtl, bench and mutant checks the patched RTL.

``spc_top_eco1`` reuses the top's own layout as it stands, since the chain's LEF
does not change. It reads the GDS of the top with the ECO chain merged in, the ECO
chain's timing views (each corner written in a session of its own) and the patched
RTL. It has no ``[frozen]`` table, because its layout is the release's top
``final.def`` itself, and a start copied from that file leaves the check nothing to
compare. ``make eco1-top-frozen`` checks instead that the top cell's own shapes and
placements in the merged GDS are the release's. The check of its levels reads the
ECO chain's run (``report`` of its ``spc_chain`` macro).

A first whole run of ``spc_chain_eco1`` in a working build failed on parasitics,
power and ir: the stage had created the new flops under their netlist names with
bare brackets, which the DEF then wrote as bus bits, so sign-off's extraction left
67 nets around them with partial parasitics. The stage now stores a new register's
name with its brackets escaped, as the netlist reader stores the release's names,
and those three checks pass.

In r10, ``spc_chain_eco1`` gave SIGNOFF OPEN with 28 checks passed and mutants open
on the tool row of ``signoff/pending``. Its frozen check and goals read::

    PASS  frozen       6 of 6 items passed
            ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            placement 0 changes, listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 274 changes
            cells_added 453, cells_removed 274, cells_resized 0, cells_moved 0,
            nets_rerouted 1957
    PASS  goals        cells_added 453 (at most 600), cells_moved 0 (at most 0),
                       nets_rerouted 1957 (at most 2500), die_area_um2 20426

Sign-off counts 1,957 nets rerouted against the stage's 933 nets whose wires were
destroyed, because the router also moves wires of neighbouring nets. Setup at SS is
+21.9 ps and hold at FF +7.5 ps (release 1.1: +22.4 and +7.5 ps), the chain's drop
VDD 0.90% and VSS 0.82%, and its power 70.65 mW (70.57 mW).

The mutant check catches 25 of its 30 drawn mutants, against 85%, and 19 of 20 in
control logic. The numbers below are those of r10. On the RTL of release 1.3, which
is written for every tone count, the draw has the same survivors under other
numbers: 0, 4, 27 and 30 for the release's, and 28 for the capture bit below. Four survivors are those of the release's draw (spc_chain 0, 4, 26
and 28 in the specification's verification section, here numbered 0, 4, 26 and
29). The fifth, mutant 27, sets bit 0 of ``u_control.captured_imaginary`` at reset.
No output can show that bit, because the same reset clears ``last_read_real``, and
the capture is selected only after a WEIGHT_k.re read, which writes it again.
Sign-off's prover gives each mutant proof 20 CPU seconds, also with
``patience = 5`` (tried in a working run), and left it undecided, so it counts as a
survivor. ``make eco1-mutant-proof`` builds a miter of ``spc_chain_control`` and a
copy with the mutant's patch (``tests/cases/mutants/spc_chain_eco1_28.patch``) from
a start of zeros with every input free, and proves it by property directed
reachability in 7 s; ``make test-eco1-mutant-proof`` shows the same proof finding a
capture that inverts a bit. The row ``spc_chain_eco1:mutants:all`` of
``signoff/pending`` starts with 'tool:', and ``spc_top_eco1:levels`` follows from
it, since the top's level check needs the chain's run to say PASS. The ECO is
therefore not signed off.

``spc_top_eco1`` gave SIGNOFF FAIL in r10, with 28 checks passed. Its frozen check
stopped with ``frozen.start is the final layout itself``. That configuration held a
``[frozen]`` table whose start was a copy of the release's top DEF, which is also
its ``files.def``, so the table asked for a comparison of a file with itself. The
table has since been removed, with the pending row that listed it. ``make
eco1-top-frozen`` compares the shapes and placements that the top cell holds itself
in the ECO top's merged GDS with the release's top GDS (15 layers and 1,031,892
placements, equal in r10), and ``make test-eco1-top-frozen`` shows the same
comparison failing on the ECO chain against the release's chain. Every other check of ``spc_top_eco1`` passed: the top keeps +46.5 ps of
setup and +7.0 ps of hold, reads 354.50 mW, its worst partition node drops VDD 1.63%
and VSS 1.18% (the release's figures to 0.01 mV), its draws catch 27 of 30 and 17 of
20 mutants, and DRC under the default draw found no error.

The project's own checks run on the ECO's views in ``make signoff`` and in CI (``make
eco1-checks``): check_final on the ECO database, scan shift through the ECO chain
(9 chains, 12,341 flops) and through the top with four ECO chains (44 chains, 56,959
flops), the four-state reset check on the patched RTL and with the ECO chain's routed
netlist in all four placements (scan_out left out, since the last flop of each chain
holds an unreset data register in the netlist; ``make test-eco1-xcheck`` fails on a
copy whose ``out_valid`` register lost its D net), flat timing of the top with the
ECO chain in both modes at SS and FF (``doc/eco1_ports.rst`` holds its port slack
table), the partition drop check from the ECO runs, and ``make eco1-handoff``, the
hand-off folder with the ECO's views.

``make eco1-equiv`` proves the ECO chain's routed netlist equal to the patched RTL
in the three jobs that ``make equiv-spc_chain`` runs for the release: the chain with
its multipliers as boxes against the reference written from ``build/eco/eco1/src``,
each of the ten multiplier modules of the patched synthesis alone, and the ECO
stage's ``final.v`` against that synthesis. CI runs it after the ECO's other steps,
with ``make test-eco1-equiv``, which changes the first XOR2 cell of ``final.v`` into
an XNOR2 and passes only if the layout's job rejects it. At commit b78a1d8, ``make
EQUIV_THREADS=4 eco1-equiv test-eco1-equiv`` on the build of r10 (its ECO files
passed to make with ``-o`` so that they were read as built, and ``ECO1_EQUIV`` set
to a folder outside that build) gave EQUIVALENT (exit 0) in every job, in 45 s
(11 s for the chain's job, 13 s for the module jobs and 19 s for the layout's), and
NOT-EQUIVALENT (exit 1) on the changed gate in 11 s.
