r12: release 1.3, the tone count across its range
=================================================

Run r12 is the closing run of release 1.3: ``make signoff`` from a clean clone at
commit 5f5deec, into an empty build folder, at 8 threads. It compares the three
synthesized netlists at K = 8 with release 1.1's content hashes, runs the testbench
at K = 4, 6, 8 and 10, builds the release's three levels and the ECO eco1, signs off
five configurations under the release bars (spc_chain_eco1, spc_basis, spc_top_eco1,
spc_chain, spc_top), and runs the project's own checks on the release's views and
on the ECO's.

A first start on an earlier machine, from a clone at the same commit, passed the
netlist check, the bench, both builds, the ECO chain's run (SIGNOFF FAIL on mutants
alone) and u_basis's run (SIGNOFF PASS), and was ended by that machine's shutdown
during the ECO top's run. It left no record. r12 was started again from a new clone
on a new machine, and every figure below is from that second start. The machine was
shared with other work during the run (the six-tone derivative's builds and
sign-off runs of r13, and a CI run), so the step times are longer than r10's.

The release's layout is that of release 1.1. The netlist check found every level's
synthesized netlist equal to release 1.1's content hash. A working build of commit
3b4fd86, whose flow and constraints take the six-tone derivative, wrote the same
three final DEFs as r12 byte for byte.

Verdicts
--------

=========================  =========  ===============================================
step                       time (s)   result
=========================  =========  ===============================================
check-netlists             62         pass, the three K = 8 netlists match
bench-tones                22         pass, twelve runs at each of K = 4, 6, 8 and 10
build                      539        the release's three levels to GDS and views
build-eco1                 227        ``make eco`` on the rebased patches
spc_chain_eco1             2,817      SIGNOFF FAIL, 29 passed, failed: mutants
spc_basis                  868        SIGNOFF PASS, 29 passed
spc_top_eco1               3,337      SIGNOFF FAIL, 29 passed, failed: levels
spc_chain                  2,835      SIGNOFF PASS, 29 passed
spc_top                    3,260      SIGNOFF PASS, 30 passed
check-final                15         pass
check-levels               6          pass
scan-shift                 10         pass, chain 9 chains and 12,313 flops
xcheck                     0          pass
flat-timing                83         pass, every group of both modes at SS and FF
partition-ir               364        pass, VDD 1.43% and VSS 1.18% at worst
partition-ir bad input     446        pass (the damaged grid is refused)
repeat                     254        pass, placement and routing repeat
handoff                    77         pass, the views against the manifest
eco1-check-final           11         pass
eco1-scan-shift            11         pass
eco1-xcheck                4          pass
eco1-xcheck bad input      6          pass (a lost reset is found)
eco1-flat-timing           106        pass
eco1-partition-ir          415        pass
eco1-pairs                 2          pass on the patched RTL
eco1-pairs-release         2          pass (the case fails on the release's RTL)
eco1-mutant-proof          21         pass, the capture-bit mutant proved equal
eco1-mutant-proof bad      3          pass (the inverted capture is found)
eco1-handoff               30         pass
eco1-top-frozen            70         pass, the ECO top's top cell is the release's
eco1-top-frozen bad input  81         pass
=========================  =========  ===============================================

``make signoff`` ended with ``signoff: 29 passed, 2 failed`` (``failed:
signoff-spc_chain_eco1 signoff-spc_top_eco1``) after 266 minutes. Every
configuration ran with the release bars (``--release``), since each had its
rows in ``runs/signoff.csv``, and every record check passed against them. The three
levels of the release gave SIGNOFF PASS with the figures of r10: spc_chain +22.4 ps
setup and +7.5 ps hold, 70.57 mW, VDD drop 0.90%; spc_basis +22.7 and +7.7 ps,
59.29 mW; spc_top +46.5 and +7.0 ps, 354.17 mW, drop VDD 1.63% and VSS 1.18% at
the worst partition node. Flat timing read +18.9 ps setup and +7.3 ps hold, and
+133.2 ps and +42.7 ps across partition ports.

The mutant draws come from the RTL of release 1.3, so they differ from r10's. They
caught 26 of 30 and 19 of 20 at spc_chain (survivors 0, 4, 27, 29 and 90), 26 and
14 at spc_basis (survivors 22, 25, 29, 30 and 93, 95, 100, 102, 103, 106) and 28 and
17 at spc_top (survivors 1, 27 and 93, 96, 106). The specification's verification
record argues or proves each of them.

The ECO's configurations failed on their known items alone. At spc_chain_eco1 the
draw over all modules caught 25 of 30 against 85%; its survivors are the release
chain's 0, 4, 27 and 30 and mutant 28, the capture bit of eco1. Sign-off's prover
left mutant 28 undecided: its command line
(``mutants/proofs/proof28.log.cmd``) runs the prover under ``prlimit --cpu=20``,
and its log is empty. That is the row ``spc_chain_eco1:mutants:all`` again, now
retried under signoff 1.6d, and ``make eco1-mutant-proof`` passed in this run. The
ECO chain's setup and hold were +21.9 ps and +7.5 ps, and its frozen check and goals
passed. spc_top_eco1 failed only on levels, because the ECO chain's run did not say
PASS, and passed everything else (+46.5 ps and +7.0 ps).

The run shared the machine with the six-tone derivative's work of r13 for most of
its length, so its step times are no measure of the flow's speed.

Sign-off's last lines
---------------------

From ``build/signoff_logs/verdict-*.log``::

    SIGNOFF PASS spc_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_basis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL spc_chain_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL spc_top_eco1 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The ECO chain's mutant item::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/spc_chain_eco1/mutants/mutants.csv
