polybasite-spc specification
============================

polybasite-spc cancels clock spurs and DC-DC harmonics in the four receive chains of a
TDD handset modem. Each chain subtracts a replica built from K complex tones whose
weights an exponentially weighted RLS update adapts while the burst runs. K is the
sizing parameter (``TONES`` in ``spc_pkg``), even and between 4 and 10, and is 8 in
this implementation. The block runs at 1.2288 GHz in ASAP7 and is built as the top
level ``spc_top`` holding four placements of the hardened chain partition
``spc_chain``, one hardened basis generator partition ``spc_basis`` and its own logic.

What is seen at the ports and registers is specified in *polybasite-spc interface*.


Function
--------

Each chain takes 16-bit I/Q samples at 245.76 Msps, one every five core cycles, and
returns the cancelled stream. At full rate every chain cancels K tones jointly on every
sample and runs an RLS update every 15 or 16 samples. P, the inverse correlation
matrix of the update, is kept for each of four TDD contexts in the chain's own SRAM,
so every burst starts from the state in which the last burst of its context ended.

========================== ===================================
figure                     value
========================== ===================================
samples per chain          one every 5 cycles (245.76 Msps)
tones per chain            K = 8, even, 4 to 10
contexts                   4
longest update interval    16 samples, 80 cycles
mean update interval       15.5 samples, 77.5 cycles
========================== ===================================

The RTL follows the rules of Tone count at every even K from 4 to 10, and the part
that is synthesized, laid out and signed off has K = 8. The testbench's twelve runs
and ``midburst`` were run on the RTL at each K in the simulator (``make
bench-tones``, run r16), with these results and the workload run's figures.

===== ========== ========== ========== ============ ============== ============
K     runs pass  cycles a   cycles an  sample       update latency time of the
                 sample     update     latency                     13 runs
===== ========== ========== ========== ============ ============== ============
4     13 of 13   5.00       80         10           55             6.9 s
6     13 of 13   5.00       80         10           55             8.0 s
8     13 of 13   5.00       80         10           55             8.8 s
10    13 of 13   5.00       80         10           60             10.4 s
===== ========== ========== ========== ============ ============== ============

At K = 8 the ``spaced`` run had failed at the simulator's seed 1 on a random tone
plan whose steady-state P lay above the P ceiling, so the reference model and the RTL
alike set a guard status. The bench draws only plans whose P stays below the ceiling.

Data flow
---------

Samples travel south to north through the die. A chain's sample enters the top at
the south edge, passes two retiming stages to the chain's south edge, is cancelled
inside the chain and leaves at the chain's north edge, from where two more stages
take it to the top's north edge.

A TDD strobe with its context number is taken at the west pins. The sequencer in
``spc_top`` sends ``ctx_switch`` with the context to ``u_basis`` and the four chains
at once. ``u_basis`` reloads its phase accumulators from the context table, while
each chain finishes or abandons its RLS update, saves the old context's weights,
restores the new context's weights and drops every basis set that it holds. When a
chain has done that, it says so on ``basis_restart``, and ``u_basis`` starts sending
that chain the sets of the new burst.

``u_basis`` runs up to three sample sets ahead of each chain. Two phase-to-amplitude
units per chain (one at K = 4) turn the accumulator phases into complex basis values,
and the basis bus carries two tones a beat, so a set takes K/2 beats. The chain returns a credit
on ``basis_advance`` for every set number that it retires. A number whose sample has
passed before its set came is retired without the set, and the generator then skips
that number's set, stepping its phases twice, and sends one marker beat after the
set before it, so that the chain keeps its count of numbers. A set of a retired
number is dropped.

The chain computes the replica of each sample from its buffered set and the current
weights in the cycles just before the sample arrives, and holds one replica ahead.
When the sample arrives, the replica is subtracted and the result saturated to 16
bits. The cancelled value of an update sample is the a priori error of the update.
The gain does not depend on the error, so the RLS engine starts P times x, the
denominator, its reciprocal and the gain as soon as the update sample's set is
buffered. The weight step is issued on the MAC lanes ahead of the P update.

The residual power meters in ``spc_top`` sum the power of each chain's output stream
for readout over AXI4-Lite.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - unit
     - function
   * - spc_chain
     - port registers
     - samples in (south), samples out (north), basis bus, configuration, switch and
       reset (east edge of the chain's own outline)
   * - spc_chain
     - basis buffer
     - three sets of K complex 16-bit values, credit and restart return
   * - spc_chain
     - replica engine
     - two complex multiply-accumulates per cycle (16-bit basis by 24-bit weight), one
       replica held ahead
   * - spc_chain
     - canceller
     - subtract and saturate
   * - spc_chain
     - RLS engine
     - K/2 P banks, K/2 complex MAC lanes, a priori error, Newton-Raphson reciprocal,
       gain, weight step, P update with forgetting, upper triangle only, guards
   * - spc_chain
     - controller
     - update schedule, context save and restore, P initialization, registers, status
   * - spc_basis
     - context table
     - frequency word and start phase for each context, chain and tone
   * - spc_basis
     - phase accumulators
     - 4K accumulators of 32 bits, loaded at each switch
   * - spc_basis
     - phase-to-amplitude units
     - ceil(K/5) units for each chain (8 units at K = 8), quarter-wave lookup with
       quadrant folding and a first-order correction
   * - spc_basis
     - basis transmitters
     - one per chain, with its credit counter and restart handshake
   * - spc_top
     - AXI4-Lite slave and register file
     - on cfg_clk, with a register slice at the west pins
   * - spc_top
     - configuration fabric
     - core_clk configuration bus to u_basis and the four chains, core-domain
       registers, toggle handshakes to the register file
   * - spc_top
     - TDD context sequencer
     - strobe pin registers, one switch in progress and one pending strobe
   * - spc_top
     - retiming stations
     - one input and one output station per chain, of equal depth for all four
   * - spc_top
     - residual power meters
     - one per chain
   * - spc_top
     - reset synchronizers
     - one per clock domain, behind wrappers, with distribution registers


Number formats
--------------

Every value is a two's complement integer with an implied scale. ``sat_N(v)`` clamps v
to [-2^(N-1), 2^(N-1)-1], ``>>>`` is an arithmetic shift right (floor), ``>>`` a
logical one, and ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``. Sums written as exact are
formed without rounding or saturation.

=================== ====== =========== ============================================
quantity            bits   scale       note
=================== ====== =========== ============================================
sample d, out       16     1           I and Q
basis x_k           16     2^14        cos + j sin, amplitude 2^14
weight w_k          24     2^8         sample units
P entry             24     2^22        diagonal imaginary parts are 0
g, k, den           24     2^19
frequency word F    32     2^32        phase step per sample, full turn 2^32
start phase S       32     2^32
forget_m            4                  lambda = 1 - 2^-m, m from 2 to 12
delta (P_INIT)      24     2^22        default 0x100000 (0.25)
=================== ====== =========== ============================================


Basis generation
----------------

For each context c, chain h and tone k the context table holds a frequency word F and
a start phase S in the 64-bit word ``{S, F}`` at word address ``c*4K + h*K + k``
(``c*32 + h*8 + k`` at K = 8), in the first macro for words 0 to 127 and in the
second for words 128 to 159. At
a switch to context c the accumulator of (h, k) is loaded with S. Set n of chain h
(n = 0, 1, 2 and so on since the switch) uses the phase ``A = S + n*F`` modulo 2^32.

Each phase is turned into a basis value as follows.

1. ``q = A[31:30]``, ``idx = A[29:22]``, ``f = A[21:12]``.
2. The quarter-wave table word ``T[idx] = {sin_a[31:16], cos_a[15:0]}`` is read. The
   table holds ``round(16384*sin(idx*pi/512))`` and ``round(16384*cos(idx*pi/512))``.
3. ``d = (f * 25736) >> 10``, unsigned. 25736 is pi/512 at a scale of 2^22, so d is
   the residual angle at that scale.
4. ``s1 = sat16(sin_a + ((cos_a * d) >>> 22))`` and
   ``c1 = sat16(cos_a - ((sin_a * d) >>> 22))``, with 17-bit intermediates.
5. The quadrant folds the result. ``sat16(-v)`` is used for every negation.

=== =========== ===========
q   re          im
=== =========== ===========
0   c1          s1
1   -s1         c1
2   -c1         -s1
3   s1          -c1
=== =========== ===========

One beat of the basis bus carries tones ``2p`` and ``2p+1`` of one set. The beats of a
set come in pair order 0 to K/2-1 and the sets in sample order.


Cancellation
------------

The replica of a sample is ``y = sum_k conj(w_k) * x_k`` over its set.

* ``acc_re = sum_k (w_re*x_re + w_im*x_im)`` and ``acc_im = sum_k (w_re*x_im - w_im*x_re)``, exact.
* ``y_re = rnd(acc_re, 22)`` and ``y_im = rnd(acc_im, 22)``.
* ``out = sat16(d - y)`` for each component.

A sample is cancelled when ``cancel_en`` is 1, the chain is ready and a replica for it
exists. Otherwise it leaves unchanged. The sample index n counts the samples at the
chain since its last switch, from 0, and every sample retires exactly one set (set
n). If set n has not arrived when sample n comes, the sample leaves unchanged and the
set is dropped when it arrives.


RLS update
----------

Update schedule
~~~~~~~~~~~~~~~

The update samples are ``n = 15, 30, 46, 61, 77, 92, 108`` and so on, that is
``u_j = 15 + floor(31*j/2)``. The intervals alternate between 15 and 16 samples,
starting with 15, so the longest is 16 samples (80 cycles at full rate) and the mean
15.5. Because the intervals differ by one sample, two tones whose frequencies differ
by a multiple of 245.76/16 = 15.36 MHz (harmonics 1 and 5 of a 3.84 MHz converter)
show different phase steps between successive updates. The update can then tell
apart any two tones whose frequencies are not equal modulo the sample rate, but it
holds a plan only while the steady-state P stays below the P ceiling (Tone plans).

An update takes place at update sample u only while ``adapt_en``, ``cancel_en`` and
``run`` are 1 and sample u was cancelled with a replica. An update sample that left
unchanged is skipped, and the schedule goes on by sample index.

A chain holds a context only from a switch taken while ``run`` is 1. When ``run``
falls it drops the context, so it cancels no sample and starts no update until the
next switch, and an update whose sample has not come is dropped without
``update_abandoned``. ``early_sample`` is set only by a sample within LEAD of such a
switch.

Arithmetic
~~~~~~~~~~

The update at sample u uses the set ``x = x[u]``, the a priori error ``e = out[u]``
(the saturated cancelled value), the stored P of the current context, the weights w
in use for sample u and ``m = forget_m``. P is stored as its upper triangle, and
``P_ij = conj(P_ji)`` for i > j.

1. ``G_i = sum_j P_ij * x_j``, an exact complex sum, and ``g_i = sat24(rnd(G_i, 17))``.
2. ``D = sum_i (x_re_i*g_re_i + x_im_i*g_im_i)``, exact, and
   ``den = sat24(rnd(D, 14) + 2^19 - 2^(19-m))``.
3. Denominator guard. If ``den < 2^19 - 2^(19-m)``, x^H P x is negative and P is no
   longer positive definite. The weights are kept, P of the current context is set to
   delta times I, ``den_guard`` is set and the update ends here.
4. Reciprocal. s is the number of leading zeros of den as a 24-bit unsigned value and
   ``N = den << s``, so bit 23 of N is set. ``y = 11842741 - ((N*7895161) >> 24)``,
   followed by two iterations of ``t = (N*y) >> 24`` and ``y = (y*(2^23 - t)) >> 22``,
   all unsigned, with y of 24 bits. The two constants are 48/17 and 32/17 at a scale
   of 2^22. Since den is at least 3 * 2^17, s is never more than 5.
5. Gain. ``k_i = sat24((g_i*y) >>> (27 - s))`` for each component.
6. Weights. ``w_re += rnd(kr*er + ki*ei, 11)`` and ``w_im += rnd(ki*er - kr*ei, 11)``,
   each then saturated with sat24.
7. P. For every i <= j, ``t_ij = P_ij - rnd(k_i * conj(g_j), 16)`` (complex, with
   ``k*conj(g) = (kr*gr + ki*gi) + j(ki*gr - kr*gi)``). Then, unless some stored
   diagonal ``P_ii.re`` of the P before this update is at least 2^22,
   ``t_ij = t_ij + (t_ij >>> m) + (t_ij >>> 2m)`` for each component, which is the
   forgetting scaling 1/lambda to second order. ``P_ij = sat24(t_ij)``. On the
   diagonal the imaginary part is forced to 0 and the real part clamped to at most
   2^22. When the scaling is skipped, ``ceiling_hit`` is set.

An update that completes step 7 increments ``UPDATES``. One ended by the guard does
not.

New weights apply from sample u + A of the same context, where A is 9 up to K = 8 and
10 at K = 10 (Tone count). Samples u + 1 to u + A - 1 are cancelled with the weights
that sample u used.

P initialization
~~~~~~~~~~~~~~~~

After ``rst_n`` each chain sets P of all four contexts to delta times I and every
weight to 0, which takes fewer than 200 cycles, and then raises ``p_ready``. A CMD
write or the denominator guard sets P of one context to delta times I and keeps its
weights. delta is the value of ``P_INIT`` when the initialization starts, and the
chain holds that value until the initialization ends.

An initialization never runs beside an update that reads P. An update whose P times x
starts while an initialization of its context is queued or running reads delta times
I in place of every P word, and so does that initialization: its P update writes the
whole of P. A CMD that comes after an update's P times x has started waits for that
update, which completes with the old P. An update therefore never waits for an
initialization, and its new weights apply from u + A in every case.

MAC lanes and P banks
~~~~~~~~~~~~~~~~~~~~~

The K/2 complex MAC lanes serve steps 1, 2, 5, 6 and 7, and no two operations issue on
one lane in a cycle. Each lane reads its P entry from its own bank, so every cycle of
steps 1 and 7 reads K/2 distinct banks (four at K = 8). The K(K+1)/2 upper-triangle
entries of a context (36 at K = 8) are spread over the K/2 banks with K + 1 entries in
each (nine at K = 8). An entry is the word ``{im[23:0], re[23:0]}`` in bits 47 to 0.
Each bank also keeps 8 words of saved weights, two for each of the four contexts,
which hold a context's weights while it is idle. The sum is 4(K+1) + 8 words of the
64 (44 at K = 8, 52 at K = 10).

The assignment of entries to banks and the issue schedule of the lanes follow.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - bank
     - entries (i, j) of each context
     - saved weights
   * - 0
     - (0, 0), (0, 7), (1, 3), (1, 6), (2, 5), (3, 4), (4, 4), (4, 7), (5, 6)
     - tones 0 and 4, words 36 + 2c and 37 + 2c
   * - 1
     - (0, 1), (0, 4), (1, 1), (1, 7), (2, 3), (2, 6), (3, 5), (5, 5), (5, 7)
     - tones 1 and 5, words 36 + 2c and 37 + 2c
   * - 2
     - (0, 2), (0, 5), (1, 4), (2, 2), (2, 7), (3, 6), (4, 5), (6, 6), (6, 7)
     - tones 2 and 6, words 36 + 2c and 37 + 2c
   * - 3
     - (0, 3), (0, 6), (1, 2), (1, 5), (2, 4), (3, 3), (3, 7), (4, 6), (7, 7)
     - tones 3 and 7, words 36 + 2c and 37 + 2c

Entry (i, i) is in bank i mod 4, and entry (i, j) with i < j in bank
(i + j + floor(j/4)) mod 4. Within a bank the entries are kept in the order of the
table as slots 0 to 8, and slot s of context c is word 9c + s. Words 0 to 43 are
written at the initialization after reset.

P times x takes 16 steps. In each step lane b reads one slot of bank b and adds one
complex product to the accumulator of one row, and the four rows of a step always
differ. (r, c) is P[r][c] as stored, and (r, c)* means conj(P[c][r]) from the
stored entry (c, r), used for row r. Step s of steps 0 to 2 uses only the tones of
beats 0 to s of the set, so the reads start with the set's first beat.

::

  step  lane 0        lane 1        lane 2        lane 3
   0    (7,0)* s1     (4,0)* s1     (2,0)* s0     (3,0)* s0
   1    (4,3)* s5     (7,1)* s3     (0,2)  s0     (5,1)* s3
   2    (3,4)  s5     (2,3)  s4     (5,0)* s1     (0,3)  s0
   3    (5,6)  s8     (3,5)  s6     (6,6)  s7     (2,4)  s4
   4    (1,6)  s3     (5,5)  s7     (0,5)  s1     (4,2)* s4
   5    (0,7)  s1     (1,7)  s3     (2,7)  s4     (7,3)* s6
   6    (1,3)  s2     (0,1)  s0     (6,7)  s8     (2,1)* s2
   7    (4,4)  s6     (6,2)* s5     (5,4)* s6     (1,5)  s3
   8    (7,4)* s7     (5,7)  s8     (6,3)* s5     (4,6)  s7
   9    (2,5)  s4     (1,1)  s2     (4,1)* s2     (6,0)* s1
  10    (5,2)* s4     (3,2)* s4     (7,6)* s8     (0,6)  s1
  11    (3,1)* s2     (0,4)  s1     (2,2)  s3     (6,4)* s7
  12    (0,0)  s0     (2,6)  s5     (4,5)  s6     (3,7)  s6
  13    (6,5)* s8     (7,5)* s8     (3,6)  s5     (1,2)  s2
  14    (6,1)* s3     (5,3)* s6     (1,4)  s2     (7,7)  s8
  15    (4,7)  s7     (1,0)* s0     (7,2)* s4     (3,3)  s5

The denominator takes one operation (lane b forms x^H g for rows b and b + 4), the
gain one (lane b for rows b and b + 4), the weights two (tone b, then tone b + 4),
and the P update nine, in which lane b reads and writes slots 0 to 8 of its own bank
only. The last P times x read comes 15 cycles after the set's first beat, the
denominator at 28, the reciprocal at 39 and the gain at 43; the next weights are
ready at 47 and 48, and the last P write at 59.


Context switch
--------------

At ``ctx_switch`` each chain does the following, in order.

1. An update counts from the taking of its set, when P times x starts, to its
   sample. A switch before the sample abandons the update, whatever ``adapt_en``.
   Its P and weights are untouched and ``update_abandoned`` is set. An update whose
   sample has arrived finishes and writes its weights and P to the old context.
2. A P initialization queued by CMD before ``ctx_switch`` completes. A CMD that comes
   from ``ctx_switch`` on is held and initializes the new context after step 3.
3. The old context's weights are saved into its bank words and the new context's
   weights restored.
4. Every set, the held replica and every basis beat is dropped until the chain pulses
   ``basis_restart``, which comes at least 8 cycles after ``ctx_switch`` so that every
   beat sent before ``u_basis`` saw the switch has arrived.
5. The sample index restarts at 0 and the chain pulses ``ctx_done``.

``u_basis`` stops sending to every chain, reads the 4K table words of the new context
into its accumulators and pulses ``ctx_done``. It ignores ``basis_advance`` from a
chain until that chain's ``basis_restart``. When both the reload is done and the
chain's restart has come, it sets that chain's credits to 3 and sends set 0.

The chains count cycles from ``ctx_switch`` and decide early samples by that count
alone, so the outcome does not depend on how long the switch took. A burst's first
sample must reach the top pins at least LEAD = 88 + 5K cycles after the strobe, and
110 at K = 4, where one unit serves a chain. The
allotments that add up to LEAD follow, in cycles from the edge on which the strobe is
taken at the pins. The worst case is a switch that meets an update whose sample
arrived in the same cycle, with a CMD initialization queued behind it.

.. list-table::
   :header-rows: 1
   :widths: 52 18 8 8 8 8

   * - part
     - cycles
     - K = 4
     - K = 6
     - K = 8
     - K = 10
   * - strobe at the pins to ``ctx_switch`` in the partitions' port registers
     - 3
     - 3
     - 3
     - 3
     - 3
   * - update in flight completes (P times x 2K, gain and weights 4, P update K + 1,
       reciprocal and pipelines 35)
     - 3K + 40
     - 52
     - 58
     - 64
     - 70
   * - queued P initialization (K + 1 bank writes and 3)
     - K + 4
     - 8
     - 10
     - 12
     - 14
   * - weights saved and restored
     - 6
     - 6
     - 6
     - 6
     - 6
   * - ``basis_restart`` through the chain's and u_basis's port registers
     - 2
     - 2
     - 2
     - 2
     - 2
   * - set 0 through the phase-to-amplitude pipeline and K/2 beats, a beat every
       other cycle with one unit
     - K/2 + 8, K + 8 with one unit
     - 12
     - 11
     - 12
     - 13
   * - set 0 into the chain's buffer
     - 2
     - 2
     - 2
     - 2
     - 2
   * - replica of sample 0 (K/2 MAC cycles and 7)
     - K/2 + 7
     - 9
     - 10
     - 11
     - 12
   * - margin
     - 20
     - 20
     - 20
     - 20
     - 20
   * - less sample 0's own path from the pins to the subtract stage
     - -4
     - -4
     - -4
     - -4
     - -4
   * - LEAD
     - 88 + 5K, 110 at K = 4
     - 110
     - 118
     - 128
     - 138

The reload in ``u_basis`` runs beside the chain's parts and takes 4K reads and 4
cycles, which is shorter than the chain's worst case of 4K + 52 cycles up to its
restart. A configuration access to the context table takes precedence over the reload
and delays it by one cycle. A switch is complete, with all five ``ctx_done`` at the
sequencer, between 4K + 7 and 4K + 55 cycles after the strobe, depending on the work
in flight. With no update or initialization in flight the reload sets the length,
3 + 4K + 4 cycles.

A strobe that comes while a switch is in progress is held pending. A later one
replaces it and sets ``strobe_replaced``. The pending strobe is issued in the cycle
after the last ``ctx_done``, and its LEAD counts from that issue.


Latencies
---------

A latency in cycles counts the registers on the path, so a sample taken at the input
pins on edge t is taken from the output pins on edge t + 10.

======================================= ========================================= ======
segment                                 registers                                 cycles
======================================= ========================================= ======
dfe pins to chain input port            pin register, two station stages          3
chain input port to chain output port   port register, replica subtract,          4
                                        saturate, port register
chain output port to out pins           two station stages, pin register          3
pin to pin                                                                        10
======================================= ========================================= ======

The update latency is the time from an update sample at the input pins to the first
sample cancelled with the new weights at the output pins. At K = 8 new weights apply
from sample u + 9, which reaches the chain 9 * 5 = 45 cycles after sample u at full
rate, so the latency is 3 + 45 + 4 + 3 = 55 cycles against a limit of 60. It is 55
cycles from K = 4 to 8 and 60 at K = 10 (Tone count). P of an update
must be written before the next update's P times x reads it. At full rate the next
update sample comes 15 or 16 samples later (75 or 80 cycles), and P times x starts as
soon as that sample's set is buffered.

=============================== ============ =========
figure                          value        limit
=============================== ============ =========
``cycles_per_sample``           5            5
``cycles_per_update``           80           80
``sample_latency_cycles``       10           16
``update_latency_cycles``       55           60
=============================== ============ =========


Tone count
----------

K is even and between 4 and 10. The part that is laid out and signed off has K = 8.
The units that scale with K follow these rules, and every other rule of this
specification is written for any K in that range.

=========================================== =================== ====== ====== ====== ======
item                                        rule                K = 4  K = 6  K = 8  K = 10
=========================================== =================== ====== ====== ====== ======
complex MAC lanes per chain                 K/2                 2      3      4      5
P banks per chain (fakeregfile_64x64)       K/2                 2      3      4      5
P bank words used of 64                     4(K + 1) + 8        28     36     44     52
context table words                         16K                 64     96     128    160
context table macros (fakeram7_128x64)      ceil(16K/128)       1      1      1      2
phase accumulators                          4K                  16     24     32     40
phase-to-amplitude units per chain          ceil(K/5)           1      2      2      2
quarter-wave tables (fakeram7_256x32)       4 ceil(K/5)         4      8      8      8
SRAM macros in all                                              13     21     25     30
basis beats per set                         K/2                 2      3      4      5
spare basis beats per sample period         5 - K/2             3      2      1      0
P times x steps                             2K                  8      12     16     20
lane cycles of one update                   3K + 5              17     23     29     35
=========================================== =================== ====== ====== ====== ======

One phase-to-amplitude unit gives one value a cycle, so a chain needs ceil(K/5) units
for its K values in every five-cycle sample period. With one unit (K = 4) a pair takes
two cycles, the beats of a set come every other cycle, and set 0 reaches the chain two
cycles later than with two units. The update schedule (15 or 16 samples, at most 80
cycles) does not depend on K.

At K = 4 the first unit of a chain takes the even and the odd tones' accumulators in
turn. The second unit's table and amplitude stages stay in the RTL without inputs or
readers, and synthesis removes them with their table, which keeps the instance names
of K = 8. Below K = 10 the second context table macro is removed in the same way.

Bank map and lane schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank rule of MAC lanes and P banks holds at every K with K/2 in place of 4: entry
(i, i) is in bank i mod K/2, and entry (i, j) with i < j in bank
(i + j + floor(j/(K/2))) mod K/2. Every bank then holds K + 1 entries of each
context, two of them on the diagonal. Slot s of context c is word (K + 1)c + s, and
the saved weights of context c are words 4(K + 1) + 2c and 4(K + 1) + 2c + 1, bank b
holding tones b and b + K/2.

P times x takes 2K steps. In every step lane b reads one slot of bank b, the K/2 rows
of a step differ, and step s < K/2 uses only the tones of beats 0 to s, so the reads
start with the set's first beat. Every off-diagonal entry is read twice, once for its
row and once, conjugated, for its column's row. The tables at K = 8 are those given
under MAC lanes and P banks. The bank maps and schedules of every K, with the checks
of these rules, are in *polybasite-spc lane schedules by tone count*.

The other operations of an update keep their form: the denominator and the gain take
one lane operation each (lane b for rows b and b + K/2), the weights two (tone b, then
tone b + K/2) and the P update K + 1, in which lane b reads and writes its own bank.
Counted from the set's first beat, the last P times x read comes at 2K - 1, the
denominator at 2K + 12, the reciprocal at 2K + 23, the gain at 2K + 27, the next
weights at 2K + 31 and 2K + 32, and the last P write at 3K + 35 (15, 28, 39, 43, 47 and
48, and 59 at K = 8).

Apply point of new weights
~~~~~~~~~~~~~~~~~~~~~~~~~~

New weights of the update at sample u apply from sample u + A. The replica of sample
n is formed once sample n - 2 has reached the chain, which at full rate is 5(n - 2 - u)
cycles after sample u. The update needs the replica of sample u, so its set has been
buffered before sample u - 2 arrived, and its first beat came at least K/2 cycles
before that. The new weights are therefore ready at most 22 + 3K/2 cycles after sample
u reaches the chain, and A is the smallest value from 9 on for which
5(A - 2) > 22 + 3K/2.

===== ========================== ============================= == =====================
K     weights ready after u (at  replica of u + 9 starts after  A  update latency
      most, cycles)              u (cycles)                        (cycles, limit 60)
===== ========================== ============================= == =====================
4     28                         35                            9  55
6     31                         35                            9  55
8     34                         35                            9  55
10    37                         35                            10 60
===== ========================== ============================= == =====================

The update latency is 3 + 5A + 4 + 3 cycles, from the update sample at the input pins
to the first sample cancelled with the new weights at the output pins. At K = 10 a
sample u + 9 still uses the weights that sample u used.

Basis stream
~~~~~~~~~~~~

A cycle that the basis path loses in mid-burst delays every later set of the burst
unless a sample period has a beat to spare. From K = 4 to 8 each sample period has at
least one spare beat, so the generator regains a lost cycle within the next sample
period and the three-set buffer never runs dry. At K = 10 the bus and the units are
busy in every cycle, so nothing may take a cycle of the basis path during a burst.
The sources of such a cycle and how each is kept out of a burst follow.

=============================================== =====================================================
source                                          during a burst (``run`` at 1 since the strobe)
=============================================== =====================================================
quarter-wave table write                        answered with SLVERR at every K, no cycle taken
quarter-wave table read                         at K = 4 to 8 served in a spare cycle; at K = 10
                                                answered with SLVERR and not read, no cycle taken
context table access                            uses the context table's own port, which the burst
                                                does not read
chain register access                           handled by the chain's controller, apart from the
                                                basis buffer and the replica engine
credit return                                   one ``basis_advance`` a set number, as many as are
                                                sent or retired
=============================================== =====================================================

While ``run`` is 0 samples pass unchanged, and the next burst starts from a strobe
that restarts the generator, so a cycle lost then delays no cancelled sample.

For the same reason the sets of an early burst at K = 10 gain nothing on its
samples, and retiring only the numbers already passed leaves the sets about four
numbers behind. There (``CATCH_UP`` in ``spc_pkg``, 6 at K = 10 and 0 below) the
replica engine, once a sample has passed without its replica after the LEAD window of
the switch, retires the next six numbers ahead of the samples, so that the generator
skips past its own latency, and it starts a set only when one is held. A replica that
lands late while the set of the next number is already under way starts this only
when the last two samples arrived K/2 cycles apart or less, since at a lower rate
that set gains on its sample. Replicas still under way when it starts are dropped,
even those that land in time, so that the numbers retired ahead never follow a
cancelled sample. A full-rate burst from the strobe's edge is then cancelled from
about sample 55, against 40, 25 and 53 at K = 4, 6 and 8, where spare beats let the
sets catch up without it. Bursts with a sample every 6 or 7 cycles from the edge are
cancelled from about sample 32 and 22.

Sizing in the RTL
~~~~~~~~~~~~~~~~~

The RTL takes every rule of this section from ``TONES`` in ``spc_pkg``, which
derives PAIRS, PAIR_BITS, UNITS, LEAD, WEIGHT_DELAY (A) and the widths of rows, bank
slots and P times x steps. The chain's lanes, P banks, row accumulators, update
length (K + 10 cycles from the first weight operation) and WEIGHT_k decode follow
K/2 and K. The schedule module holds one block of tables for each K, that of K = 8
as laid out and the others as *polybasite-spc lane schedules by tone count* gives
them, and ``make lane-schedule`` compares every block with that document. The basis
generator sizes its pair field by PAIR_BITS and maps the context table as above, with
the second macro at K = 10, one unit per chain at K = 4 and the quarter-wave read
refused while ``run`` is 1 at K = 10. The register file passes 0x2400 to 0x24FF to
``u_basis`` at K = 10 only.

At K = 8 every level synthesizes to exactly the netlist that the layouts were built
from (``make check-netlists``). The testbench's runs and ``midburst`` pass at K = 4,
6, 8 and 10, and the workload run's four figures meet
their goals at each K (``make bench-tones``, Verification). Only the part at K = 8
is synthesized, laid out and signed off. Timing at other K is not checked.


Memories
--------

Every SRAM sits behind a wrapper with a behavioral model of its macro. A read of the
address written in the same cycle returns the old data, and the read output holds
its value when not read.

========================= ================== ============== ===== ========== ========
memory                    macro              size (um)      count level      read
========================= ================== ============== ===== ========== ========
P bank, 1R1W              fakeregfile_64x64  8.36 x 28.0    4 x 4 spc_chain  next cycle
context table, 1RW        fakeram7_128x64    16.72 x 21.6   1     spc_basis  next cycle
quarter-wave table, 1RW   fakeram7_256x32    8.36 x 42.0    8     spc_basis  next cycle
========================= ================== ============== ===== ========== ========

The P bank wrapper ``spc_pbank_ram`` has separate read and write ports and a write
mask tied to all ones. The read data is registered before any logic. At K = 10 the
context table needs 160 words, so a second 128x64 macro is added and the table's
address map widens.

The kit gives the macros a typical view only, with a read of 218 ps. Sign-off derates
instances with only a typical view by 10%, but the kit's own flops slow by more from
TT to SS. Over the clock-to-output tables of DFFHQNx1 in RVT the median ratio is 1.48
from TT to SS and 0.71 from TT to FF. The constraints take these as 1.50 and 0.70 and
scale the macro arcs by them, on top of the 5% OCV, at the slow and fast corners. A
read then takes 218 * 1.50 * 1.05 = 343 ps, and the first register after the macro
keeps 813.8 - 343 - 25 - 20 = 426 ps after uncertainty and setup. Every timing and power
figure that rests on the macros is an estimate. Their power for IR drop is taken as
2.0 mW for each P bank and 1.5 mW for the context table and each quarter-wave table.


Clocking
--------

========== ============ ============ ==================================================
clock      port         period       domain
========== ============ ============ ==================================================
core_clk   ``clk``      813.8 ps     partitions, sequencer, stations, meters, fabric
cfg_clk    ``cfg_clk``  1627.6 ps    AXI4-Lite slave and register file, spc_top only
========== ============ ============ ==================================================

cfg_clk is clk divided by two outside the block and delivered on its own west pin,
rising with every second rising edge of clk. Both clocks are created on their ports,
so the timer relates them. The two pins may be skewed by at most 20 ps either way.
The constraints add that skew to the uncertainty between the two clocks, which is
45 ps for setup (25 + 20) and 28 ps for hold (8 + 20).

The partitions see core_clk alone, and their configuration ports run on it. Every
transfer between the register file and the core-clock fabric uses a toggle handshake.
The requesting side toggles its request register, the other side acts once on the
change and answers with its own toggle. The crossing paths are timed as single core
cycles with no exception, which leaves 813.8 - 45 = 769 ps.

In shift mode both clock pins carry the 100 MHz test clock.


Resets
------

``rst_n`` (core domain) and ``cfg_rst_n`` (configuration domain) are active low and
asynchronous at the pins. ``spc_top`` synchronizes each on its own clock through two
flops behind the wrapper ``spc_reset_sync`` and distributes it as a synchronous reset
through a root register and a distribution register. Each partition registers its
``rst_n`` once more at its port. No flop has an asynchronous reset, because the kit's
scan flops have none. Clocks run during reset.

Each domain passes its reset state to the other side through a register. While either
side is in reset, both hold their handshake toggles at 0 without acting, the
configuration side answers an outstanding AXI4-Lite access with SLVERR, and no new
request starts until both are out of reset. Clearing a toggle therefore never looks
like a request.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - every partition, sequencer, stations, meters, core-domain registers (CTRL,
       STATUS, CONTEXT and every chain register) and the core side of the handshakes
     - SRAM contents (the tables and the bank words), SCRATCH, the AXI4-Lite slave.
       P of all four contexts is initialized after the reset, and core-domain targets
       answer SLVERR until every chain raises ``p_ready``
   * - ``cfg_rst_n`` alone
     - AXI4-Lite slave, register file, SCRATCH and the configuration side of the
       handshakes
     - everything in the core domain. A core-side operation already started completes
       and its answer is dropped
   * - both
     - all of the above
     - SRAM contents

The minimum lengths cover the synchronizer, the distribution and the passage of the
reset state to the other domain, where the other side must take it on two of its own
edges.

================================================== ============= =============
part                                               rst_n (clk)   cfg_rst_n (clk)
================================================== ============= =============
synchronizer                                       2             4
root and distribution registers                    2             4
partition port register                            1
reset state taken by the other side on two edges   4             2
sum                                                9             10
minimum length                                     32            32
================================================== ============= =============

``rst_n`` must be low for at least 32 clk cycles and ``cfg_rst_n`` for at least 16
cfg_clk cycles. The margin over the sum covers a reset that begins or ends at any
phase of the other clock and a pulse that misses one synchronizer edge.


Floorplan
---------

The first outlines are derived from the estimates of 60,000 cells for a chain, 35,000
for u_basis and 20,000 for the top's own logic, at 0.12 um2 a cell and 66%
utilization of the core with the macros counted in. Trial synthesis replaces the cell
counts, and the outlines follow from the same rules.

=========== ======================================================= ========= ========== ==============
level       core area at 66% (um2)                                  area      aspect     core (um)
=========== ======================================================= ========= ========== ==============
spc_chain   (60,000 x 0.12 + 4 x 8.36 x 28.0) / 0.66                12,330    1.5 : 1    135.9 x 90.7
spc_basis   (35,000 x 0.12 + 16.72 x 21.6 + 8 x 8.36 x 42.0) / 0.66 11,170    1 : 2.5    66.9 x 166.9
=========== ======================================================= ========= ========== ==============

The chain's core height is sqrt(12,330 / 1.5) = 90.7 um, rounded to an even number of
0.27 um rows (336), and its width 12,330 / 90.7 = 135.9 um on the 0.054 um site grid.
The core of u_basis is sqrt(11,170 x 2.5) = 166.9 um tall (618 rows) and 66.9 um
wide. A margin of 1.08 um (four rows) surrounds each core, so the outlines are
138.0 x 92.9 um for a chain and 69.1 x 169.0 um for u_basis.

``spc_top`` places the chains in two columns with u_basis between them. The width is
two side strips of 6.5 um, two chains, two 10 um channels and u_basis, that is
2 x 6.5 + 2 x 138.0 + 2 x 10 + 69.1 = 378 um. The height is a south and a north strip
of 8 um, two chains and one 10 um channel, that is 2 x 8 + 2 x 92.9 + 10 = 212 um.
The partitions take 4 x 138.0 x 92.9 + 69.1 x 169.0 = 63,000 um2 of the 80,100 um2,
and the top's own 2,400 um2 of cells sit in the remaining 17,100 um2. u_basis is
centred on the stack of chains, which leaves 13.4 um below and above it.

========== ============ ================ ================
instance   orientation  origin (um)      outline (um)
========== ============ ================ ================
u_chain0   R0           (6.5, 8.0)       138.0 x 92.9
u_chain1   R0           (6.5, 110.9)     138.0 x 92.9
u_basis    R0           (154.5, 21.4)    69.1 x 169.0
u_chain2   MY           (233.6, 8.0)     138.0 x 92.9
u_chain3   MY           (233.6, 110.9)   138.0 x 92.9
========== ============ ================ ================

Trial synthesis at K = 8 gave the counts below, and the outlines now follow from them
by the same rules, with flops counted at their scan-flop size. The chain is 29% above
its estimate and u_basis 38% below it. K = 6 would bring the chain near its estimate
but take u_basis further from its own, and the chain's lane schedule and bank map are
written for K = 8, so K stays at 8. With 117 um chains the stack is taller than
u_basis, which leaves about 40 um above and below u_basis for the top's own logic.

=========== ======== ======= ========================= ===========================
level       estimate cells   outline (um)              placement in spc_top
=========== ======== ======= ========================= ===========================
spc_chain   60,000   77,742  174.3 x 117.2             x = 12.1 (R0), 272.2 (MY);
                                                       y = 13.0, 138.2
spc_basis   35,000   21,591  66.2 x 162.0              (196.1, 51.8)
spc_top     20,000   9,015   447.8 x 268.4 (die)
=========== ======== ======= ========================= ===========================

The size estimates are therefore exceeded, and the planned size of the design is
corrected here at K = 8. K is held there by the 25 SRAM macros of the requirements,
because the macro count is 4 x K/2 P banks, eight quarter-wave tables and one
context table for every 128 of the 16K table words. That gives 25 at K = 8 only (21
at K = 6 and 30 at K = 10). The requirements plan about 300,000 placed cells. At
K = 8 the design has 341,575 cells from synthesis over both levels and 407,320
placed cells after routing, not counting fill and tap cells (r07). The planned size
is therefore about 410,000 placed cells.

=========== ============== ================= ===================== ===============
level       planned cells  placements        synthesized (r07)     placed (r07)
=========== ============== ================= ===================== ===============
spc_chain   60,000         4                 77,738 each           92,263 each
spc_basis   35,000         1                 21,582                25,095
spc_top     20,000         1 (own logic)     9,041                 13,173
all         about 300,000                    341,575               407,320
=========== ============== ================= ===================== ===============

The channels are 9.72 um between the west chains and u_basis, 9.88 um between u_basis
and the east chains and 8.10 um between the lower and upper chains. The strips take
their width from what they hold. The west strip holds the AXI4-Lite slave and the
register file beside the bus pins (about 120 um2 of cells, 0.06 to 0.44 of the
height) and the TDD sequencer beside the strobe and context pins. The south strip
holds the four input stations, each under its own sample pins (about 35 um2 each),
and the north strip the four output stations and power meters, each over its
sample pins (about 215 um2 each). At 10.8 um (40 rows) each strip leaves every unit
under half of its region, and the sample wires keep M2 to M4 in it. The south strip
was 21.6 um while the register file's requests ran along it to the logic under
u_basis; with the register file at the west pins nothing in it needs more, so the
die is 447.8 x 268.4 um (120,170 um2).

The chain's own outline has its basis and configuration pins on the east edge, so the
right-hand pair is mirrored about the vertical axis to face u_basis. One chain
database and one set of chain constraints serve all four placements. Each chain's
basis pins span 42.2 to 82.0 um above its south edge. With the chain rows at 13.0
and 138.2 um and u_basis at 51.8 um, the lower chains' buses face 0.02 to 0.27 of
u_basis's height and the upper chains' 0.79 to 1.04. u_basis's pin bands therefore
lie at 0.08 to 0.26 and 0.80 to 0.98 of its height, and every bus crosses its
channel straight. The bands at 0.11 to 0.29 and 0.71 to 0.89, derived for the
estimated chains, made the upper chains' buses run about 25 um along the channel.

The top's units are placed in regions of their strips by data flow. Synthesis keeps
the hierarchy of the AXI4-Lite slave, the register file, the sequencer, the stations
and the power meters, and writes the netlist flat with each cell named after its
unit, so the flow finds each unit by its instance path. The input stations lie in
the south strip under their sample pins and the output stations and power meters
in the north strip over theirs. A station's stage that faces a chain across the
other chain of its column (the chain port stage of the upper chains' inputs and the
lower chains' outputs) is left free, so it sits at that chain's pins in the channel
between the chain rows. The AXI4-Lite slave and the register file lie along the west
edge beside the bus pins, and the sequencer, whose first stage registers the TDD
strobe and context, lies at those pins. The configuration fabric and the handshake
are not held to a region. The partitions' abstracts block M1 to M6 over each
partition, so the top crosses a partition on M7 alone (vertically), and horizontal
top routes use the channels and strips.

============ ================================================== ==================
level        pins                                               edge
============ ================================================== ==================
spc_top      dfe0 to dfe3                                       south
spc_top      out0 to out3                                       north
spc_top      AXI4-Lite, TDD, clocks, resets, scan               west
spc_chain    in_valid, in_i, in_q                               south
spc_chain    out_valid, out_i, out_q                            north
spc_chain    basis bus, configuration, switch, clock, reset,    east (faces u_basis)
             scan
spc_basis    basis0 and basis1                                  west
spc_basis    basis2 and basis3                                  east
spc_basis    configuration, switch, clock, reset, scan          south
============ ================================================== ==================

In spc_chain the four P banks form a 2 x 2 block of about 29 x 60 um with its halos
and a 6 um channel between the columns, centred on the west edge, away from
u_basis. Every pin of the macro lies on its west edge on M4, so both columns are
mirrored (MY) and their pins face east, the outer column's into the channel and the
inner column's toward the MAC lanes. The replica engine and the canceller lie
between the south and north sample pins on the east side. In spc_basis each chain's
two quarter-wave tables sit side by side at the edge that faces the chain, level
with its pins, and are oriented so that their pins face the phase-to-amplitude units
in the middle. The context table sits at the south edge.

Six-tone derivative
~~~~~~~~~~~~~~~~~~~

The six-tone derivative is the same design at K = 6, built from the sources with
eco1's patches and with 21 SRAM macros: three P banks in each chain, the eight
quarter-wave tables and one context table, of which 96 of 128 words are used. Its
outlines follow from its own trial synthesis by the main part's rules: 66% of the
core at the synthesized area with the macros counted in, the chain 1.5 : 1 wide and
u_basis 1 : 2.5 tall, on whole sites and row pairs, with a margin of 1.08 um. The
main part's locked outlines stay as ceilings.

=========== ============== =============== ================== =================== ==========
level       synthesized    cells and       core (um)          die (um)            die area
            cells (K = 6)  macros (um2)                                           (um2)
=========== ============== =============== ================== =================== ==========
spc_chain   65,210         10,614.5        155.142 x 103.680  157.302 x 105.840   16,649
spc_basis   20,650         6,547.2         62.964 x 157.680   65.124 x 159.840    10,409
spc_top     8,977          (partitions)    410.562 x 243.540  412.722 x 245.700   101,406
=========== ============== =============== ================== =================== ==========

The chain's core is 384 rows of 2873 sites and u_basis's 584 rows of 1166 sites,
frozen at the derivative's trial synthesis. The three P banks stand in one column at
the west edge, 92 um tall with 4 um between them, centred on the edge and mirrored
so that their pins face the MAC lanes. u_basis keeps the main part's arrangement of
its tables and 24 phase accumulators.

The top places the partitions by the main part's rules. The chain rows lie at 12.96
and 127.44 um, u_basis at (179.28, 43.20) and the east pair, mirrored, at x = 254.18
um. The derivative's chain is 105.84 um high and its basis pins span 38.1 to 74.1
um above its south edge, so the lower chains' buses face 0.05 to 0.27 of u_basis's
height and the upper chains' 0.77 to 0.99. u_basis's pin bands lie at 0.07 to 0.25
and 0.785 to 0.965 of its height, each chain's tables level with its band, and
every bus crosses its channel straight. Pin sides, the scan limit of 1,500 flops a
chain and the SLVT limit of 32% are the main part's, and ``make k6-place`` holds
the placed partitions to them with the project's floorplan check.


Power grid and layers
---------------------

=========== ================ ===================== ===============
level       signal layers    supply pins           grid
=========== ================ ===================== ===============
spc_chain   M1 to M6         M6, 0.544 um straps   M1 rails to M6
spc_basis   M1 to M6         M6, 0.288 um straps   M1 rails to M6
spc_top     M1 to M7         bumps on M9           M8 and M9 mesh
=========== ================ ===================== ===============

The top's mesh on M8 and M9, of 2.0 um straps at a pitch of 6.0 um for each rail, is
joined to the partitions' M6 straps by M7 straps across each partition. The mirrored
chains take the mirror image of the M7 strap pattern, so that every chain placement
meets the same straps over its own pins. The top is fed at bump sites on M9, which
the sign-off configuration names as sources. The bumps stand on a square array of
35.36 um with VDD and VSS alternating along every row and column, so that both rails
reach the east and west edges, where the chains' P banks lie and about half of each
chain's current is drawn. The static IR drop limit of 3% per rail is split as 1.0%
inside each partition and 2.0% in spc_top, because the drops of the two levels add.
Sign-off reads the drop at the typical corner's 0.70 V, so the shares are 7.0 mV and
14.0 mV (21.0 mV in all). ASAP7 gives M8 and M9 no resistance, and the
analysis takes M7's (0.401 ohm per square) for them. The macros count as 8.0 mW in
each chain and 13.5 mW in u_basis, 45.5 mW in all, as estimates.

Sign-off's analysis ties the supply pin shapes of a partition to one node and draws
the partition's whole current there, which puts it at the middle of each M6 pin
strap. The top's share is therefore also judged with each partition's current drawn
at the cuts from its M5 straps onto its pins, in the shares that its own analysis
finds there (``make check-partition-ir``).

With one node, the stretch of M6 pin between the node and the top's nearest M7 cut
carries the whole current of the partition, about 100 mA for a chain. The chain's
M6 supply pins are sized for that path. With 0.288 um pins, sign-off read 16.3 mV
(2.33%) at u_chain0, and about 7.4 mV of it lay on the 2.46 um of VDD pin between
the node and the nearest VDD cut. That drop goes with the inverse of the width, and
every partition node must read at least 0.15% (1.05 mV) under the top's 2.0%, because
an ECO of the one chain database raises the current of all four chains at once. The
requirement is therefore 12.95 mV, and the stretch may keep at most about 4.05 mV,
which needs a width of at least 0.288 x 7.4 / 4.05 = 0.53 um. The pins are 0.544 um,
the widest M6 of the kit's width table and an odd multiple of the 32 nm minimum width,
as the deck's rule M6.W.3 asks (0.576 um is an even multiple). That estimate is 12.8
mV (1.83%). The wider pins also give each crossing of a top M7 strap 25 V6 cuts
instead of 15, and sign-off read 11.4 mV (1.63%) at u_chain0 in r09. The pair of
straps keeps the middle of the 0.288 um pair, so each new strap covers the one that
it replaces. The node stays where the pins put it. Moved onto an M7 cut, or with the
top's straps aligned to it, it would read about 1.27%, less than the 1.70% of the
distributed analysis, and sign-off's figure would no longer bound the drop. spc_basis
keeps 0.288 um pins, since sign-off reads at most 1.33% at u_basis.

The wider pins take 11% more of M6's routing resources in the chain's global route
(414,820 against 468,148 gcell tracks). Global routing keeps back 0.1 of M6 instead of
the 0.2 of M3 to M5, so that the chain keeps the routing capacity of the 0.288 um pins
(363,407 against 360,172 tracks) and its global route ends with no overflow.

In spc_chain each P bank draws its 2.0 mW through the cuts where M5 straps cross
its M4 rails and meet the M6 straps. Over the banks the M5 straps are 0.312 um
wide at the core's pitch of 5.4 um, so that each crossing has several cuts. The
top's M5 straps stop 1.08 um short of each partition, clear of its M5 sample pins.

SLVT cells are at most 32% of the cells at every level. LVT is unrestricted. After
routing, the cells of paths within 10 ps of setup at SS are swapped for their SLVT
twins, which share the footprint, and swaps that bring a hold path under 8 ps at
FF are taken back.


Scan
----

The design has full scan with clock gating, and no scan chain holds more than 1,500
flops. Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. Every clock gate is the wrapped ``ICGx1_ASAP7_75t_R`` with
``scan_en`` on its test enable, and ``scan_en`` gets a buffer tree.

=========== ======= ============== ============== ====================
level       chains  capacity       scan flops     top scan bits
=========== ======= ============== ============== ====================
spc_top     4       6,000 flops    2,617          3 to 0
u_chain0    9       13,500 flops   12,283         12 to 4
u_chain1    9       13,500 flops   12,283         21 to 13
u_chain2    9       13,500 flops   12,283         30 to 22
u_chain3    9       13,500 flops   12,283         39 to 31
u_basis     4       6,000 flops    4,978          43 to 40
=========== ======= ============== ============== ====================

The longest chains hold 1,365 flops in spc_chain, 1,245 in spc_basis and 780
in spc_top, whose bit 3 is its cfg_clk chain of 278 flops. The chain counts
were set at trial synthesis. In shift mode both clocks carry the 100 MHz test
clock, and the top keeps the chains of its two domains apart.


Budgets
-------

Top pins
~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. The tables
below take 300 ps of clock insertion, so 5% OCV on the clock costs 15 ps, a setup of
20 ps and a clock to output of 95 ps at SS. The path left inside the block is given
at nominal delay, that is divided by 1.05 for the late derate.

=================== ======== ======== ============= ===================== ===========
path                period   outside  uncertainty   after clock OCV and   path at
                                                    setup or clock to     nominal
                                                    output
=================== ======== ======== ============= ===================== ===========
dfe pins in         813.8    366      25            387.8                 369
tdd pins in         813.8    448      25            305.8                 291
AXI4-Lite in        1627.6   814      25            753.6                 718
out pins out        813.8    326      25            352.8                 336
AXI4-Lite out       1627.6   814      25            678.6                 646
=================== ======== ======== ============= ===================== ===========

The TDD inputs, from a distant timing controller, have the smallest budget. Their pin
registers are placed by timing, and lie below u_basis next to the sequencer.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and the other end is a
register of the top or of the other partition, so each budget splits one
flop-to-flop path of 813.8 - 25 = 788.8 ps. The first budget gives the launching
partition 250 ps (clock to output, buffer and route to its pin), the top 250 ps
(channel wire, repeaters and the clock offset between the partitions) and the
capturing partition 288.8 ps (route from its pin and setup).

============================ ========================= ==================
partition port               external delay            inside
============================ ========================= ==================
input                        250 + 250 = 500 ps        288.8 ps
output                       250 + 288.8 = 538.8 ps    250 ps
============================ ========================= ==================

The same delays hold in shift mode, and the minimum delays are 0.

After flat timing with extracted parasitics over both levels and all four
placements, the ports are budgeted once more from the measured slack, and the
partitions close on that second set. The second set, derived in the budget record,
is never easier than the first. It raises the maximum delay of the chain's sample
inputs and takes the minimum delay of the outputs that spc_top's own registers take
below 0. The budget record gives each port's slack in every placement before and
after.


RTL freeze
----------

The RTL is frozen from run r07 on. A later change to it needs a reason from a
report, a review finding or a failing test, and its run record gives that reason.

Two reads by index in spc_chain changed after the freeze, because the
reference netlist of the equivalence check reported each as a read that can
pass the end of an array. They are the saved weights on the P bank port of
spc_chain_control and the weight addend of spc_chain_rls, and each chose word
``lane + 4`` or ``lane`` of an eight-word array at run time. The index never
left the array, since the lane is a loop constant from 0 to 3. Each read is now
a choice between two reads at constant indexes, with the same function.
The frozen outlines are below; each core lies 1.08 um inside its die.

=========== =================== ========== =================== ==========
level       die (um)            die (um2)  core (um)           core (um2)
=========== =================== ========== =================== ==========
spc_chain   174.312 x 117.180   20,426     172.152 x 115.020   19,801
spc_basis   66.150 x 162.000    10,716     63.990 x 159.840    10,228
spc_top     447.768 x 279.180   125,008    445.608 x 277.020   123,442
=========== =================== ========== =================== ==========


Verification
------------

The self-checking testbench of ``spc_top`` compares every cancelled sample, register
read, AXI4-Lite response and status bit with the reference model, bit for bit. Sign-off
runs it in Verilator on the RTL and on the netlists of every level, and uses it for
coverage and mutants. Each run below is one ``+test=NAME`` of the bench.

=================================== ==========================================================
run                                 checks
=================================== ==========================================================
``workload``                        all chains at full rate with updates, the four figures
``workload`` at ``+seed=3``         the same with other tone plans
``registers``                       register map, responses, table rules, table-write stalls,
                                    CMD writes swept across the start of an update
``switch``                          strobes at every cycle offset of an update, burst ends,
                                    ``run`` cleared and set again during a burst, a CMD
                                    during a switch
``lead``                            bursts at the minimum lead and one cycle under it,
                                    samples after ``run`` is set with no switch, bursts
                                    from the strobe's edge at full rate, at a sample
                                    every 6 and 7 cycles and at intervals drawn from 5
                                    to 9 cycles, each with no two samples in a row
                                    unchanged once one is cancelled
``spaced``                          tone pairs 15.36 MHz apart
``guards``                          negative delta, equal tones, P at its ceiling,
                                    ``P_INIT`` written during an initialization
``ceiling``                         equal tones half a turn apart, off-diagonal P above ceiling
``resets``                          each reset alone and both, in mid-traffic and in transfers
``midburst``                        register, quarter-wave and context table accesses while
                                    every chain streams at full rate, and every sample still
                                    cancelled
``weight_pairs``                    WEIGHT_k.re and .im read across updates, one update's
                                    halves in each pair
=================================== ==========================================================

Every run also checks that each update's new weights are first used at sample u + A and
prints the number of updates seen changing exactly there. ``make bench-tones`` runs the
twelve runs above and ``midburst`` at K = 4, 6, 8 and 10, and ``make early-uneven``
the ``lead`` run's bursts at uneven intervals at K = 10 for 20 seeds. Sign-off runs the
twelve at K = 8, and at K = 6 for the derivative.

Tone plans
~~~~~~~~~~

Random tone plans are drawn so that the update can hold them. For a plan with basis
vectors x_j at the update samples u_j, P tends to the inverse of
``sum_j lambda^(N-j) x_j x_j^H``. Where the largest diagonal of that inverse at
``forget_m`` = 4 is 1.0 (the P ceiling, 2^22) or more, P reaches the ceiling and the
denominator guard re-initializes P periodically, as specified, and the depth over the
measured window falls. The workload at bench seed 3 drew such a plan for chain 1
(7.4 times the ceiling), on which the guard acted every 682 samples and the depth read
12.6 dB. The bench therefore keeps a plan only if that diagonal stays below 1.0 at
``forget_m`` = 4, in addition to keeping the tones of one chain at least 1/32 turn
apart per 16 samples. The runs ``guards`` and ``ceiling`` set ill-conditioned plans on
purpose and judge no depth on them, apart from the recovery in ``guards``.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic at each level. The
draws below are those of run r15 with the default seed (no ``--seed``), and every
survivor is listed with its outcome. A proved mutant is shown equal to the RTL by an
equivalence proof of its module with the mutant's patch from ``tests/cases/mutants``.
An argued mutant rests on the argument given, which no assertion module states and no
proof checks. A weakness is a mutant that could change what the bench observes but
that no run shows, and it waits for a better test. Sign-off counts every one of them
as a survivor. Its own prover, which gives each mutant 20 CPU seconds, leaves the
proved ones below undecided.

An unreachable mutant can change an output only from a state that an assertion
module of ``tb/reach``, bound into the RTL, rules out. Each module states the premise
of its mutant's argument, no wider than that mutant needs. Where the mutant keeps a
register's start value through a reset, the module takes that value as 1, because
sign-off's mutant runs start from ones. The extra work of ``spc_chain_k6`` 30 and
``spc_top`` 107 does occur in the runs, as a P times x operation kept through a reset
that falls inside P times x (``resets``) and as events left by an abandon
(``registers``, ``switch`` and ``lead``). Their modules check that nothing reads what
that work writes before the next update writes it again.

``tb/reach`` holds nine modules. ``make reach-assertions`` runs the twelve runs of the
bench at K = 8 with every module bound, and no assertion fails. ``make
test-reach-assertions`` runs the ``lead`` run on copies of the RTL with the patches of
``tests/cases/reach``, one small change for each module that reaches the state it
rules out, and each run fails on its own module's assertion. The simulator of these
runs draws other random values than sign-off's runs in Verilator. The same modules,
compiled with the bench in Verilator and run with sign-off's seed and start of ones
(``+verilator+seed+1 +verilator+rand+reset+1``), failed in none of the twelve runs
either. At K = 6 ``gain_hold`` does not elaborate, because the RLS engine keeps g in
eight slots for six tones. The other eight modules, bound into the RTL at K = 6,
failed in none of the twelve runs in the simulator. Neither the run in Verilator nor
the run at K = 6 is a target of its own. An unreachable mutant is shown only for these
runs, and it is not proved.

============== ========== ========== ==========================================
level          over all   control    survivors
               (of 30)    (of 20)
============== ========== ========== ==========================================
spc_chain      26         19         0, 4, 28 and 29, control 90
spc_chain_k6   24         18         0, 4, 9, 21, 28 and 30, control 90 and 101
spc_basis      28         17         21 and 29, control 94, 101 and 108
spc_basis_k6   28         17         the five of ``spc_basis``, with the same
                                     changes and numbers
spc_top        26         15         1, 16, 22 and 27, control 92, 95, 96, 101
                                     and 107
spc_top_k6     27         15         2, 15 and 26, control 93, 96, 97, 104 and
                                     108
============== ========== ========== ==========================================

Sign-off's own prover showed ``spc_chain`` 15, 104 and 110, ``spc_chain_k6`` 12, 24,
105 and 109, and ``spc_basis`` and ``spc_basis_k6`` 102 equal to the RTL, and these
are not counted. At ``spc_top`` and ``spc_top_k6`` it set mutant 5, which changes only
a RAM's idle pins, aside by its rule and drew another. The draw over all modules of
``spc_chain_k6`` stays under the 85% that sign-off asks, and it stands as a tool row
of the pending list.

Most survivors of the derivative repeat changes of the main part, with the same
outcomes at K = 6. At ``spc_chain_k6``, 0, 4, 21, 28 and 90 are ``spc_chain`` 0, 4,
28, 29 and 90. ``make k6-equiv-mutants`` proves 21 and ``make k6-mutant-proof``
proves 28, and 90 rests on its argument and on ``gain_hold`` in the runs at K = 8
alone. At ``spc_top_k6``, 2, 15, 26, 93, 96, 97, 104 and 108 are ``spc_top`` 1, 16,
27, 92, 95, 96, 101 and 107. In its ``lead`` run, 97 delays the catch-up of chain 3
from sample 24 to 27, and 104 that of chain 2 from sample 25 to 62. The table lists
the derivative's other survivors.

.. list-table::
   :header-rows: 1
   :widths: 11 28 10 51

   * - mutant
     - change
     - outcome
     - how
   * - spc_chain 0
     - replica buffer: at a pop, entry 1 takes the index of entry 0 instead of entry 2
     - unreachable
     - Differs only when three replicas are held at a pop. The replica of sample n
       starts once sample n - 2 has arrived and lands at least 7 cycles later, when
       sample n - 2 has left, so only the replicas of samples n - 1 and n can be held
       with it. ``replica_pop_depth`` holds in every run.
   * - spc_chain 4
     - canceller: bit 2 of the held index stuck at 1 in the pop test
     - unreachable
     - Differs only when a sample is held with bit 2 of its index at 0 and the replica
       at the head is for one of the four samples after it (or about 2^15 samples
       behind it). Replicas are made, landed and dropped in sample order, and the one
       for sample n + 1 starts after sample n - 1 arrives, so it never lands before
       sample n is held without its own replica. ``pop_distance`` holds in every run.
   * - spc_chain 28
     - RLS gain: bit 2 inverted in the lower saturation test of k
     - proved
     - The bound -2^23 is a multiple of 8, so inverting bit 2 never moves a value
       across it. ``make equiv-mutants`` proves ``spc_chain_rls`` equal to its RTL
       with ``tests/cases/mutants/spc_chain_27.patch``, which inverts that bit in the
       test of every lane.
   * - spc_chain 29
     - controller: bit 0 of ``captured_imaginary`` set at reset
     - proved
     - The reset that sets the bit also clears ``last_read_real``, so the capture is
       selected only after a WEIGHT_k.re read has written it again. ``make
       mutant-proof`` proves the outputs of ``spc_chain_control`` with
       ``tests/cases/mutants/spc_chain_eco1_28.patch`` unchanged under every input
       from a start of zeros.
   * - spc_chain 90
     - RLS: ``g_im`` loads in every cycle but ``calc[6]``
     - unreachable
     - Differs only if the accumulators move between the cycle before ``calc[6]`` and
       a read of ``g_im``, at ``calc[23]`` and in the P update. ``gain_hold`` holds in
       every run.
   * - spc_chain_k6 9
     - schedule at K = 6: step 1 of P times x waits for pair 2 instead of pair 1
     - weakness
     - Where the beats of the update set come one a cycle, P times x ends a cycle
       later. The update still ends before its weights are needed at u + A, so no
       sample changes, but an update that a switch waits for ends a cycle later, and
       so does that chain's ``ctx_done``. No test judges when a switch completes.
       Listed as a weakness.
   * - spc_chain_k6 30
     - RLS: ``px_valid[0]`` loses its reset
     - unreachable
     - ``px_valid[0]`` then keeps through a reset the issue of the cycle before it, or
       its start value, and issues one P times x operation after the reset. Its sum
       goes only to the row accumulators and the ceiling flag. ``stale_issue`` holds
       in every run. It requires both to be preset by the next P times x, no earlier
       than the sum lands, and read by nothing before.
   * - spc_chain_k6 101
     - RLS: the ceiling test counts off-diagonal entries
     - weakness
     - Differs only when P times x reads an off-diagonal entry whose real part lies
       in the ceiling's range (1.0 to 2.0) while no diagonal entry does. The
       ``ceiling`` run draws its plans at random. It meets that case and fails at
       K = 8, and at K = 6 in the simulator's draw, but not in sign-off's draw at
       K = 6. No test makes sure of it. Listed as a weakness.
   * - spc_basis 21
     - transmitter of chain 1: the copy of ``issue`` that enables the even unit's
       quarter-wave table ignores ``stall``
     - argued
     - That copy only enables the table, as ``issue | access``, and the table's
       access is the same ``stall``, a quarter-wave write at chain 1. Where the change
       sets the copy, the access already enables the table, so the table sees the
       same enable, address and write in every cycle.
   * - spc_basis 29
     - amplitude of chain 0's odd unit: bit 10 of the sine's first partial sum stuck
       at 0
     - weakness
     - That bit is bit 0 of ``cos_a`` times bit 10 of d, and the change lowers the sum
       by 2^10 where it is 1. s1 then falls by one only where bits 10 to 21 of
       ``cos_a * d`` are all 0, which the bench's quarter-wave table gives at 10 of
       its 262,144 pairs of idx and f. Sign-off's runs meet such a phase in a beat
       that is used in four of the twelve runs, but a basis value one lower changes no
       cancelled sample, register or status there. No test sees it. Listed as a
       weakness.
   * - spc_basis 94
     - context table: ``done_q`` inverted, so ``ctx_done`` of ``u_basis`` is 1 in
       every cycle but the one after its reload ends
     - weakness
     - The sequencer then completes a switch at the chains' last ``ctx_done``, before
       the reload ends where no update or initialization was in flight. That moves
       only CONTEXT bit 4 and the issue of a pending strobe, and a pending switch
       issued during the reload restarts it for the new context. The bench
       reads CONTEXT only between switches and sends no sample within 2 LEAD of a
       pending strobe, so no test judges when a switch completes. Listed as a
       weakness.
   * - spc_basis 101
     - transmitter of chain 1: the port register of ``basis_restart`` stuck at 1
     - argued
     - ``restart_seen`` then rises two cycles after ``switch_now`` instead of two
       cycles after the chain's ``basis_restart``, which comes 10 cycles after the
       switch. It gates the count of advances and the start of sending. From its own
       ``ctx_switch``, in the same cycle, the chain retires no set number until its
       switch ends, at least 11 cycles later, so its first advance arrives after
       ``restart_seen`` has risen in either case, and the last one before the switch
       arrives in the cycle after ``switch_now``. Sending waits for
       ``table_loaded``, 4K + 4 cycles after ``switch_now``.
   * - spc_basis 108
     - context table: ``read_valid_q`` set instead of cleared at a reset and a switch
     - argued
     - That loads one more word, the table's output register, into ring 0 (chain 0's
       even tones) ahead of the reload's own words. A switch reaches ``u_basis`` only
       after its last reload has ended, since the sequencer waits for its
       ``ctx_done``, so the reload counter then stands past the last word, which
       names ring 0 and is not taken as the last. After a reset it stands at 0, which
       names ring 0 too. The reload then enters K/2 words into ring 0 behind the extra
       one, which shift it out, and no ring moves before ``table_loaded``.
   * - spc_top 1
     - ``u_chain2`` controller: address bit 6 stuck at 0 in the decode of offset 0x000
       for ``cfg_err``
     - unreachable
     - Changes ``cfg_err`` of chain 2 only for a request at offset 0x040. The register
       file answers that offset with DECERR and does not forward it, and the fabric
       reads a chain's ``cfg_err`` only with that chain's acknowledge.
       ``chain_offset`` sees no request at that offset in any run.
   * - spc_top 16
     - ``u_basis`` transmitter of chain 0: a marker no longer waits for ``sending``
       and the absence of a switch
     - argued
     - ``marker_due`` is cleared with ``sending`` at a reset and a switch and set only
       at the end of a set, so the change sends one more marker only in the cycle of
       ``switch_now`` with a marker due. That beat reaches the chain's core 7 cycles
       after the chain's own ``ctx_switch``, which comes in the same cycle, and the
       chain drops every beat for the 8 cycles after it.
   * - spc_top 22
     - ``u_chain1`` schedule: step 3 of P times x waits for pair 2 instead of pair 3
     - argued
     - Step 3 reads x of pairs 2 and 3. A step issues at least a cycle after the one
       before it, and x of a pair is written with its beat and read a cycle after the
       issue, so the change differs only where beat 3 of an armed update set comes
       two or more cycles after beat 2. The generator pauses inside chain 1's set only
       for a switch or a quarter-wave write (a read pauses chain 0 only). A switch
       abandons an update whose sample has not come, and that sample comes after the
       whole set. Quarter-wave writes are refused while ``run`` is 1, which reaches
       the chains and ``u_basis`` in the same cycle, and an update set is taken only
       while the chain holds a context, which it drops with ``run``.
   * - spc_top 27
     - ``u_chain2`` basis buffer: the clock of the gate of slot 1, pair 1 inverted
     - unreachable
     - The word then takes its data at the falling edge of the cycle in which it is
       written instead of at the next rising edge. The data comes from a port register
       that holds it for the whole cycle, so the word differs only in that half cycle,
       and only the replica engine's operand registers can see it, at its end.
       ``basis_word_read`` sees no word taken as an operand in a cycle in which it is
       written, for any slot and pair, in every run.
   * - spc_top 92
     - ``u_chain0`` controller: ``switch_delay`` loses its reset
     - unreachable
     - ``switch_delay`` then takes a switch during a reset, which becomes a
       ``switch_cut`` only from the last cycle of the reset. The chain's port register
       clears ``ctx_switch`` in every cycle of a reset after its first, and a reset
       lasts at least 32 cycles. ``switch_reset`` holds in every run.
   * - spc_top 95
     - ``u_chain1`` replica buffer: entry 2 never becomes valid
     - unreachable
     - Differs only when three replicas are held, which the argument of spc_chain 0
       rules out. ``replica_depth`` holds in every run.
   * - spc_top 96
     - ``u_basis`` transmitter of chain 3: ``behind`` cleared in every cycle without a
       set start
     - weakness
     - ``behind`` is then 0 at every set start, so the generator never skips a
       retired number and sends its set, which the chain drops. An early burst is
       cancelled again later, from sample 68 against 53 on chain 3 in the ``lead``
       run, and the bench accepts any sample within 1,000. No test sees it. Listed as
       a weakness.
   * - spc_top 101
     - ``u_chain2`` basis buffer: ``passed`` held at 0
     - weakness
     - The replica engine is then offered a number only while a set is held, so a
       number whose sample has passed is retired only when its set comes, and the
       generator sends every such set. An early burst on chain 2 is cancelled again
       from sample 155 against 51 in the ``lead`` run, and the bench accepts any
       sample within 1,000. No test sees it. Listed as a weakness.
   * - spc_top 107
     - ``u_chain3`` RLS: reset and abandon no longer clear ``calc``
     - unreachable
     - Events left in ``calc`` after an abandon or a reset reload g, the denominator,
       the guard and k and take two lane operations. The next update writes all of
       them again before use, provided that no P times x starts while they are left,
       and a reset of at least 32 cycles shifts them out. ``calc_events`` holds in
       every run.
