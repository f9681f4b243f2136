r15: the chain's faults mended, every level laid out again and signed off
=========================================================================

Run r15 mended six faults of the chain's RTL that a simulation of ``spc_top`` at its
pins had found at K = 4, 8 and 10, took eco1's read-back into the sources, pointed
the derivative's partition sign-off at its own port budget, and built and signed
off every level of the main part (K = 8) and of the six-tone derivative (K = 6)
again, in a working checkout of main from commit 49cdb51 to the commit that adds
this record, at 8 threads for every layout build.

Faults and tests
----------------

Each fault has a case in a run of the testbench that already drives its traffic.
Every case failed on the RTL of commit 49cdb51 (eco1 in the sources, no mend)
where the fault shows, and passes on the mended RTL at K = 4, 6, 8 and 10. The
first error of each failing run, from the simulator at seed 1:

- run cleared, samples still cancelled and updates made (``switch``, K = 4 to 10):
  ``mismatch run switch chain 0 sample with no context loaded ... expected 334 -512
  got 128 -183`` at K = 8.
- early_sample with no switch (``lead``, K = 4 to 10): ``no_switch: chain 0
  CHAIN_STATUS read 0 00000001 with run set and no switch since reset, expected 0``.
- CMD meets an update's start (``registers``, K = 4 to 10): ``mismatch with all 2
  choices, first run registers chain 0 sample 830 ... expected -1161 165 got 387
  146, the input unchanged`` at K = 8.
- CMD during a switch (``switch``, K = 4 to 10): ``mismatch run switch chain 0
  sample 24 ... expected -1140 1397 got -1235 1416`` at K = 8.
- P_INIT during an initialization (``guards``, K = 4 to 10): ``mismatch with all 2
  choices, first run guards chain 3 sample 24 ... expected 202 1 got 500 4`` at K = 8.
- early burst at K = 10 (``lead``, K = 10 only): ``early_burst: chain 0 cancels no
  sample within 1000 samples of a burst that began 0 cycles after the strobe``.

The K = 10 case of a CMD
queued behind an update on a 15-sample interval, and the guard's own
re-initialization with a later positive ``P_INIT``, each also failed alone in a
copy of the bench limited to that input.

Mends
-----

- Run (``spc_chain_control``, ``spc_chain_canceller``, ``spc_chain_rls``). A chain
  holds a context only from a switch taken while ``run`` is 1, and drops it when
  ``run`` falls. The canceller cancels only a sample of a loaded context, so
  ``commit_ok`` and with it every update follow. An update whose sample has not
  come is dropped a cycle after the context, without ``update_abandoned``, and the
  RLS engine takes no update set while no context is held. That last gate came
  from the ``switch`` run on the first mend, where a set taken while ``run`` was 1
  with no context armed an update that the next switch then abandoned
  (``read 00001008: data 00000008, expected 00000000``, commit dea74c7).
- early_sample. The lead counter starts saturated at reset, and ``ever_switched``
  is gone, so only a sample within LEAD of a loaded switch is early.
- CMD and update. An update whose P times x starts while an initialization of its
  context is queued or running reads delta times I in place of every P word and
  its P update writes the whole of P, which does that initialization. Updates are
  no longer held back by an initialization, only by a switch, so none starts late
  at any K (11 cycles of initialization against 3 of margin at K = 10). A CMD that
  comes after P times x has started waits for the update. ``start_now`` uses
  ``committed``, so the stale ``ok_known`` of the arm cycle no longer lets an
  update start beside an initialization.
- CMD during a switch. A CMD from ``ctx_switch`` on is held in ``init_next`` and
  becomes a pending initialization when the switch ends, after the restore.
- P_INIT. ``init_delta`` follows ``P_INIT`` but holds while an initialization runs,
  and an update that takes delta times I uses the same value.
- Basis stream (``spc_chain_buffer``, ``spc_basis_transmitter``,
  ``spc_basis_phase_ring``, ``spc_basis_chain``). The buffer retires a number whose
  sample has passed without its set, the generator counts how far it is ahead of
  the retired numbers and skips the set of a number already retired, with one
  marker beat so that the chain keeps its count, and a set of a retired number is
  dropped. An early full-rate burst is then cancelled from about sample 40, 25 and
  53 at K = 4, 6 and 8 (107, 65 and 161 before).
- K = 10 (``spc_pkg``, ``spc_chain_buffer``, ``spc_chain_replica``). With no spare
  beat the sets still settled about four numbers behind. Where a set takes a whole
  sample period (``CATCH_UP`` = 6 at K = 10, 0 below), the replica engine, after the
  LEAD window, retires the next six numbers once a sample has passed without its
  replica, and starts a set only when one is held. A full-rate burst from the
  strobe's edge is cancelled from sample 54 to 56. The synthesized netlists at
  K = 6 and 8 are the same with and without this change (content hashes of
  ``synth.v``).
- eco1. The ECO's patches (coherent weight read-back) were applied to the sources,
  so the new layouts carry the read-back and no ECO stage runs.
- Derivative sign-off. ``signoff/spc_chain_k6.toml`` and
  ``signoff/spc_basis_k6.toml`` and their design files read ``func_k6.sdc`` and
  ``shift_k6.sdc``, the derivative's second budget, and their port tables hold its
  delays by port group (chain sample inputs 535 ps, configuration inputs 589 ps,
  sample outputs -23 ps and configuration outputs -20 ps at hold; u_basis
  configuration inputs -3 ps at hold, configuration outputs 557 ps and -15 ps).

Builds
------

The RTL of commit dea74c7 (the netlists at K = 6 and 8 do not change after it)
was synthesized and laid out at 8 threads, ``make final-spc_top`` for the main part
and ``make k6`` for the derivative. The flow's own timer, ps:

===============  ============  ===========  ===========  ===========  =============
level            setup at SS   hold at FF   synthesized  placed       utilization
===============  ============  ===========  ===========  ===========  =============
spc_chain        +12.7         +7.3         83,202       93,876       73%
spc_basis        +20.7         +8.6         22,742       27,699       71%
spc_top          +37.0         +8.0         8,999        20,102       80%
spc_chain (K 6)  +16.4         +2.1         67,012       74,576       72%
spc_basis (K 6)  +22.2         +8.4         21,380       26,010       70%
spc_top (K 6)    +46.0         +10.6        8,977        19,122       79%
===============  ============  ===========  ===========  ===========  =============

Every level routed with no router or antenna violation. The mends cost the chain
877 cells at synthesis (83,202 against 82,325 for the sources with eco1 alone,
synthesized the same way), and it keeps its frozen outline. A clean clone at commit 0ea7d26 through
``.ci/run`` built the main part's three final DEFs equal to these byte for byte.

Own checks
----------

On these layouts, at 8 threads: ``make check-final``, ``check-levels``,
``check-floorplan``, ``scan-shift``, ``xcheck``, ``equiv`` (every level EQUIVALENT),
``mutant-proof``, ``check-flat`` and ``check-netlists``, and the same ``k6-`` checks,
passed, as did ``reach-assertions`` and every bad-input case. Flat timing of the main
part: core_clk +12.7 ps setup at SS and +7.3 ps hold at FF, across partition ports
+145.8 and +41.1 ps; of the derivative +16.4 and +8.0 ps, across its ports +145.0 and
+35.6 ps. ``make budget-after`` and ``make k6-budget-after`` wrote the budget record's
tables again. The top's scan_en tree is 17 repeaters deep, the derivative top's 28.
After the tops' sign-off runs, ``make k6-check-partition-ir`` passed with at least
0.15% of margin at every partition node (worst VDD 1.17% at u_chain2 against 2.0%),
and so did ``make check-partition-ir`` (worst VDD 1.43% at u_chain3 and VSS 1.19% at
u_chain0, the top's own cells 0.62% and 0.68%).


The two bad-input cases of the saturation proof (``make
test-equiv-mutant-bad-input`` and its ``k6-`` twin) took 20 and 24 minutes to find
the changed saturation with 3 threads on a loaded machine. No duration of these
cases before r15 was recorded.

Sign-off
--------

Every configuration ran once with ``--record`` (no release bars), from the working
checkout, two or three at a time at ``-j 4`` (u_basis at ``-j 3``), beside the clean
clone's CI run. The partitions ran before the tops that read their reports.

==============  =====================================================  ========  ========
configuration   verdict                                                setup     hold
==============  =====================================================  ========  ========
spc_chain       SIGNOFF PASS, 28 passed                                +20.0 ps  +7.3 ps
spc_basis       SIGNOFF PASS, 28 passed                                +25.2 ps  +8.5 ps
spc_top         SIGNOFF PASS, 29 passed                                +52.1 ps  +5.9 ps
spc_chain_k6    SIGNOFF OPEN, 27 passed, open: mutants                 +10.9 ps  +3.2 ps
spc_basis_k6    SIGNOFF PASS, 28 passed                                +29.0 ps  +8.3 ps
spc_top_k6      SIGNOFF FAIL, 27 passed, failed: electrical,           +44.7 ps  +0.1 ps
                open: levels
==============  =====================================================  ========  ========

The derivative's partitions were timed on their own budget this time, so their
figures are not comparable with r14's: the chain's setup slack is +10.9 ps against
r14's +19.9 ps on the main part's budget, and its hold +3.2 ps against +6.5 ps.

Mutant draws (over all of 30, control of 20): spc_chain 26 and 19 (survivors 0, 4,
28, 29 and control 90), spc_basis 28 and 17, spc_top 26 and 15 (IR drop VDD 1.62% at its worst partition node, 353.4 mW), spc_chain_k6 24 and
18, spc_basis_k6 28 and 17, spc_top_k6 27 and 15. The main chain's draw keeps the gain
saturation bit (28) and the read-back capture bit (29), which sign-off's prover left
undecided, and still meets its bar. The derivative chain's draw adds the K = 6
schedule arm (9) and the reset of ``px_valid[0]`` (30) and stays at 24, on the tool
row of ``signoff/pending``. The specification's verification record gives each
survivor's outcome.

The derivative's top failed its electrical check on two pins whose slew exceeds
the limit in both modes at every corner::

    fail slew/func/SS: 2 pins over; worst remap5702/A 0.3844 ns (at most 0.32), remap5703/A 0.3738 ns (at most 0.32)

Both are inputs of the sequencer's gates at the west edge. Each is fed by one buffer
that the global route's timing repair placed near the middle channel, about 230 um
away (``rebuffer582``, BUFx3, on u_chain2's ``ctx_done``, and ``rebuffer606``,
BUFx4f, on u_basis's ``ctx_done``), and no stage repairs slew after the global
route. The flow's own final summary counted the same two (``max_slew violations
2``), and the project's check of the finished database does not check slew, so no
step stopped on them. The miss stands in ``signoff/pending`` as
``spc_top_k6:electrical`` with its figures, written after the run had read the
pending list; it has no mend yet. The same top holds hold by +0.1 ps at sign-off,
where the flow read +10.6 ps. Its levels item follows from the chain's tool row.

Not run
-------

- ``make signoff`` from a clean clone, and the release bars. The rows that the runs
  above wrote are in ``runs/signoff.csv``.
- DRC under seeds 2 to 5 (only sign-off's default draw ran at each level).
- ``make repeat-check``.
- The ECO eco1's stage, checks and configurations, which run at commit 31113ba.
