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

The picture is the routed top of run r09 (`make picture`), whose layout r10 built again unchanged. The partitions
are drawn in one tone with their SRAM macros, the P banks at each chain's
outer edge and the tables of u_basis, and the top's own cells in the strips
and channels are coloured by unit. The supply grid is left out. A routed
chain by unit is in `doc/figures/spc_chain.png`.

## Status

**Release levels signed off; the ECO eco1 is not.** The project's sign-off is the
installed command `signoff`, configured in `signoff/` for each level, and only its
verdict SIGNOFF PASS counts as signed off. In the closing run r10 (`make signoff`
from a clean clone at commit b23da1f) `spc_chain`, `spc_basis` and `spc_top` gave
SIGNOFF PASS under the release bars (`--release`), and the project's own checks
passed on the release's views and on the ECO's. The layout of these levels is that
of release 1.1.

The first functional ECO, eco1 (coherent weight read-back, release 1.2), is built by
`make eco` on the release's routed chain and signed off under its own
configurations, `spc_chain_eco1` and `spc_top_eco1`. Neither gives SIGNOFF PASS.
One item is open on a row of `signoff/pending` whose reason starts with 'tool:',
with the project's own check that stands in, and a second follows from it:

- `spc_chain_eco1:mutants:all`: the draw on the patched chain catches 25 of 30
  against 85%. Its new survivor changes no output, but sign-off's prover, limited
  to 20 CPU seconds a proof, leaves it undecided. `make eco1-mutant-proof` proves
  it equal.
- `spc_top_eco1:levels` follows from the first row: the top's level check needs
  the ECO chain's run to say PASS.

The ECO's [frozen] table belongs to its own configuration, `spc_chain_eco1`,
whose frozen check passes. `spc_top_eco1` had one too, but its start was the
release's top DEF, which is also the ECO top's layout, so that table compared a
layout with itself and the check refused it. This was a fault of the configuration,
not of the sign-off command, and the table and its row are removed. `make
eco1-top-frozen` still shows that the top cell of the ECO top's merged GDS is the
release's. Since r10 the equivalence checker has also proved the ECO chain's last
netlist equal to the patched RTL (`make eco1-equiv`, a CI step), and run r11 drew
the ECO chain for DRC under seeds 2 to 5 with no error and repeated its mutant check
with `patience = 5`, which left mutant 27 undecided as before
(`runs/r11-eco1-drc-mutants.rst`).

One item of the project's own stays open:

- `bench-tones`: the RTL works at K = 8 only. At K = 4, 6 and 10 none of the
  testbench's eleven runs and its `midburst` run passes at RTL (`make bench-tones`, a CI step that
  reports this listed miss), because the lane schedule, the bank map, the
  context table and the units per chain are written for K = 8.

Work on release 1.3, which makes the tone count work at every even K from 4 to 10,
has begun with its specification (Tone count: units, memories, bank map, apply
point of new weights and basis stream for each K) and with `make check-netlists`,
which CI runs and which holds the synthesized netlists at K = 8 to the content
hashes of release 1.1's (`tests/cases/netlists_k8.sha256`, written by `make
netlist-stamps`). The RTL has not yet been changed, so the release's layouts and
verdicts stand.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 813.8 ps (1.2288 GHz) | setup slack at sign-off: spc_chain +22.4 ps, spc_basis +22.7 ps, spc_top +46.5 ps | r10, b23da1f |
| hold at FF | no negative slack | spc_chain +7.5 ps, spc_basis +7.7 ps, spc_top +7.0 ps | r10, b23da1f |
| flat timing, both levels, both modes, SS and FF | no negative slack | worst +18.9 ps setup and +7.3 ps hold, across partition ports +133.2 ps and +42.7 ps | r10, b23da1f |
| cycles per sample | at most 5 | 5 | r10, b23da1f (bench workload) |
| longest update interval | at most 80 cycles | 80 | r10, b23da1f (bench workload) |
| pin-to-pin sample latency | at most 16 cycles | 10 | r10, b23da1f (bench workload) |
| update sample to new weights in use | at most 60 cycles | 55 | r10, b23da1f (bench workload) |
| chain partition size | 60,000 cells estimated | 84,338 synthesized, 92,827 placed | r10, b23da1f |
| basis generator size | 35,000 cells estimated | 21,582 synthesized, 23,664 placed | r10, b23da1f |
| top's own logic | 20,000 cells estimated | 8,994 synthesized, 13,521 placed | r10, b23da1f |
| whole design | about 300,000 placed cells, 25 SRAM macros | 408,493 placed cells, 25 SRAM macros | r10, b23da1f |
| die area (frozen outlines) | chain 20,430, basis 10,720, top 125,010 um2 at most | 20,426, 10,716 and 120,172 um2 | r10, b23da1f |
| utilization | 66% | chain 73% and basis 69% after routing | r10, b23da1f |
| aspect ratio | chain 1.5:1, basis 1:2.5 | 1.50:1 and 1:2.50 (cores) | r10, b23da1f |
| channels between partitions | at most 10 um | 8.1 to 9.9 um | r08, 3cf066a |
| SLVT share | at most 32% | chain 16.4%, basis 6.6%, top 6.0% of placed cells after routing | r10, b23da1f |
| scan chain length | at most 1,500 flops | chain 1,369 (9 chains), basis 1,245, top 780 | r10, b23da1f |
| static IR drop | 1.0% per partition, 2.0% at the top, 3% per rail | spc_chain VDD 0.90% and VSS 0.82%, spc_basis 0.49% and 0.65%; spc_top by sign-off VDD 1.63% and VSS 1.18% (worst partition node), by the own check 1.43% and 1.18% | r10, b23da1f |
| DRC and LVS | no error beyond a stock block's | no error at any level under the default draw (r10); seeds 2 to 5 clean at every level (r09, seed 2 of spc_top on a build of the same layout); LVS clean | r10, b23da1f |
| gate-level runs | pass from random starts | pass at every level | r10, b23da1f |
| equivalence | last netlist equal to RTL | sign-off's check passes at every level (r09), and the equivalence checker proves every level (spc_chain in 63 s at 8 threads in CI at f96c19e) | r10, b23da1f |
| mutants | 26 of 30 and 14 of 20 caught | spc_chain 26 and 19, spc_basis 28 and 14, spc_top 27 and 17 | r10, b23da1f |
| ECO eco1 at the chain | cells moved 0, at most 600 added and 2,500 nets rerouted (the ECO's goals) | 0 moved, 453 added, 1,957 rerouted; setup +21.9 ps, hold +7.5 ps; SIGNOFF OPEN on a tool row (mutants) | r10, b23da1f |
| ECO eco1 at the top | the top's layout unchanged, flat timing met | top cell equal to the release's (`make eco1-top-frozen`); flat +18.5 ps setup and +7.3 ps hold; SIGNOFF FAIL on a frozen table that compared the release's top with itself, since removed | r10, b23da1f |

Run numbers refer to `runs/README.rst`, where each run has its record. The
size estimates of the requirements were exceeded: a chain synthesizes to
84,338 cells against the 60,000 estimated (77,738 at the first full pass,
before the lane multipliers were kept apart for the equivalence proof). The
specification corrects the planned size at K = 8 (Floorplan), which the
requirement of 25 SRAM macros fixes, since 4 x K/2 P banks, eight
quarter-wave tables and the context table give 25 macros at K = 8 alone.
The RTL is built and simulated at K = 8 only (specification, Function). The
SRAM views are typical only, so every figure on a path through an SRAM is an
estimate, and so are the SRAM powers (2.0 mW for each 64x64 bank, 1.5 mW
for each 128x64 and 256x32 macro) that the IR drop rests on.

## Release 1.2

Release 1.2 is the design at commit b23da1f, whose figures come from the closing
run r10 (`make signoff` from a clean clone; its record is
`runs/r10-release-1.2.rst`). It adds the first functional ECO of the chain, eco1:
a read of WEIGHT_k.re also captures WEIGHT_k.im of the same k, so that a pair read
across an update comes from one update (interface specification with the patch
of `eco/eco1`; integration notes, ECO eco1). The release's RTL and
layout are those of release 1.1, whose DEFs r10 wrote again byte for byte. The
ECO is a stage script on the release's routed chain database (`make eco`, method
and results in `doc/eco.rst`): 453 cells added, 274 release gates removed, no
release cell moved or resized, 1,957 nets rerouted as sign-off counts them, and
the chain's LEF and the top's layout unchanged.

| configuration | verdict in r10 |
|---|---|
| spc_chain | SIGNOFF PASS, 29 passed, release bars |
| spc_basis | SIGNOFF PASS, 29 passed, release bars |
| spc_top | SIGNOFF PASS, 30 passed, release bars |
| spc_chain_eco1 | SIGNOFF OPEN, 28 passed, open: mutants (tool row); recorded, so run without the release bars |
| spc_top_eco1 | SIGNOFF FAIL, 28 passed, failed: frozen, open: levels; recorded, so run without the release bars |

`signoff run --release` on the ECO's configurations, once their rows were
committed, gave `SIGNOFF FAIL spc_chain_eco1: 29 passed; failed: mutants` and
`SIGNOFF FAIL spc_top_eco1: 29 passed; failed: frozen, levels`, since the release
bars fail an open item. Every other check of both passed, among them the chain's
frozen check (0 ports, pins, pin order, outline or placement changes) and goals.

Closed in this release: the ECO's specification (interface, reference model and
the `weight_pairs` case, which fails on the release's RTL with a torn pair and
passes on the patched copy), the ECO stage with its method, its frozen check and
goals at the chain (0 cells moved), scan shift and both four-state checks on the
ECO netlists, flat timing of the top with the ECO chain in both modes at SS and FF
with its port slack table (`doc/eco1_ports.rst`), the ECO's hand-off folder
(`make eco1-handoff`), and, for release 1.1, the top's DRC under seed 2 and its
release run. Open: the three ECO rows of `signoff/pending` of that time, so
the ECO is not signed off (one of them, the top's frozen row, was later found to be a
fault of the configuration and removed with its table), and K other than 8 (`bench-tones`). Release 1.1 and
1.0 stay buildable from their commits. Commit beb8182 and later add the top's
own-layout comparison, the tool row of its frozen check and the documents, and
change no layout.

## Release 1.1

Release 1.1 is the design at commit ab2d56b, whose figures come from the
closing run r09 (`make signoff` and `make handoff` from a clean clone; its
record is `runs/r09-release-1.1.rst`). The change against release 1.0 is the
chain's M6 supply pins, 0.544 um wide instead of 0.288 um, with less of M6
kept back in the chain's global routing. Sign-off's IR drop of `spc_top`
then reads VDD 1.63% at its worst partition node against the top's 2.0%,
and the row `spc_top:ir` is off the pending list. Later commits change only
documents, records, the project's own tests and the ECO, which touch neither
the release's layout nor sign-off's inputs. `signoff run --release` on the
closing run's build:

| level | release verdict |
|---|---|
| spc_chain | SIGNOFF PASS, 29 passed |
| spc_basis | SIGNOFF PASS, 29 passed |
| spc_top | SIGNOFF PASS, 30 passed (in r10) |

The top's release run did not finish in r09's session. Its verdict above is that of
r10, which built the same layout (every DEF equal byte for byte, the top's GDS equal
by KLayout's comparison) and ran `spc_top` with the release bars. The top's seed 2
DRC draw, which did not finish either, ran on a working build of the same layout
(`signoff run signoff/spc_top.toml --only drc --seed 2`) and found no error; its
243 windows cover 156 of u_basis's 276 basis pins.

Closed in this release: sign-off of every level, the top's IR drop with every
partition node at least 0.15% under its share, DRC of every level under the
default draw and seeds 2 to 5, and the specification's verification record of
spc_top mutant 27, now ruled out by a bound assertion. Open: K other than 8
(`bench-tones`). Release 1.0 stays buildable from its commit.

## Release 1.0

Release 1.0 is the design at commit 3cf066a, whose figures all come from the
closing run r08 (`make signoff` and `make handoff` from a clean clone). Later
commits change only documents, records and the project's own tests, which
touch neither the layout nor sign-off's inputs. `signoff run --release` was
run on each level on the closing run's build:

| level | release verdict |
|---|---|
| spc_chain | SIGNOFF PASS, 29 passed |
| spc_basis | SIGNOFF PASS, 29 passed |
| spc_top | SIGNOFF FAIL on ir: the release bars refuse the open `spc_top:ir` row |

Closed in this release: timing at SS and FF in both modes at every level and
flat, DRC under three seeds and LVS at every level, the level check, the
chain's equivalence proof, both function questions of the first pass, the
second budget with its table after the rebudget, the floorplan corrections,
repeatable layout runs, and the hand-off views with their manifest. Open:
the top's IR row (a fault of the tool's model, with the own check passing)
and K other than 8. The block is therefore not signed off at spc_top.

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
| `doc/` | specification, interface, design review, integration notes, the budget record and the ECO method |
| `eco/` | functional ECOs on the release, each as patches on a copy of the sources, with their make rules |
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
own key is reported as that miss. It also builds the ECO eco1 and runs its
read-back case on both RTLs, the proof of its mutant 27, and check_final, scan
shift, both four-state checks, flat timing and the top's own-layout comparison on
the ECO's views, each check with its bad input where it has one. It also checks the
lane schedules of every K, the synthesized netlists at K = 8 against release 1.1's,
`make bench-tones` (reported as the listed miss `bench-tones`) and the equivalence
of the ECO chain's last netlist. From a clean clone at commit 1986a41, through
`.ci/run` with an empty HOME at 6 threads, 38 of its 52 steps passed in about 34
minutes, with `bench-tones` as its listed miss. The 14 ECO steps failed there,
because eco1's bench patch no longer applied to the testbench with the midburst run.
Commit a8e4227 rebased the patch, and those 14 steps then passed when run one after
another in the same clone at a8e4227.

`make signoff` builds every level to GDS and then the ECO eco1 (ECOs
included), runs the whole sign-off of `spc_chain_eco1`, `spc_basis`,
`spc_top_eco1`, `spc_chain` and `spc_top`, each under the release bars once
its figures are in `runs/signoff.csv` (a configuration without rows gets a
`--record` run), and the project's own checks on the release's views and on
the ECO's (`make eco1-checks`, `make eco1-handoff`, `make eco1-top-frozen`).
`make handoff` gathers the views for chip integration in `build/handoff`
and checks them against the manifest in the integration notes
(`make check-handoff`). Other targets: `make synth`, `make final-spc_chain`,
`make final-spc_basis`, `make final-spc_top`, `make views`,
`make flat-timing`, `make budget-table`, `make port-timing`,
`make budget-after`, `make equiv`, `make scan-shift`, `make check-final`,
`make picture`, and `make bench-tones`, which runs the testbench's runs and
`midburst` at RTL at K = 4, 6, 8 and 10. `make lane-schedule` checks the P bank
maps and lane schedules of every K in `doc/lane_schedule.rst`, which
`scripts/lane_schedule.py` generates, and `make check-netlists` compares the
synthesized netlists at K = 8 with release 1.1's content hashes. `make reach-assertions` runs every run of the testbench
at RTL with the assertion modules of `tb/reach` bound in, which rule out the
states in which argued mutant survivors would differ, and
`make test-reach-assertions` shows each of them failing on a patched copy
of the RTL (about 11 s each at `make -j 2`). `THREADS` sets the thread
count of the layout tools (default 8, at which every recorded run was
made). The chain's placement and detailed routing give the same databases
run twice and at 4 threads (`make repeat-check`).
`make bank-paths` reports the setup slack of the chain's P bank paths on its
global route. `make eco` applies the patches of `eco/eco1` to a copy of the
sources and runs the ECO stage on the routed chain, as `doc/eco.rst`
describes, and `make eco1-pairs` runs eco1's testbench case on the patched
copy (`make test-eco1-pairs` shows it failing on the release's RTL).

A stage is rebuilt when the content of the repository files that it reads
changes, not their dates, because it depends on a content stamp of them in
`build/stamps`. A build folder returned from another checkout is therefore
reused as it stands.

Tools needed: the sign-off command `signoff`, KLayout with its Python
module for the GDS merge, the pictures and the ECO top's layout comparison,
Yosys with read_slang and its ABC for the mutant proof, Verilator, GNU make,
Tcl and Python 3. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the
repository. Build outputs go to `build/`, which may be a link to a larger
disk.
