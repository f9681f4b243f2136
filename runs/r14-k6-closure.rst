r14: the six-tone derivative's bounded reads, its chain's supply and its sign-off
==============================================================================

Run r14 took the six-tone derivative (K = 6) from run r13's three open items to a
sign-off run of every level, in a working checkout of main from commit 0ecf1d0 to
the commit that adds this record, at 8 threads for every build. It decided the
RTL's bounded reads, the halo beside the chain's P bank column and the chain's
mutant row. The main part's three final DEFs, built again at 8 threads after the
RTL change, stayed equal byte for byte to those of run r12.

Bounded reads
-------------

At K = 6 eleven reads of the chain indexed arrays of six entries (tones) or three
(pairs) with indexes of three or two bits, so that a read could pass an array's
end, and the equivalence checker refused the reference. The arrays that such an
index selects now have an entry for every value of the index (``TONE_SLOTS`` and
``PAIR_SLOTS`` in ``spc_pkg``, equal to K and K/2 where K is a power of two). The
entries past K are held at 0 (weights, gains, g, the buffer's storage) or written
only by a beat of a pair that the basis stream never sends (x and its pair flags).
The read expressions are unchanged, so the mutant draw, which follows each
expression's text, is unchanged at K = 6, and the loops over the padding entries
are empty at K = 8.

- ``make check-netlists``: the synthesized netlists of spc_chain, spc_basis and
  spc_top at K = 8 keep release 1.1's hashes. eco1's synthesized chain equals
  r12's byte for byte.
- ``make bench-tones``: the twelve runs pass at K = 4, 6, 8 and 10, with the
  workload's figures within their goals.
- The reference of the derivative's chain has no read past an end, and ``make
  k6-equiv`` proves all three levels of the derivative equal to their RTL: the
  chain's own job, its ten multiplier modules apart and its layout job
  (EQUIVALENT, exit 0), u_basis and the top.

The padding costs the derivative's chain 2,895 cells at synthesis: 68,105 against
65,210 for the RTL of commit 0ecf1d0 synthesized with the same constraints
(``thresholds.txt``), that is the unused entries of x and the wider read
multiplexers. The outline, frozen at r13's trial synthesis, holds them at 72%
utilization after routing.

The chain's supply beside the bank column
-----------------------------------------

r13 read 1.004% of VDD drop at a clock buffer at 12.9 um. The rows east of the
column began at 12.44 um, the end of the 3.0 um halo, just past the core's M5
strap pair at 12.18 and 12.37 um, which met only 15 M2 rails there (193 at the
next pair, 17.58 um). ``flow/spc_chain/k6.tcl`` sets a halo of 2.5 um beside the
column, so the rows begin at 11.94 um, under that pair. The floorplan check
passed (no cell within 2.5 x 2.0 um of a macro).

Builds
------

``make k6`` built every level again from synthesis (the flow's own timer, ps):

==========  ==============  ==============  ===========  ==========  ================
level       setup at SS     hold at FF      cells        fillers     utilization
==========  ==============  ==============  ===========  ==========  ================
spc_chain   +14.2           +6.2            76,059       149,953     72%
spc_basis   +23.6           +7.8            24,995       49,456      69%
spc_top     +27.6           +9.0            19,679       627,811     79% (of its core)
==========  ==============  ==============  ===========  ==========  ================

Every level routed with no router violation and no antenna violation. u_basis came
out as in r13: its sign-off figures equal its recorded rows.

The top's first sign-off run on this build (``signoff run signoff/spc_top_k6.toml -j
6 --record``) failed its placement check::

    FAIL  placement    3 of 4 items passed, 129 s
            fail legal: check_placement: region placement (2): rebuffer1342, remap5919

The two cells belong to the sequencer's placement region, which reaches 8 um past
the TDD pins, and stood where it overlapped the register file's region by 0.63 um
(y 107.488 to 108.120 um): the detailed placer gives an overlap to one region. In
the main part the two regions are 40 nm apart. The top's placement script now stops
the sequencer's region at the register file's (commit 4021c4a), which leaves the
main part's boxes as they were, and ``make k6`` built the top again from placement:
setup +63.6 ps, hold +8.3 ps, 19,703 cells. The same run had passed its other
checks but levels (the chain's run was not PASS), among them mutants, DRC under the
default draw, IR and the gate-level runs; its figures were not kept. ``make
k6-check-final`` (the check of the finished databases, added in 64a91c2) passes at
every level of the new build.

The own checks passed on the views with the new top:

- ``make k6-check-flat``: every group of both modes met at SS and FF, core_clk
  +16.0 ps setup (SS) and +7.7 ps hold (FF), cfg_clk +145.6 and +6.3 ps, across
  partition ports +143.1 and +31.2 ps. ``make k6-budget-after`` wrote
  ``doc/budget_k6_after.rst`` from it.
- ``make k6-check-levels``: chain 12.2% SLVT and its longest scan chain 1,137
  flops, u_basis 5.6% and 1,117, the top 6.4% and 780; the top's scan_en tree is
  26 repeaters deep (34 in r13).
- ``make k6-equiv``: the chain, u_basis and the top equal to their RTL at K = 6.
- ``make k6-scan-shift`` (44 chains, 48,003 flops, 0 errors) and ``make k6-xcheck``
  (no unknown control output in 400 cycles after reset, RTL and the chain's
  netlist in all four placements).
- ``make k6-handoff``: the derivative's hand-off folder, 49 files against its
  manifest, 0 failures; the SRAM powers count 21 macros, 37.5 mW, as estimates.

Sign-off
--------

``signoff run signoff/spc_chain_k6.toml -j 8 --record``::

    FAIL  ir           2 of 3 items passed, 2744 s
            fail pending/drop/VDD: nothing fails under the pending row spc_chain_k6:ir:drop/VDD: remove the row
    OPEN  mutants      1 of 2 items passed, 2732 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL spc_chain_k6 (not signed off): 26 passed; failed: ir; open: mutants

The drop now reads 0.943% on VDD (6.6 mV, at the pins of the third P bank, as in
the main part) and 0.817% on VSS, so the IR row was taken out of the pending list.
The gate-level runs passed, 24 of 24, with the bench's corrected context-table
read. Setup +19.9 ps, hold +6.5 ps, 53.8 mW; DRC under the default draw, LVS, the
equivalence check and the rtl check passed. The rows are recorded in
``runs/signoff.csv``. The same run again, with the pending list of 80631dd, gave
``SIGNOFF OPEN spc_chain_k6 (not signed off): 27 passed; open: mutants``, with the
same figures.

The top's second run, on the rebuilt top, was started while the chain's second run
had emptied ``build/signoff/spc_chain_k6``. Its power and IR checks, which read the
chain's power from that run's report, stopped on the missing file, and its level
check with them, so it was run again once the chain's run had ended (below).

``signoff run signoff/spc_basis_k6.toml -j 4 --record`` gave ``SIGNOFF PASS
spc_basis_k6: 28 passed``, with figures equal to its rows of r13 (setup +27.4 ps,
hold +7.9 ps, 56.8 mW).

``signoff run signoff/spc_top_k6.toml -j 6 --record``, the third run of the top
and the first with both partitions' runs in place::

    OPEN  levels       1 of 2 items passed, 0 s
            fail spc_chain: build/signoff/spc_chain_k6/report.json says OPEN
    SIGNOFF OPEN spc_top_k6 (not signed off): 28 passed; open: levels

Every other check passed: setup +72.0 ps and hold +4.3 ps, 284.4 mW, IR drop 1.39%
on VDD (at u_basis's node) and 1.20% on VSS (at u_chain1's), placement, routing,
DRC under the default draw, LVS, the gate-level runs, and mutants 28 of 30 and 17 of
20. The top's own cells are 13,928 of 334,612 placed in the whole design. The rows
are recorded.

The mutant draw on the chain
----------------------------

The draw is r13's, with the same six survivors. None has a test, and two change
no output under any inputs, which sign-off's prover leaves undecided: it gives each
proof 20 CPU seconds (``prlimit --cpu=20`` on its command line) and its logs are
empty.

========  ==================================================  ==========================================
mutant    change                                              standing
========  ==================================================  ==========================================
20        bit 2 of the gain's value inverted at the lower     equal: -2^23 is a multiple of 8, so no
          compare of its saturation (shift 4)                 value crosses it; ``make k6-equiv-mutants``
27        bit 0 of eco1's captured_imaginary set at reset     equal: ``make k6-mutant-proof`` (10 s)
0         the index of an emptied replica entry               main part's survivor, no test
4         held_index[2] stuck at 1 in the replica pop         main part's survivor: needs the queue's
                                                              head ahead of the held sample
29        px_valid[0] without its reset                       main part's survivor: the stray lane cycle
                                                              is cleared at the next update's start
9         step 1 of the K = 6 lane schedule waits for the     a cycle that the wait for the update
          third pair of x instead of the second               sample's result or LEAD's margin takes up
========  ==================================================  ==========================================

A probe ran the mutants of r13's draw under its compiled bench with other seeds:
mutants 0, 4, 9, 20 and 29 in 640 runs (workload and the three reset kinds at
seeds 1 to 30, and the other cases), and 4 and 9 in 300 more (six cases at seeds 1
to 25). No run caught one. The runs that failed did so without a mutant too:
guards at seeds 7, 14 and 21 and spaced at seed 19 at K = 6 under that bench, and
guards at seed 7 at K = 8 under the project's simulator (cancellation depth 29.5 dB
against the case's 30 dB), which is a weakness of those cases' random tone plans,
listed in the README. registers and midburst failed under r13's bench, whose
context-table read was mended since.

Were 20 and 27 decided, the draw would replace them, and 24 of the 28 others are
caught (85.7% against 85%). The mutant row ``spc_chain_k6:mutants:all`` is
therefore a tool row, and the top's level check, which needs the chain's run to
say PASS, follows it (``spc_top_k6:levels``).

Own checks after sign-off
-------------------------

``make k6-check-partition-ir`` read the three sign-off runs and the top's DEF and
passed on both rails: the top's own drop 0.61% (VDD) and 0.56% (VSS), and at the
partitions' nodes, where each draws its current from its M6 supply pins, u_basis 0.72% and 0.49%, u_chain0 0.98%
and 0.86%, u_chain1 1.00% and 0.98%, u_chain2 1.17% and 0.94%, u_chain3 1.13% and
0.92%, each at least 0.15% under the 2.0% limit.

DRC draws: ``signoff run CONFIG --only drc --seed N`` for N = 2 to 5 at every level,
each into a folder of its own. The chain (36 of 176 windows a draw) and u_basis (36 of
112) passed under every seed. The top's draws (210 of its 1,050 windows each) passed under every seed.

