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

The picture is the routed top of run r15 (`make picture`). The partitions
are drawn in one tone with their SRAM macros, the P banks at each chain's
outer edge and the tables of u_basis, and the top's own cells in the strips
and channels are coloured by unit. The supply grid is left out. A routed
chain by unit is in `doc/figures/spc_chain.png`.

## Status

**Run r16: the main part (K = 8) is signed off at every level; of the six-tone derivative only u_basis is, and its chain and top stand open on tool rows, the top also on a listed slew miss.**

The project's sign-off is the installed command `signoff`, configured in `signoff/`
for each level, and only its verdict SIGNOFF PASS counts as signed off. Run r16
(`runs/r16-catch-up.rst`) mended the chain's catch-up after an early burst at K = 10,
which could leave six samples unchanged right after a cancelled one, and the bench
now checks that rule at full rate, at a sample every 6 and 7 cycles and at uneven
intervals. The catch-up is not elaborated below K = 10, so the synthesized netlists
at K = 8 and K = 6 equal those of run r15 (`make check-netlists`, `make
k6-check-netlists`), and the layouts are r15's. Sign-off ran again on them with
r16's RTL and testbench, from a working checkout at commit d61fd08.

The layouts come from run r15 (`runs/r15-chain-faults.rst`), which mended six faults
of the chain's RTL that a simulation of `spc_top` at its pins had found and
synthesized, laid out and signed off every level of the main part and of the
six-tone derivative, at 8 threads. The derivative's partitions are signed off on
their own port budget, which the flow and the hand-off use.

| configuration | verdict in r16 (`--record`) | setup at SS | hold at FF |
|---|---|---|---|
| spc_chain | SIGNOFF PASS, 28 passed | +20.0 ps | +7.3 ps |
| spc_basis | SIGNOFF PASS, 28 passed | +25.2 ps | +8.5 ps |
| spc_top | SIGNOFF PASS, 29 passed | +52.1 ps | +5.9 ps |
| spc_chain_k6 | SIGNOFF OPEN, 27 passed, open: mutants (tool row) | +10.9 ps | +3.2 ps |
| spc_basis_k6 | SIGNOFF PASS, 28 passed | +29.0 ps | +8.3 ps |
| spc_top_k6 | SIGNOFF OPEN, 27 passed, open: electrical (listed miss), levels (tool row) | +44.7 ps | +0.1 ps |

The open items are rows of `signoff/pending`. Two have reasons that start with
'tool:', each with the project's own check that stands in:

- `spc_chain_k6:mutants:all`: the draw on the derivative's chain catches 24 of 30
  against 85%. Two of its six survivors change no output, as the project's own
  proofs show at K = 6 (`make k6-equiv-mutants`, `make k6-mutant-proof`), but
  sign-off's prover, which gives each proof 20 CPU seconds, leaves them undecided.
  The main part's draw of the same RTL at K = 8 has the same two survivors and
  still catches 26 of 30, which is its bar. Of the derivative's other four, three
  are ruled out by the assertion modules of `tb/reach`, and one makes a step of the
  K = 6 lane schedule wait a cycle, which only delays `ctx_done` where a switch meets
  that update and which no test judges (specification, Mutants). Run r16 tried the
  row again with the same version of sign-off (1.6d) and got the same draw.
- `spc_top_k6:levels` follows from the first row: the top's level check needs the
  chain's run to say PASS.

The third, `spc_top_k6:electrical`, is a miss of the derivative's own without a
mend: two input pins of the top's sequencer at 0.384 and 0.374 ns of slew against
0.32 ns, each fed over about 230 um by a buffer that the global route's timing
repair placed, with no slew repair after that stage.

Not run: `make signoff`, which builds every level from a clean checkout and runs the
six configurations one after another with the release bars. The r16 runs were made
without the release bars (`--record`, which wrote their rows into
`runs/signoff.csv` with the same figures as r15's), two or three at a time, on the
layouts of a working build. A clean clone at commit 6e1774f through `.ci/run` built
all six final DEFs, of the main part and of the derivative, equal to these by
content hash. No ECO was run: the scripts of eco1 stay in the tree
outside the build (Building and testing).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 813.8 ps (1.2288 GHz) | setup slack at sign-off: spc_chain +20.0 ps, spc_basis +25.2 ps, spc_top +52.1 ps | r15 |
| hold at FF | no negative slack | spc_chain +7.3 ps, spc_basis +8.5 ps, spc_top +5.9 ps | r15 |
| flat timing, both levels, both modes, SS and FF | no negative slack | worst +12.7 ps setup and +7.3 ps hold, across partition ports +145.8 ps and +41.1 ps | r15 |
| cycles per sample | at most 5 | 5 | r15 (bench workload) |
| longest update interval | at most 80 cycles | 80 | r15 (bench workload) |
| pin-to-pin sample latency | at most 16 cycles | 10 | r15 (bench workload) |
| update sample to new weights in use | at most 60 cycles | 55 | r15 (bench workload) |
| chain partition size | 60,000 cells estimated | 83,198 synthesized, 91,849 placed | r15 |
| basis generator size | 35,000 cells estimated | 22,733 synthesized, 26,156 placed | r15 |
| top's own logic | 20,000 cells estimated | 8,994 synthesized, 13,807 placed | r15 |
| whole design | about 300,000 placed cells, 25 SRAM macros | 407,359 placed cells, 25 SRAM macros | r15 |
| die area (frozen outlines) | chain 20,430, basis 10,720, top 125,010 um2 at most | 20,426, 10,716 and 120,172 um2 | r15 |
| utilization | 66% | chain 73% and basis 71% after routing | r15 |
| aspect ratio | chain 1.5:1, basis 1:2.5 | 1.50:1 and 1:2.50 (cores) | r15 |
| channels between partitions | at most 10 um | 8.1 to 9.9 um | r15 |
| SLVT share | at most 32% | chain 10.0%, basis 4.8%, top 6.7% of placed cells after routing | r15 |
| scan chain length | at most 1,500 flops | chain 1,381 (9 chains), basis 1,268, top 780 | r15 |
| static IR drop | 1.0% per partition, 2.0% at the top, 3% per rail | spc_chain 0.90%, spc_basis 0.54% (worst rail); spc_top by sign-off VDD 1.62% and VSS 1.17% (worst partition node), by the own check 1.43% and 1.19% | r15 |
| DRC and LVS | no error beyond a stock block's | no error at any level under the default draw; LVS clean; seeds 2 to 5 not drawn in r15 | r15 |
| gate-level runs | pass from random starts | pass at every level | r15 |
| equivalence | last netlist equal to RTL | sign-off's check and the equivalence checker pass at every level | r15 |
| mutants | 26 of 30 and 14 of 20 caught | spc_chain 26 and 19, spc_basis 28 and 17, spc_top 26 and 15 | r15 |

Run numbers refer to `runs/README.rst`, where each run has its record. The
size estimates of the requirements were exceeded: a chain synthesizes to
83,198 cells against the 60,000 estimated. The
specification corrects the planned size at K = 8 (Floorplan), which the
requirement of 25 SRAM macros fixes, since 4 x K/2 P banks, eight
quarter-wave tables and the context table give 25 macros at K = 8 alone.
The RTL is simulated at K = 4, 6, 8 and 10 and built at K = 8 and, for the
derivative, K = 6 (specification, Function and Tone count). The SRAM views are typical only, so every figure on a path through an SRAM is an
estimate, and so are the SRAM powers (2.0 mW for each 64x64 bank, 1.5 mW
for each 128x64 and 256x32 macro) that the IR drop rests on.

## Six-tone derivative

The six-tone derivative (K = 6) is the same design for handsets whose converters
leave fewer spurs in each chain. Its sources are the main part's, set to K = 6 by
the define SPC_TONES in its design files (`designs/*_k6.json`), and it has 21 SRAM
macros: three P banks in each chain, the eight quarter-wave tables and one context
table. `make k6` builds it under `build/k6` with the main part's stage scripts, with
the settings that its outlines and macros change in `flow/LEVEL/k6.tcl` and its own
port budget in `constraints/*/budget_k6.sdc`, which its sign-off configurations
`signoff/spc_chain_k6.toml`, `signoff/spc_basis_k6.toml` and
`signoff/spc_top_k6.toml` read. Each holds the locked limits of its level unchanged
and the derivative's own outline as a goal.

![spc_top_k6 after routing: three P banks in one column at each chain's outer edge](doc/figures/spc_top_k6.png)

The picture is the derivative's routed top of run r15 (`make k6-picture`).

| target | derivative's target | measured | run |
|---|---|---|---|
| cells per level | chain, basis and top's own logic from trial synthesis | synthesized 67,009, 21,371 and 8,972; placed 72,819, 24,491 and 13,347 (sign-off's counts) | r15 |
| whole design | 21 SRAM macros | 329,114 placed cells, 21 SRAM macros | r15 |
| outlines (frozen die) | chain 16,650, basis 10,410, top 101,410 um2 at most | 16,649, 10,409 and 101,406 um2 | r15 |
| utilization | 66% at trial synthesis | chain 72% and basis 70% after routing | r15 |
| core clock at SS | 813.8 ps | sign-off: chain +10.9 ps, basis +29.0 ps, top +44.7 ps | r15 |
| hold at FF | no negative slack | sign-off: chain +3.2 ps, basis +8.3 ps, top +0.1 ps | r15 |
| flat timing, both modes, SS and FF | no negative slack | worst +16.4 ps setup and +8.0 ps hold, across partition ports +145.0 ps and +35.6 ps | r15 |
| static IR drop | 1.0% per partition, 2.0% at the top | chain 0.94%, basis 0.74% (worst rail), top 1.40% (worst partition node; own check 1.17%) | r15 |
| DRC and LVS | no error beyond a stock block's | no error under the default draw at any level; LVS clean | r15 |
| bench figures | 5, 80, 16 and 60 cycles at most | 5, 80, 10 and 55 | r15 (sign-off bench at K = 6) |
| mutants | 26 of 30 and 14 of 20 caught | chain 24 (open, tool row) and 18, basis 28 and 17, top 27 and 15 | r15 |
| scan chain length | at most 1,500 flops | chain 1,146 (9 chains), basis 1,140, top 780 | r15 |
| SLVT share | at most 32% | chain 10.6%, basis 4.3%, top 9.0% | r15 |

## Weaknesses

- The reference model accepts up to five samples unchanged in a row just after the
  sets of an early burst catch up, where the interface allows single ones. The bench
  checks that rule only in the `lead` run's cases `early_burst`, `early_rates` and
  `early_uneven`, and `make early-uneven`.
- At K = 10 the loop from a retired set through the generator's credits to the next
  set takes 15 cycles against three credits of five cycles, so a set starts in time
  with at most one cycle to spare.
- A strobe that is pending when `run` clears, and is issued after `run` is set again
  within the same switch, loads its context. Neither the RTL nor the reference model
  drops it, and no run drives it.
- The reference model still takes `early_sample` as unknown while `cancel_en` is 0.
- The derivative's chain meets hold at sign-off by +3.2 ps.
- The top's port setup slack on the DFE and TDD inputs fell to +64 and +78 ps in r15,
  while the integration notes' delay inside the ports still rests on r08.
- Flat timing reports 972 drivers without annotated parasitics in every mode and
  corner, which was not looked into.
- The saturation proof's bad-input cases take 20 minutes or more each.
- The bench's guards case has failed without any mutant under some seeds in earlier
  runs (seed 7 at K = 8, and seeds 7, 14, 21 and spaced 19 at K = 6); the runs that
  CI and sign-off use pass. This was not run again in r15.
- The ceiling run at K = 10 does not exercise bank 0, the basis floorplan places only
  the first context macro at K = 10, and timing at K = 4 and 10 is not checked.
- Of the mutant survivors, five are argued in the specification's verification
  record and not proved (spc_top 16 and 22, spc_basis 21, 101 and 108), and six are
  listed there as weaknesses that no test sees: a slower catch-up after an early
  burst (spc_top 96 and 101), a basis value one lower that changes no output
  (spc_basis 29), a `ctx_done` a cycle later (spc_basis 94, spc_chain_k6 9), and an
  off-diagonal ceiling test that sign-off's draw at K = 6 does not reach
  (spc_chain_k6 101). The assertion module `gain_hold` does not elaborate at K = 6.
- The derivative's top holds hold by +0.1 ps at sign-off, where the flow's timer
  read +10.6 ps, and it misses the slew limit at two pins (pending row
  `spc_top_k6:electrical`).
- A DRC draw covers about a fifth of each die's windows, and r15 drew only the
  default seed.
- `scripts/bench_tones.sh` lists the bench package before the model package, an order
  that Verilator refuses; only the simulator of `make bench-tones` reads that list.

## Earlier releases

| release | commit | closing run | verdicts |
|---|---|---|---|
| 1.0 | 3cf066a | r08 | spc_chain and spc_basis SIGNOFF PASS; spc_top FAIL on its IR row (release bars) |
| 1.1 | ab2d56b | r09, r10 | every level SIGNOFF PASS under the release bars |
| 1.2 | b23da1f | r10 | the three levels PASS; the ECO eco1 not signed off (tool row) |
| 1.3 | 5f5deec | r12 | the three levels PASS at every K's RTL; eco1 not signed off (tool row) |

Each release stays buildable from its commit, and its record in `runs/` gives its
figures. The six-tone derivative was first built at r13 and signed off in part at
r14 (u_basis PASS, chain and top open on tool rows).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `chain/`, `basis/`, `top/`, wrappers in `common/` |
| `models/` | behavioral models of the SRAM macros and the clock-gate cell, for simulation |
| `tb/` | the reference model and the self-checking testbench of `spc_top`, and in `tb/reach` the assertion modules for argued mutant survivors |
| `designs/` | design descriptions of the levels for sign-off |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and each level's floorplan and settings |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, scan shift, hand-off), flat timing, budget table, pictures, content stamps |
| `signoff/` | sign-off configurations, the specification's limits and `pending` |
| `doc/` | specification, interface, design review, integration notes, the budget record and eco1's method |
| `eco/` | the functional ECO eco1 as patches with its make rules, outside the build (it runs at commit 31113ba) |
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
own key is reported as that miss. It also checks the lane schedules of every K
against the RTL's tables, the synthesized netlists at K = 8 and K = 6 against the
hashes of the synthesis that the layouts were built from, `make bench-tones` with the
workload figures at every K, `make early-uneven` (the early-burst rule at K = 10 with
uneven sample intervals, at 20 seeds), the proofs of the mutants that change no
output, and the six-tone derivative's steps listed below. From a clean clone at
commit 6e1774f (run r16's code), through `.ci/run` with an empty HOME at 8 threads,
all 60 steps passed in 64.9 minutes, on a machine that ran sign-off runs beside it
for its first half. Later commits change only documents and run records.

`make signoff` compares the synthesized netlists at K = 8 and K = 6 with their
hashes, runs `make bench-tones` and `make early-uneven`, builds every level of the
main part and of the six-tone derivative to GDS, runs the whole sign-off of `spc_basis`, `spc_chain`, `spc_top`,
`spc_chain_k6`, `spc_basis_k6` and `spc_top_k6`, one at a time, each under the
release bars once its figures are in `runs/signoff.csv` (a configuration without
rows gets a `--record` run), and then the project's own checks on every level.
`make handoff` gathers the views for chip integration in `build/handoff`
and checks them against the manifest in the integration notes
(`make check-handoff`). Other targets: `make synth`, `make final-spc_chain`,
`make final-spc_basis`, `make final-spc_top`, `make views`,
`make flat-timing`, `make budget-table`, `make port-timing`,
`make budget-after`, `make equiv`, `make scan-shift`, `make check-final`,
`make picture`, and `make bench-tones`, which runs the testbench's runs and
`midburst` at RTL at K = 4, 6, 8 and 10 and holds the workload run's four figures
to their goals at each K. `make lane-schedule` checks the P bank
maps and lane schedules of every K in `doc/lane_schedule.rst`, which
`scripts/lane_schedule.py` generates, and `make check-netlists` compares the
synthesized netlists at K = 8 with the content hashes in `tests/cases/netlists_k8.sha256`
(`make netlist-stamps` writes them), as `make k6-check-netlists` does the
derivative's with `tests/cases/netlists_k6.sha256`. `make reach-assertions` runs every run of the testbench
at RTL with the assertion modules of `tb/reach` bound in, which rule out the
states in which argued mutant survivors would differ, and
`make test-reach-assertions` shows each of them failing on a patched copy
of the RTL. `make mutant-proof` proves that the reset value of the weight
read-back's capture register changes no output of the chain's controller, and `make
test-mutant-proof` shows the proof failing on a capture that inverts a bit. `THREADS` sets the thread
count of the layout tools (default 8, at which every recorded run was
made). The chain's placement and detailed routing give the same databases
run twice and at 4 threads (`make repeat-check`).
`make bank-paths` reports the setup slack of the chain's P bank paths on its
global route.

`make k6` builds the six-tone derivative under `build/k6` (`PART=k6`, with a copy
of the sources set to K = 6 in `build/k6/src`), and the checks of the main part
run on it as `make k6-check-final`, `make k6-check-levels`, `make k6-check-flat`,
`make k6-scan-shift`, `make k6-xcheck`, `make k6-equiv`, `make
k6-check-partition-ir` (after its sign-off runs), `make k6-handoff` (which `make
handoff` runs too) and `make k6-picture`. `make k6-equiv-mutants` and `make
k6-mutant-proof` prove survivors of its chain's mutant draw that change no
output, and `make k6-test-equiv-mutant-bad-input` and `make test-k6-mutant-proof`
show each proof failing on a changed design. `make k6-budget-before`, `make
k6-rebudget` and `make k6-budget-after` write its budget record. CI builds the
derivative to GDS and runs its bench, the check of its finished databases, its
floorplan and scan targets, scan shift, four-state check, equivalence at every
level, the mutant proofs, early sign-off and its hand-off.

The functional ECO eco1 (coherent weight read-back) was built on the routed chain
of release 1.1 by `make eco` up to commit 31113ba. Its change is now part of the
sources, so the layouts carry it and no ECO stage runs. Its patches (`eco/eco1`),
make rules (`eco/eco.mk`, `tools/equiv_eco1.mk`), stage and cone scripts
(`flow/eco/eco1.tcl`, `scripts/eco_cones.tcl`, `scripts/eco_source.sh`,
`scripts/frozen_top.py`), configurations (`signoff/*_eco1.toml`,
`designs/*_eco1.json`) and method (`doc/eco.rst`) stay in the tree outside the
build and CI, and run at commit 31113ba.

A stage is rebuilt when the content of the repository files that it reads
changes, not their dates, because it depends on a content stamp of them in
`build/stamps`. A build folder returned from another checkout is therefore
reused as it stands.

Tools needed: the sign-off command `signoff`, KLayout with its Python
module for the GDS merge and the pictures, Yosys with read_slang and its ABC for
the mutant proof, Verilator, GNU make, Tcl and Python 3. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the
repository. Build outputs go to `build/`, which may be a link to a larger
disk.
