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

![spc_top placed, chains left and right of the basis generator](doc/figures/spc_top_placed.png)

The picture is the placed top of run r03 (`make picture`), with the mesh
on M8 and M9 drawn over the partitions.

## Status

**Not signed off.** The RTL, the testbench, the constraints of both modes
and the flow of every level through placement land here, and the two
partitions also run through clock tree, routing and GDS. No level has had
a whole sign-off run yet. The open items, each with its figure, are in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 813.8 ps (1.2288 GHz) at SS, 5% OCV | spc_chain routed -12.9 ps (sign-off, 295 endpoints); spc_basis routed +17.5 ps (sign-off); spc_top placed +16.1 ps | r04, r03 |
| hold at FF | no negative slack | spc_chain +6.7 ps, spc_basis +7.3 ps (sign-off) | r04 |
| cycles per sample | at most 5 | 5 | bench, workload |
| longest update interval | at most 80 cycles | 80 | bench, workload |
| pin-to-pin sample latency | at most 16 cycles | 10 | bench, workload |
| update sample to new weights in use | at most 60 cycles | 55 | bench, workload |
| chain partition size | 60,000 cells planned | 77,742 synthesized, 93,275 routed | r04 |
| basis generator size | 35,000 cells planned | 21,591 synthesized, 26,634 routed | r04 |
| top's own logic | 20,000 cells planned | 9,015 synthesized | r03 |
| utilization | 66% | 66% at the floorplan; chain 73%, basis 70% after routing | r02, r04 |
| aspect ratio | chain 1.5:1, basis 1:2.5 | 1.50:1 and 1:2.45 | r02 |
| channels between partitions | at most 10 um | 8.1 to 9.9 um | r03 |
| SLVT share | at most 32% | chain 17.4%, basis 12.6%, top 3.0% | r02, r03 |
| scan chain length | at most 1,500 flops | chain 1,365 (9 chains), basis 1,245, top 780 | r02, r03 |
| static IR drop | 1.0% per partition, 2.0% at the top | spc_basis 0.49%; spc_chain 1.36% (miss, at the P banks); top not run | r04 |

Run numbers refer to `runs/README.rst`. The SRAM views are typical only,
so every figure on a path through an SRAM is an estimate.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `chain/`, `basis/`, `top/`, wrappers in `common/` |
| `models/` | behavioral models of the SRAM macros and the clock-gate cell, for simulation |
| `tb/` | the reference model and the self-checking testbench of `spc_top` |
| `designs/` | design descriptions of the three levels for sign-off |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and each level's floorplan and settings |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset, flat timing, budget table, picture |
| `signoff/` | sign-off configurations, the specification's limits and `pending` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `tools/` | the tools of the flow, their versions and options |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at
every level, the four-state reset check, the flow of every level at full
size through placement and of both partitions on through routing and GDS,
the floorplan and scan check (and its failure on a bad input), and the
early sign-off of every placed level, and ends with a line of counts. It
took 19.5 minutes at 8 threads on a clean clone. Other targets: `make synth`, `make spc_chain`,
`make spc_basis`, `make spc_top`, `make flat-timing`, `make budget-table`,
`make picture`. `THREADS` sets the thread count of the layout tools
(default 4).

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD and KLayout for pictures and
the GDS merge, Verilator, GNU make and Python 3. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
`tools/README.rst`. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`); no kit file is copied into the repository.
Build outputs go to `build/`, which may be a link to a larger disk.
