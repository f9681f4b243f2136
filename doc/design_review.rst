Design review
=============

The architecture was checked against concrete cases before design work. R1 to R9
are the findings of the first round of the design review and S1 to S6 those of a
second round on the revised architecture. T1 to T4 are the findings of the review of
the IR plan of release 1.1, whose first draft re-split the 3% of drop as 0.55% in each
partition and 2.45% at spc_top. D1 to D4 and the minor items M1 to M7 are the findings
of the review of the tone count across its range and of the six-tone derivative. Every fix is part of the specification and
the interface. Runs named ``+test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With cfg_clk made by an internal toggle register, a master on the other phase
       left -25 ps of input setup slack while the timer, seeing one phase, reported
       789 ps.
     - high
     - cfg_clk is a top input from the outside divider, and the AXI4-Lite delays are
       constrained to it.
     - sign-off timing of spc_top with cfg_clk on its port, ``+test=workload`` with
       both clocks driven aligned
   * - R2
     - No reset of the internal divider worked, since rst_n stopped or sped up
       cfg_clk, cfg_rst_n stopped its own synchronizer's clock and no reset left it
       unknown.
     - high
     - The divider is gone, and each reset is synchronized on its own clock.
     - ``+test=resets``, four-state simulation with no unknown control output after
       reset
   * - R3
     - A request held for one cfg_clk cycle was seen on two core_clk edges, so a
       read-to-clear or CMD acted twice, and a one-cycle answer could be missed.
     - medium
     - Every transfer between the clocks uses a toggle handshake.
     - ``+test=registers`` and ``+test=resets``
   * - R4
     - A strobe 30 cycles into an update let the update write context A's new weights
       into context B at cycle 53.
     - high
     - A chain finishes an update that has its sample before it saves and restores,
       and the sequencer holds one pending strobe.
     - ``+test=switch``
   * - R5
     - The first burst samples were matched to sets and a replica built from the old
       context's phases, and at K = 10 the delay never shrank.
     - high
     - Sets and replica are dropped at the switch, the strobe lead LEAD = 88 + 5K is
       derived, and earlier samples leave unchanged with ``early_sample``.
     - ``+test=lead`` at LEAD and one cycle under it
   * - R6
     - Tones 15.36 MHz apart looked alike at updates 16 samples apart, so P grew along
       the unseen direction until the denominator crossed zero.
     - high
     - Intervals alternate 15 and 16 (S5), P scaling stops at the diagonal ceiling and
       the denominator guard re-initializes P (S6).
     - ``+test=spaced``
   * - R7
     - Two replicas held ahead with old weights put the first sample with new weights
       60 to 68 cycles after the pin, and the weight step and the P update both
       claimed the lanes at cycle 44.
     - high
     - P times x starts when the set is buffered, one replica is held ahead, weights
       issue before the P update, and new weights apply from sample u + 9 (55
       cycles).
     - ``+test=workload`` figure ``update_latency_cycles`` against the goal of 60,
       lane assertion in every run
   * - R8
     - Four 28 um banks needed 112 um along a 91 um edge, and a second column faced
       the back of the first.
     - medium
     - A 2 x 2 block at the outer edge with both columns mirrored so that the pins
       face east.
     - placed spc_chain with pin access at global route, floorplan check in CI,
       layout picture
   * - R9
     - A read of 218 ps at TT derated by 10% gave 240 ps, where the kit's 1.45 from TT
       to SS gives about 330 ps, so a stage was about 90 ps short.
     - medium
     - The constraints scale the macro arcs by the kit's TT-to-SS and TT-to-FF ratios,
       every read is registered, and the figures are marked as estimates.
     - sign-off timing at SS and FF of spc_chain, spc_basis and spc_top
   * - S1
     - An update started ahead of its sample never finished when the burst ended
       before the sample came.
     - high
     - At a switch, an update whose sample has not come is abandoned with
       ``update_abandoned``, and only one that has its error finishes.
     - ``+test=switch`` with a strobe between the start of P times x and the update
       sample
   * - S2
     - A chain could drop the new context's sets so that their credits were lost, or
       count an old set or credit in flight in the new context.
     - high
     - A per-chain switch handshake on ``basis_restart``, with credits set to 3 only
       after both the reload and the restart.
     - ``+test=switch`` and ``+test=lead``, which check every burst sample against
       the model
   * - S3
     - A reset of one clock domain alone cleared its toggle after an odd number of
       accesses, and the other side took that as a request.
     - high
     - Each domain's reset state reaches the other side, both toggles are held at 0
       while either is in reset, and no request starts until both are out.
     - ``+test=registers`` and ``+test=resets`` with each reset alone in each cycle of a transfer
   * - S4
     - Paths between clk and cfg_clk were signed off with no skew between the two
       pins.
     - medium
     - A pin skew of at most 20 ps either way, added to the uncertainty between the
       clocks (setup 45 ps, hold 28 ps).
     - sign-off timing of spc_top, flat timing across both levels
   * - S5
     - Converter harmonics 15.36 MHz apart, which the block must cancel, were banned
       from one context.
     - medium
     - Updates alternate 15 and 16 samples apart, and the ban is lifted.
     - ``+test=spaced`` with harmonics 1 and 5 of 3.84 MHz in one context
   * - S6
     - Once the denominator guard fired, it could go on skipping every update of that
       context for good.
     - high
     - The guard re-initializes P of the chain's current context, keeps the weights
       and sets ``den_guard``.
     - ``+test=guards``, in which adaptation resumes after the guard
   * - T1
     - At 2.45%, spc_top's share is 17.15 mV against the 16.3 mV read in release 1.0.
       About 3 mV/um lies along the chain's M6 pin at the current node, so a shift of
       the node by 0.28 um, or a rise of 5% in every chain's current (an ECO of the one
       chain database raises all four), fails the top.
     - high
     - The split stays 1.0% in each partition and 2.0% at the top, and every partition
       node of the top must read at least 0.15% under 2.0% in all four placements and on
       both nets.
     - sign-off's ir of spc_top in r09, with the reading at each partition node in the
       run record
   * - T2
     - A partition's own run feeds it at its M6 pins, so its voltage file shows no drop
       along M6, yet 7.4 mV of the top's 16.3 mV lay on 2.46 um of the chain's 0.288 um
       M6 VDD pin. Denser M5 straps lower the partition's figure and leave the top's
       2.33% as it is.
     - high
     - The chain's M6 supply pins are 0.544 um wide. The node is not moved onto an M7
       cut, where it would read about 1.27%, below the 1.70% of the distributed
       analysis.
     - sign-off's ir of spc_top and ``make check-partition-ir``, before (r08) and after
       (r09)
   * - T3
     - With 0.55% per partition, spc_chain VDD (0.92%), spc_chain VSS (0.84%) and
       spc_basis VSS (0.65%) all fail, though VSS fits 3% today (1.41 + 0.84 = 2.25%).
     - medium
     - Removed with the re-split. The partitions keep 1.0% and must stay within it with
       the new pins.
     - sign-off's ir of spc_chain and spc_basis in r09
   * - T4
     - Half of a chain's 101 mA is drawn in its outer 30 um (14.4 uA/um2 against 3.0
       elsewhere), where the P banks' M4 pins fan out and routing is tightest. Denser M5
       straps there would need 1.3 to 1.7 times the M2 to M5 via stacks.
     - medium
     - No partition grid change. The wider M6 pins are judged at the chain's global
       route for overflow on M6 and every other layer and for the slack of the P bank
       read paths, before detailed routing.
     - the chain's global route and sign-off timing in r09
   * - D1
     - At K = 10 two units per chain give 10 lookups in a 5-cycle sample period and the
       bus carries 5 beats in 5 cycles, so both are full. One cycle lost in mid-burst
       makes every later set one cycle late, and about 15 such cycles empty the
       three-set buffer, after which no sample of the burst is cancelled.
     - serious
     - The specification (Tone count, Basis stream) lists the spare beats of every K and
       every source of a lost cycle. At K = 10 a quarter-wave read while ``run`` is 1 is
       answered with SLVERR, as every write already is.
     - ``+test=midburst`` at K = 10 in ``make bench-tones``: register, context table and
       quarter-wave accesses at random phases while every chain streams, with every
       sample checked and every response held to the rule for K
   * - D2
     - At K = 10 P times x takes 20 lane steps, 4 more than at K = 8, and the new weights
       are ready 35 to 37 cycles after the update sample, when the replica of u + 9
       starts at 35. Every run with updates then mismatches.
     - serious
     - The apply point is derived for each K (Tone count, Apply point of new weights): u
       + 9 up to K = 8 and u + 10 at K = 10, with an update latency of 60 cycles there.
     - every run checks the apply point of each update at every K; at K = 10 all twelve
       runs pass and the update latency figure is 60 cycles (``make bench-tones``)
   * - D3
     - Sign-off draws its mutants from the RTL text, so an edit for other values of K
       redraws the mutants of the signed-off chain, which is at 26 of 30 with none to
       spare, and the assertion modules of ``tb/reach`` bind to RTL names that the edit
       may change.
     - serious
     - The generalization is a new release. The netlists at K = 8 must stay byte for byte
       those of release 1.1, the three levels are signed off again on the new RTL with
       the same layouts, and eco1 is rebased and built again.
     - ``make check-netlists`` in CI and in ``make signoff`` against the content hashes
       of release 1.1's netlists, on the RTL of every K; sign-off's function checks on
       the new RTL, the assertion modules bound and failing on their patches, and eco1
       rebased and built again in the release run
   * - D4
     - A build at K = 6 with 21 macros, presented as the design, misses the requirements'
       8 tones and 25 SRAM macros.
     - serious
     - The main part and its targets stay at K = 8. A derivative at another K gets its own
       configurations and its own table of targets and results.
     - the README's targets table of the main part, unchanged
   * - M1
     - The plan counted 31 macros at K = 10.
     - minor
     - 30: 20 P banks, 8 quarter-wave tables and 2 context tables (Tone count).
     - the specification's table
   * - M2
     - The plan gave a fixed update interval of 16 samples.
     - minor
     - 15 or 16 samples, at most 80 cycles, at every K.
     - ``+test=workload``'s update interval figure
   * - M3
     - M6 supply pins of 0.576 um break the deck's width rule.
     - minor
     - 0.544 um, as release 1.1 built them.
     - sign-off's drc of spc_chain in r09 and r10
   * - M4
     - At K = 4 one unit serves a chain, so the two beats of set 0 take four cycles.
     - minor
     - The lead table counts K + 8 cycles for set 0 with one unit, and LEAD is 110 at
       K = 4.
     - the lead table; ``+test=lead`` at K = 4 in ``make bench-tones``
   * - M5
     - The derivative needs one rebudget and both budget tables, whether or not a port
       misses.
     - minor
     - Planned for the derivative.
     - not yet covered; the derivative is not built
   * - M6
     - The derivative's basis generator elaborates 4K = 24 accumulators, not 32.
     - minor
     - 4K accumulators at every K (Tone count).
     - the specification's table
   * - M7
     - The plan's P bank read budget used a derate of 1.45 where the constraints use
       1.50.
     - minor
     - The constraints' 1.50 holds for every part.
     - sign-off timing with the constraints' derates
