# polybasite-spc

polybasite-spc is a four-chain joint multi-tone RLS spur canceller for the
receiver of a TDD handset modem. Each of four receive chains takes 16-bit
I/Q samples at 245.76 Msps and subtracts a replica of eight clock spurs and
DC-DC harmonics, whose complex weights an exponentially weighted RLS update
adapts every 15 or 16 samples. P and the weights are kept for four TDD
contexts, so every burst starts warm. The block is implemented in ASAP7 at
1.2288 GHz as the top level `spc_top` with four placements of one hardened
chain partition (`spc_chain`, the right-hand pair mirrored), one hardened
basis generator partition (`spc_basis`) and its own AXI4-Lite register file,
TDD context sequencer, retiming stations and residual power meters.

![spc_top after routing: u_basis between the four chains, the right-hand pair mirrored](doc/figures/spc_top.png)

The picture is the routed top of run r07 (`make picture`). The partitions
are drawn in one tone with their SRAM macros, the P banks at each chain's
outer edge and the tables of u_basis, and the top's own cells in the strips
and channels are coloured by unit. The supply grid is left out. A routed
chain by unit is in `doc/figures/spc_chain.png`.

## Status

**Not signed off.** The project's sign-off is the installed command
`signoff`, configured in `signoff/` for each level, and only its verdict
SIGNOFF PASS counts as signed off. In the last whole runs (r07, on the tree
of commit 8ed1dc8) `spc_chain` and `spc_basis` gave SIGNOFF PASS and
`spc_top` gave SIGNOFF FAIL on static IR drop and DRC. These items stand
open in `signoff/pending`, each with its figure:

- The IR drop of `spc_top` on VDD is 2.86% against its share of 2.0%, read
  at the centre of every chain placement. The cause is not found.
- The top's supply stacks in the north strip above u_basis have 279 V7
  enclosure errors. The cause is not found.
- The top's merged GDS has 190 M4 width errors over the P banks of the four
  chain placements, which the chain's own run on the same shapes does not
  report. The cause is not found.
- The top's level check read a failed run of `spc_chain`. The chain was run
  whole again and passed, but the top was not run again.
- The equivalence checker gives no answer on `spc_chain` after 2,357 s,
  while sign-off's own equivalence check passes.
- The testbench's `spaced` run at RTL fails in the simulator at its seed 1
  (`make bench-tones`), where the reference model sets a guard status of
  chain 1 on tones that the update schedule separates. The RTL's outputs
  match the model's, and seeds 2 to 8 and sign-off's bench pass.

The budget record holds the port slack of r07 on the first budget. The
partitions' constraints now carry the second budget, but no layout closed on
it has been timed flat yet, so the table after the rebudget has no rows.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 813.8 ps (1.2288 GHz) | setup slack at sign-off: spc_chain +14.2 ps, spc_basis +17.5 ps, spc_top +43.8 ps | r07, 8ed1dc8 |
| hold at FF | no negative slack | spc_chain +8.4 ps, spc_basis +7.3 ps, spc_top +6.3 ps | r07, 8ed1dc8 |
| flat timing, both levels, both modes, SS and FF | no negative slack | worst +10.0 ps setup and +7.4 ps hold, across partition ports +174.9 ps and +34.1 ps | r07, 8ed1dc8 |
| cycles per sample | at most 5 | 5 | r07, 8ed1dc8 (bench workload) |
| longest update interval | at most 80 cycles | 80 | r07, 8ed1dc8 (bench workload) |
| pin-to-pin sample latency | at most 16 cycles | 10 | r07, 8ed1dc8 (bench workload) |
| update sample to new weights in use | at most 60 cycles | 55 | r07, 8ed1dc8 (bench workload) |
| chain partition size | 60,000 cells estimated | 77,738 synthesized, 92,263 placed | r07, 8ed1dc8 |
| basis generator size | 35,000 cells estimated | 21,582 synthesized, 25,095 placed | r07, 8ed1dc8 |
| top's own logic | 20,000 cells estimated | 9,041 synthesized, 13,173 placed | r07, 8ed1dc8 |
| whole design | about 300,000 placed cells, 25 SRAM macros | 407,320 placed cells, 25 SRAM macros | r07, 8ed1dc8 |
| utilization | 66% | 66% at the floorplan, chain 73% and basis 70% after routing | r07, 8ed1dc8 |
| aspect ratio | chain 1.5:1, basis 1:2.5 | 1.50:1 and 1:2.50 (cores) | r07, 8ed1dc8 |
| channels between partitions | at most 10 um | 8.1 to 9.9 um | r07, 8ed1dc8 |
| SLVT share | at most 32% | chain 6.0%, basis 5.0%, top own cells 2.3% after routing | r07, 8ed1dc8 |
| scan chain length | at most 1,500 flops | chain 1,365 (9 chains), basis 1,245, top 780 | r07, 8ed1dc8 |
| static IR drop | 1.0% per partition, 2.0% at the top | spc_chain 0.92%, spc_basis 0.49%, spc_top 2.86% on VDD (miss) and 1.46% on VSS | r07, 8ed1dc8 |
| DRC and LVS | no error beyond a stock block's | partitions clean, spc_top 279 V7 enclosure and 190 M4 width errors (misses), LVS clean | r07, 8ed1dc8 |
| gate-level runs | pass from random starts | pass at every level | r07, 8ed1dc8 |
| equivalence | last netlist equal to RTL | sign-off's check passes at every level, and the equivalence checker proves spc_basis and spc_top and leaves spc_chain undecided | r07, 8ed1dc8 |

Run numbers refer to `runs/README.rst`, where each run has its record. The
size estimates of the requirements were exceeded: a chain synthesizes to
77,738 cells against the 60,000 estimated. The specification corrects the
planned size at K = 8 (Floorplan), which the requirement of 25 SRAM macros
fixes, since 4 x K/2 P banks, eight quarter-wave tables and the context
table give 25 macros at K = 8 alone. The RTL is built and simulated at K = 8
only (specification, Function). The SRAM views are typical only, so every
figure on a path through an SRAM is an estimate, and so are the SRAM powers
(2.0 mW for each 64x64 bank, 1.5 mW for each 128x64 and 256x32 macro) that
the IR drop rests on.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `chain/`, `basis/`, `top/`, wrappers in `common/` |
| `models/` | behavioral models of the SRAM macros and the clock-gate cell, for simulation |
| `tb/` | the reference model and the self-checking testbench of `spc_top`, and in `tb/reach` the assertion modules for argued mutant survivors |
| `designs/` | design descriptions of the three levels for sign-off |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and each level's floorplan and settings |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, scan shift, hand-off), flat timing, budget table, pictures, content stamps |
| `signoff/` | sign-off configurations, the specification's limits and `pending` |
| `doc/` | specification, interface, design review, integration notes and the budget record |
| `runs/` | run table and records |
| `tools/` | the tools of the flow, their versions and options |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at every level, the four-state reset check, the flow of every level
at full size through routing, fill and GDS (the partitions, their views,
then the top), the equivalence checker on each level's last netlist, the
bench runs with the assertions for argued mutant survivors, the
checks of the finished databases, of the hand-off views against their
manifest, of the floorplan, threshold and scan targets and the scan shift
simulation (each also on a damaged input, which it must reject), and the early sign-off of every placed level, and ends
with a line of counts. A step whose miss `signoff/pending` lists under its
own key is reported as that miss. It took 38 minutes at 8 threads on a
clean clone.

`make signoff` builds every level to GDS, runs the whole sign-off of
`spc_chain`, `spc_basis` and then `spc_top`, and the project's own checks.
`make handoff` gathers the views for chip integration in `build/handoff`
and checks them against the manifest in the integration notes
(`make check-handoff`). Other targets: `make synth`, `make final-spc_chain`,
`make final-spc_basis`, `make final-spc_top`, `make views`,
`make flat-timing`, `make budget-table`, `make port-timing`,
`make budget-after`, `make equiv`, `make scan-shift`, `make check-final`,
`make picture`, and `make bench-tones`, which runs the testbench at RTL at
other values of K. `make reach-assertions` runs every run of the testbench
at RTL with the assertion modules of `tb/reach` bound in, which rule out the
states in which argued mutant survivors would differ, and
`make test-reach-assertions` shows each of them failing on a patched copy
of the RTL (about 11 s each at `make -j 2`). `THREADS` sets the thread
count of the layout tools (default 8, at which every recorded run was
made). The chain's placement and detailed routing give the same databases
run twice and at 4 threads (`make repeat-check`).

A stage is rebuilt when the content of the repository files that it reads
changes, not their dates, because it depends on a content stamp of them in
`build/stamps`. A build folder returned from another checkout is therefore
reused as it stands.

Tools needed: the sign-off command `signoff`, KLayout with its Python
module for the GDS merge and the pictures, Verilator, GNU make, Tcl and
Python 3. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the
repository. Build outputs go to `build/`, which may be a link to a larger
disk.
