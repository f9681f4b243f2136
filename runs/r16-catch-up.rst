r16: the K = 10 catch-up mended, its netlists unchanged, sign-off run again
==========================================================================

Run r16 mended the catch-up of the chain's replica engine at K = 10, which could
leave six samples unchanged in a row right after a cancelled one, and added the
testbench's check of that rule. The catch-up is not elaborated below K = 10, so the
synthesized netlists of the main part (K = 8) and of the six-tone derivative (K = 6)
stayed equal to run r15's, and no level was laid out again. Sign-off ran again on
r15's layouts with the new RTL and testbench, from a working checkout of main at
commit d61fd08, at ``-j 4``.

Fault
-----

The interface allows single samples to leave unchanged between cancelled ones while
the sets of an early burst catch up with its samples (*polybasite-spc interface*,
TDD strobe). At K = 10 the replica engine started its catch-up on any replica that
landed after its sample once the lead window had ended, and each start retired the
next six numbers without their sets. Just after the sets had caught up, a replica
landed late while the set of the next number was already under way. That set landed
in time and its sample was cancelled, and the catch-up then retired the six numbers
after it, whose samples left unchanged. With bursts from the strobe's edge at a
sample every 6 cycles this happened on chains 0 and 3, at every 7 cycles on chain 1.
With sample intervals drawn from 5 to 9 cycles it happened in 45 of 320 chain bursts
(``make early-uneven`` on the RTL of commit 6110481).

Test
----

The bench follows each chain's outputs in the ``lead`` run's cases ``early_burst``
(full rate), ``early_rates`` (a sample every 6 and every 7 cycles, chain 0 from the
strobe's edge, the other chains a few cycles later) and ``early_uneven`` (four bursts
with intervals drawn from 5 to 9 cycles), and fails on two samples in a row that leave
unchanged after a sample past the lead was cancelled. The reference model alone let
up to five such samples pass. On the RTL of commit 6110481 the ``lead`` run at K = 10
failed at seed 1 with 12 errors, six of them the check's (the others are the
monitor's mismatches and register reads that follow)::

    early_rates at one sample every 6 cycles: chain 3 samples 33 to 38 leave unchanged, 6 in a row, after sample 32 of the burst was cancelled past the lead
    early_rates at one sample every 6 cycles: chain 0 samples 34 to 39 leave unchanged, 6 in a row, after sample 33 of the burst was cancelled past the lead
    early_rates at one sample every 7 cycles: chain 1 samples 23 to 28 leave unchanged, 6 in a row, after sample 22 of the burst was cancelled past the lead
    early_uneven burst 0: chain 0 samples 24 to 29 leave unchanged, 6 in a row, after sample 23 of the burst was cancelled past the lead
    early_uneven burst 2: chain 2 samples 23 to 28 leave unchanged, 6 in a row, after sample 22 of the burst was cancelled past the lead
    early_uneven burst 3: chain 1 samples 23 to 28 leave unchanged, 6 in a row, after sample 22 of the burst was cancelled past the lead

``make early-uneven`` runs ``early_uneven`` at K = 10 for bench seeds 1 to 20 and
fails on any break, and ``make test-early-uneven`` shows it failing on a log with a
break, on one without a verdict and on one that lacks a burst.

Mend
----

The replica engine now measures the interval between sample arrivals. A replica
that lands late while the next number's set is already under way starts the
catch-up only when the last interval is K/2 cycles or less, where that set cannot
gain on its sample. When the catch-up starts, replicas of the numbers before the
first one that it retires are dropped even if they land in time, so that no
cancelled sample comes just before the retired numbers. The interval test alone
left the rule broken in 19 of 320 chain bursts at uneven intervals; with both,
none was broken.

=================================  ==============  ==============================
RTL                                ``lead`` run    ``make early-uneven``
                                   at K = 10       (320 chain bursts)
=================================  ==============  ==============================
commit 6110481                     12 errors       broken in 45
interval test alone                pass            broken in 19
commit d61fd08                     pass            broken in 0
=================================  ==============  ==============================

At commit d61fd08, ``make early-uneven`` with ``EARLY_SEEDS=100`` found no break in
1,600 chain bursts, and ``make bench-tones`` passed all 13 runs at K = 4, 6, 8 and 10
with the workload figures at their goals. In the ``lead`` run at K = 10 the model
saw the chains cancel again from samples 55 to 56 at full rate (as in r15), 32 to
33 at a sample every 6 cycles and 22 to 23 at every 7.

Netlists
--------

``make synth`` and ``make k6-synth`` synthesized every level again, and ``make
check-netlists`` and the new ``make k6-check-netlists`` found each netlist equal to
the content hash of run r15's synthesis, from which the layouts were built
(``tests/cases/netlists_k8.sha256``, ``tests/cases/netlists_k6.sha256``). The K = 6
hashes were written from r15's build before the RTL changed.

Sign-off
--------

Every configuration ran once with ``--record`` (no release bars) from the working
checkout at commit d61fd08, two or three at a time at ``-j 4``, on r15's layouts,
partly beside the clean clone's CI run. The partitions ran before the tops that read
their reports.

==============  =====================================================  ========  ========
configuration   verdict                                                setup     hold
==============  =====================================================  ========  ========
spc_chain       SIGNOFF PASS, 28 passed                                +20.0 ps  +7.3 ps
spc_basis       SIGNOFF PASS, 28 passed                                +25.2 ps  +8.5 ps
spc_top         SIGNOFF PASS, 29 passed                                +52.1 ps  +5.9 ps
spc_chain_k6    SIGNOFF OPEN, 27 passed, open: mutants                 +10.9 ps  +3.2 ps
spc_basis_k6    SIGNOFF PASS, 28 passed                                +29.0 ps  +8.3 ps
spc_top_k6      SIGNOFF OPEN, 27 passed, open: electrical, levels      +44.7 ps  +0.1 ps
==============  =====================================================  ========  ========

Every figure that the runs wrote into ``runs/signoff.csv`` equals r15's, the file is
unchanged, and every mutant draw kept r15's survivors: spc_chain 0, 4, 28 and 29
(control 90), spc_basis 21 and 29 (control 94, 101 and 108), spc_top 1, 16, 22 and 27
(control 92, 95, 96, 101 and 107), spc_chain_k6 0, 4, 9, 21, 28 and 30 (control 90
and 101), spc_basis_k6 as spc_basis, and spc_top_k6 2, 15 and 26 (control 93, 96, 97,
104 and 108). The derivative chain's draw stays at 24 of 30 on its tool row, with the
same version of sign-off (1.6d). The derivative's top is OPEN rather than FAIL in r16,
since its slew miss (``spc_top_k6:electrical``) was listed before this run read the
pending list; its figures are r15's.

CI
--

A clean clone at commit d61fd08 through ``.ci/run`` with an empty HOME at 8 threads
built all six final DEFs, of the main part and of the derivative, equal to the working
build's by content hash, and passed 59 of 60 steps in 77.0 minutes. It failed
``reach-assertions-bad-input``: the patch ``tests/cases/reach/pop_distance.patch`` no
longer applied to the replica engine. Commit 6e1774f made the same change on the new
line, and ``make test-reach-assertions`` passed. A clean clone at commit 6e1774f
then passed all 60 steps in 64.9 minutes, beside the last two sign-off runs for
its first half, and built the six final DEFs equal to the working build's again.

Not run
-------

- Layout, flat timing, the equivalence checker and the checks of the finished
  databases in the working build, whose netlists and layouts are r15's. The clean
  clones' CI runs built and checked their own copies, as listed above.
- ``make signoff`` from a clean clone, and the release bars.
- DRC under seeds 2 to 5, and ``make repeat-check``.
