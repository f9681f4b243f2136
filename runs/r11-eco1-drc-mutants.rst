r11: DRC draws and mutant rerun of the ECO chain
================================================

Run r11 judged two open points of the ECO chain spc_chain_eco1 on the layout of
r10, in a working build of release 1.2 with eco1 from a checkout of 50d4d2b. No
layout was rebuilt. The ECO's GDS (``build/eco/eco1/spc_chain/final/final.gds``,
sha256 ebc8d682) is the one that the build's whole sign-off run of the ECO chain
read. Each sign-off run used 4 threads and a folder of its own, one run at a time.

On ASAP7 sign-off runs the deck on 44 of the chain's 216 windows of 10 um, and r10
judged the ECO chain's DRC under the default draw only. The ECO adds 453 cells (387
copied from the patched synthesis and 66 repair buffers) between the release's
cells, so draws 2 to 5 were run to cover more of them. The other run repeats the
mutant check with ``patience = 5``, on which the pending row
``spc_chain_eco1:mutants:all`` rests.

DRC draws
---------

The commands, from the project's root::

    signoff run signoff/spc_chain_eco1.toml --only drc --seed 2 --out OUT/drc-s2 -j 4
    signoff run signoff/spc_chain_eco1.toml --only drc --seed 3 --out OUT/drc-s3 -j 4
    signoff run signoff/spc_chain_eco1.toml --only drc --seed 4 --out OUT/drc-s4 -j 4

Each gave ``SIGNOFF PARTIAL spc_chain_eco1 (not signed off): 1 passed``, with the
drc check as follows (seed 2)::

    PASS  drc          3 of 3 items passed, 532 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 26977 markers lie in 12 rules that stock blocks break too, and are not judged

The added cells were found as the components of the ECO's DEF that the start DEF
(the release's ``final.def``) does not hold, fillers and taps aside. That gives 453,
as the stage's report says. ``scripts/drc_windows.py`` counts pins of a cell in the
top's grid of 1,215 windows and has no setting for the chain's die, so its window
search (``window_cells``) was called from a one-off script with the chain's die
(174.312 x 117.18 um) and its grid of 18 x 12 windows. Each added cell counts by the
centre of its placed outline. The default draw was read from the drc folder of the
build's earlier whole run, which left no report.json, so its error count is r10's.

=========  ================  ======  ============  ========  ==================
draw       drc check         errors  stock marks   time (s)  added cells inside
=========  ================  ======  ============  ========  ==================
default    PASS (r10)        0       n/a           n/a       182 of 453
seed 2     PASS, 3 of 3      0       26,977        535       131 of 453
seed 3     PASS, 3 of 3      0       27,656        620       225 of 453
seed 4     PASS, 3 of 3      0       25,064        529       136 of 453
=========  ================  ======  ============  ========  ==================

Times are wall clock for the whole run, the check's own being a few seconds
shorter. The 453 added cells lie in 38 of the 216 windows. The four draws together
cover 120 of the die's windows, 25 of those 38, and 333 of the 453 added cells. No
draw found an error. The stock markers of seed 4 fall in 11 rules, those of seeds 2
and 3 in 12.

Mutants with patience 5
-----------------------

A copy of ``signoff/spc_chain_eco1.toml`` with ``patience = 5`` added as a top-level
key, kept in ``signoff/`` for the run only and deleted afterwards, was run with::

    signoff run signoff/spc_chain_eco1_p5.toml --only mutants --out OUT/mutants-p5 -j 4

It took 404 s and gave::

    OPEN  mutants      1 of 2 items passed, 404 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF PARTIAL spc_chain_eco1 (not signed off): 0 passed; open: mutants

Mutant 27 in ``mutants/mutants.csv`` and in the notes of report.json::

    27,all,survived,,"...spc_chain_control.sv:256: bit 0 of the value after 'end else
        if (weight_read) begin' inverted in 'if (!rst_n) begin', in the logic of
        u_control.captured_imaginary (Yosys's $mux, pin B, bit 0 of 24)"
    survivor 27 (all): ...spc_chain_control.sv:256: bit 0 of the value after ...

Its proof ran as ``prlimit --cpu=20 ... dprove`` and left an empty log, the same
command line and result as in the whole run. Every proof of this run had the same
CPU limit (52 at 20 s and 10 at 19 s) as in the whole run, so ``patience = 5`` did
not lengthen them. Every mutant's verdict equals the whole run's. The survivors of
the draw over all modules are 0, 4, 26, 27 and 29, and the control draw catches 19
of 20 (survivor 90). Only the name of the first run that caught a mutant differs
(``test=spaced`` here, ``test=ceiling`` there). The pending row's text stays as it
is.

======================  ================  ================
figure                  whole run         patience 5
======================  ================  ================
draw over all modules   25 of 30          25 of 30
control draw            19 of 20          19 of 20
mutant 27               survived          survived
mutant 27 proof limit   20 CPU s          20 CPU s
======================  ================  ================

Not run
-------

Seed 5 of the DRC ran after the others, with the same command and ``--seed 5``. It
gave ``PASS drc 3 of 3 items passed, 559 s``, no error and 27,583 stock markers in 11
rules. Its windows were not counted against the added cells, so the coverage figures
above are those of the default draw and seeds 2 to 4, in which 13 of the 38 windows
that hold added cells, with 120 of the added cells, were in no draw. No run of the
deck over the whole die was made. The other checks of the ECO chain were
not repeated.
