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

Sign-off's equivalence check against the resynthesized netlist passed, and so
did its frozen check against the release layout (ports, pins, pin order,
outline and placement, with the 274 removed gates listed as exceptions). It
counts 453 cells added, 274 removed, none resized or moved, and 1,957 nets
rerouted, since the router also moves wires of neighbouring nets. No other
sign-off check was run on the ECO. The scan shift simulation passed on the ECO
netlist with the stage's chain report (9 chains, 12,341 flops), and failed as
expected on a copy with one scan input reconnected. The four-state reset check
reads RTL only, so it was run on the patched RTL, where it passed. The
repository's own equivalence run was not made on the ECO.
