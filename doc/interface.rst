polybasite-spc interface
========================

``spc_top`` takes four streams of DFE samples at the south edge and returns the
cancelled streams at the north edge. It is configured and read over an AXI4-Lite
slave on cfg_clk, and a TDD strobe on the west edge selects the context of the next
burst. Everything else runs on core_clk. The function and the arithmetic behind the
outputs are given in *polybasite-spc specification*.

K is the number of tones per chain (8 here). All times are in core_clk cycles unless
cfg_clk cycles are named.


spc_top ports
-------------

============================== ===== ======= ========= ====== ===============================
port                           dir   width   clock     edge   function
============================== ===== ======= ========= ====== ===============================
``clk``                        in    1                 west   core clock, 1.2288 GHz
``cfg_clk``                    in    1                 west   configuration clock, clk / 2
``rst_n``                      in    1       async     west   core-domain reset, active low
``cfg_rst_n``                  in    1       async     west   configuration reset, active low
``dfeH_valid``                 in    1       clk       south  sample of chain H (H = 0 to 3)
``dfeH_i``, ``dfeH_q``         in    16      clk       south  signed I and Q
``outH_valid``                 out   1       clk       north  cancelled sample of chain H
``outH_i``, ``outH_q``         out   16      clk       north  signed I and Q
``tdd_strobe``                 in    1       clk       west   burst strobe, one-cycle pulse
``tdd_context``                in    2       clk       west   context of the strobe
``s_axi_awaddr``               in    16      cfg_clk   west   write address
``s_axi_awprot``               in    3       cfg_clk   west   ignored
``s_axi_awvalid``              in    1       cfg_clk   west
``s_axi_awready``              out   1       cfg_clk   west
``s_axi_wdata``                in    32      cfg_clk   west
``s_axi_wstrb``                in    4       cfg_clk   west   must be 4'hF
``s_axi_wvalid``               in    1       cfg_clk   west
``s_axi_wready``               out   1       cfg_clk   west
``s_axi_bresp``                out   2       cfg_clk   west
``s_axi_bvalid``               out   1       cfg_clk   west
``s_axi_bready``               in    1       cfg_clk   west
``s_axi_araddr``               in    16      cfg_clk   west   read address
``s_axi_arprot``               in    3       cfg_clk   west   ignored
``s_axi_arvalid``              in    1       cfg_clk   west
``s_axi_arready``              out   1       cfg_clk   west
``s_axi_rdata``                out   32      cfg_clk   west
``s_axi_rresp``                out   2       cfg_clk   west
``s_axi_rvalid``               out   1       cfg_clk   west
``s_axi_rready``               in    1       cfg_clk   west
``scan_en``                    in    1       shift     west   scan shift enable
``scan_in``                    in    44      shift     west   scan chain inputs
``scan_out``                   out   44      shift     west   scan chain outputs
============================== ===== ======= ========= ====== ===============================

cfg_clk rises with every second rising edge of clk, within 20 ps of it either way.
``scan_en`` is 0 in functional mode. In the RTL, ``scan_out`` is 0.


Samples
-------

Chain H takes a sample on every rising clk edge on which ``dfeH_valid`` is 1. Two
samples of one chain must be at least 5 cycles apart. The four chains are independent
and may take their samples in any phase to each other.

Every sample leaves exactly 10 cycles later. A sample taken on edge t drives
``outH_valid`` high for the one cycle in which the receiver takes it on edge t + 10.
``outH_i`` and ``outH_q`` carry meaning only while ``outH_valid`` is 1.

A sample is cancelled when ``run``, ``cancel_en`` and the chain's context are all in
place and its replica exists. Otherwise it leaves unchanged, bit for bit. In
particular, samples pass unchanged while ``run`` is 0, before the first strobe after
``run`` is set and while ``cancel_en`` is 0. A sample that reaches the pins fewer than
LEAD cycles after its chain's switch also leaves unchanged, and it sets
``early_sample`` while ``run`` is 1, whatever ``cancel_en``.


TDD strobe
----------

``tdd_strobe`` is a one-cycle pulse, and ``tdd_context`` is taken with it. A strobe
is acted on only while ``run`` is 1 at the sequencer, and ignored otherwise without
status.

Samples taken before the edge that takes the strobe belong to the old context and
are cancelled with it. From that edge on, samples are numbered from 0 as the burst of
the new context, so a sample taken on the strobe's own edge is sample 0 of the new
burst, and it is early. The first sample that is cancelled in the new context must
reach the pins at least LEAD = 88 + 5K cycles after the strobe. A sample taken fewer
than LEAD edges after the strobe leaves unchanged and sets ``early_sample``. When no
sample of the burst comes before LEAD, every sample from the first on is cancelled.
Early samples still take their numbers and their sets, so a burst that starts early
uses up sets that the basis generator has not yet sent. Its later samples then leave
unchanged until the sets catch up with the samples, which depends on the generator's
timing and is not fixed at the pins, and an update sample among them is not used.
Around the catch-up, single samples can still leave unchanged between cancelled ones.
A burst whose early samples all come on or after the strobe's edge and whose next
sample comes at least 2 x LEAD cycles after the strobe is cancelled from that sample
on, because by then the switch has finished and three sets wait in the chain.

===== ====== ====== ====== ======
K     4      6      8      10
===== ====== ====== ====== ======
LEAD  110    118    128    138
===== ====== ====== ====== ======

A switch takes between 4K + 7 and 4K + 55 cycles from the strobe to its completion,
depending on whether an update and a P initialization were in flight. A strobe that
comes during a switch is held pending and is issued in the cycle after the switch
completes. A further strobe during the same switch replaces the pending one and sets
``strobe_replaced``. A pending strobe acts as a strobe taken at the pins in the cycle
in which it is issued, and its LEAD and its burst numbering count from that cycle.
``CONTEXT`` shows a switch in progress and a pending strobe.

The new context's update samples are burst samples 15, 30, 46, 61, 77 and so on, and
new weights apply from update sample u + 9, and from u + 10 at K = 10.


Register map
------------

Addresses are byte addresses of 32-bit registers. Reset values are those after
``rst_n`` for core-domain registers and after ``cfg_rst_n`` for the configuration
domain.

======== =============== ======== ======= ============ =========================================
address  name            access   domain  reset        content
======== =============== ======== ======= ============ =========================================
0x0000   ID              RO       cfg     0x5350C008   0x5350C000 + K
0x0004   CTRL            RW       core    0x00000000   [0] run
0x0008   STATUS          RW1C     core    0x00000000   [0] strobe_replaced
0x000C   CONTEXT         RO       core    0x00000000   [1:0] current context, [4] switch in
                                                       progress, [5] strobe pending
0x0010   SCRATCH         RW       cfg     0x00000000   any 32 bits
0x0014   CMD             WO       core                 [H] initialize P of chain H's current
                                                       context, once per write, reads as 0
0x0020   POWER_0         RC       core    0x00000000   power of chain 0 since the last read
0x0024   POWER_1         RC       core    0x00000000   chain 1
0x0028   POWER_2         RC       core    0x00000000   chain 2
0x002C   POWER_3         RC       core    0x00000000   chain 3
0x1000   chain 0         window   core                 chain registers, below
0x1400   chain 1         window   core
0x1800   chain 2         window   core
0x1C00   chain 3         window   core
0x2000   context table   window   core    SRAM         0x2000 to 0x23FF (0x24FF at K = 10), below
0x2800   quarter-wave    window   core    SRAM         0x2800 to 0x2BFF, below
======== =============== ======== ======= ============ =========================================

From the strobe of a switch on, ``CONTEXT[1:0]`` shows the context of that switch,
which is then the current context of the context table's rule below. The old
context's words can be written during the switch.

RC is read to clear. ``POWER_H`` is the sum over every sample that leaves chain H,
cancelled or not, of ``(out_i^2 + out_q^2) >> 8``, saturating at 0xFFFFFFFF. A read
returns the sum and starts a new one.

Chain registers lie at the window base of chain H plus the offset below.

======== =============== ======== ============ =====================================================
offset   name            access   reset        content
======== =============== ======== ============ =====================================================
0x000    CHAIN_CTRL      RW       0x00000603   [0] cancel_en, [1] adapt_en, [11:8] forget_m
0x004    P_INIT          RW       0x00100000   [23:0] delta
0x008    CHAIN_STATUS    RW1C     0x00000000   [0] early_sample, [1] ceiling_hit, [2] den_guard,
                                               [3] update_abandoned
0x00C    UPDATES         RO       0x00000000   [15:0] completed updates, wrapping
0x010    CMD             WO                    [0] initialize P of the current context, reads as 0
0x100    WEIGHT_k.re     RO       0x00000000   at 0x100 + 8k, k < K, weight k real part,
                                               sign-extended from 24 bits, and captures
                                               the imaginary part
0x104    WEIGHT_k.im     RO       0x00000000   at 0x104 + 8k, imaginary part, captured or
                                               live as described below
======== =============== ======== ============ =====================================================

A WEIGHT_k.re read takes the real part of weight k in use, and in the same cycle the
chain captures the imaginary part of that weight. Each chain holds one captured
imaginary part and a record of its last WEIGHT read. A WEIGHT_k.im read returns the
captured part when the chain's last WEIGHT read was WEIGHT_k.re of the same k.
Otherwise it returns the live part, which is that of the weight in use at the time
of the read. Every WEIGHT read, real or imaginary and of any k, replaces the record.
Reads of the chain's other registers, accesses to other chains and to top-level
registers, and every write leave the capture and the record unchanged. A weight is
therefore read whole by WEIGHT_k.re followed by WEIGHT_k.im, with no other WEIGHT
read of the same chain between them. In the opposite order the two parts can come
from different updates.

``forget_m`` takes the values 2 to 12, and a write that puts it outside that range is
answered with SLVERR and not written. ``delta`` is a signed 24-bit value and every
value is accepted. A delta of 0 or below gives a P that is not positive definite, and
the weights of that context stop adapting. Each update then has a gain of 0 or is
refused by the denominator guard, which re-initializes P with the delta in force at
that time. Unused bits read as 0 and are ignored on writes.

A tone plan is held when the largest diagonal of the inverse of
``sum_j lambda^(N-j) x_j x_j^H`` over the sets x_j of the update samples stays below
1.0, the P ceiling, at the chosen ``forget_m``. Otherwise P reaches the ceiling, the
denominator guard re-initializes it periodically and the depth falls. Close tones and
a small ``forget_m`` make this worse.

The context table word of context c, chain H and tone k (k < K) lies at
``0x2000 + 8*(c*4K + H*K + k)``, which is ``0x2000 + 8*(c*32 + H*8 + k)`` at K = 8.
The window ends at 0x23FF up to K = 8 and at 0x24FF at K = 10, and an access above
it is answered with DECERR. Below K = 8 the words from 16K on are plain storage, which
the generator never reads and whose writes are always accepted. Offset +0 is F and +4 is S. A write to +0 only
stages F in one register that all words share, and a write to +4 writes ``{S, staged
F}`` to the SRAM, so the two halves of a word are written in that order with no other
+0 write between them. Reads of +0 and +4 return the SRAM's F and S. While ``run`` is
1, a write to either half of a word of the current context, or of the context of a
switch in progress, is answered with SLVERR and not written. A refused write stages
nothing. The table keeps its contents through both resets. ``rst_n`` clears the
staged F to 0, and ``cfg_rst_n`` keeps it.

Quarter-wave entry idx (0 to 255) lies at ``0x2800 + 4*idx`` and holds ``{sin_a, cos_a}``
in bits 31 to 16 and 15 to 0. A write goes to every table (eight, and four at K = 4),
and a read returns table 0. While ``run`` is 1, every write is answered with SLVERR
and not written. At K = 10, where the tables have no free cycle in a burst, a read
while ``run`` is 1 at u_basis is also answered with SLVERR and returns 0.


AXI4-Lite
---------

The slave runs on cfg_clk and serves one transaction at a time. It holds one write
address, one write data beat and one read address. Each ready is high while its
holder is empty and falls once the holder is filled, and the holders empty when the
transaction's response is taken. AW and W may come in either order or together. A
write starts once both its address and its data are held. When a write and a read
are both ready to start in the same cycle, the write goes first. A read never waits
for a write whose data has not come.

Bits 1 and 0 of an address are ignored, except in a chain window, where the address
of a register with either bit set is answered with SLVERR and nothing is written.

Responses are OKAY (0), SLVERR (2) and DECERR (3), decided in this order of
precedence.

1. DECERR for an address outside the map, including a chain weight k >= K and the
   gaps between windows. Nothing is written and read data is 0.
2. SLVERR for a write whose ``wstrb`` is not 4'hF, and for a write to a read-only
   or RC register. Nothing is written.
3. SLVERR for a core-domain target while the core is in reset, while any chain has not
   raised ``p_ready`` after ``rst_n``, or when ``rst_n`` comes while the access is
   outstanding.
4. SLVERR for the table and range rules above.
5. OKAY otherwise.

ID and SCRATCH are answered within 6 cfg_clk cycles of the transaction starting and
never return SLVERR for the core's state. Every core-domain access is answered within
32 cfg_clk cycles. A write's response is sent after the write has taken effect in the
core domain, so a following read sees it, and a CTRL write is answered after the new
``run`` has reached every partition. Read data with an error response is 0. A write
to CMD with several bits set initializes each named chain once.


Partition ports
---------------

Every partition port is registered inside the partition. The partitions run on
core_clk alone, and their ``rst_n`` is already synchronous.

spc_chain
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 7 12 14 33

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - east
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - east
     - scan
   * - ``scan_out``
     - out
     - 8
     - east
     - scan
   * - ``in_valid``, ``in_i``, ``in_q``
     - in
     - 1, 16, 16
     - south
     - samples
   * - ``out_valid``, ``out_i``, ``out_q``
     - out
     - 1, 16, 16
     - north
     - cancelled samples, 4 cycles later
   * - ``basis_valid``, ``basis_pair``, ``basis_data``
     - in
     - 1, PAIR_BITS, 64
     - east
     - basis bus
   * - ``basis_advance``
     - out
     - 1
     - east
     - credit, one pulse per retired set number
   * - ``basis_restart``
     - out
     - 1
     - east
     - switch handshake
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - east
     - configuration request
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - east
     - configuration answer
   * - ``run``
     - in
     - 1
     - east
     - level, from CTRL
   * - ``ctx_switch``, ``ctx_id``
     - in
     - 1, 2
     - east
     - switch request
   * - ``ctx_done``
     - out
     - 1
     - east
     - switch complete
   * - ``p_ready``
     - out
     - 1
     - east
     - P initialized after reset

East is the edge of the chain's own outline. The right-hand placements are mirrored,
so there it faces west, toward u_basis.

spc_basis
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 7 12 14 33

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - south
     - scan
   * - ``scan_out``
     - out
     - 4
     - south
     - scan
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - south
     - configuration request
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - south
     - configuration answer
   * - ``run``
     - in
     - 1
     - south
     - level, from CTRL
   * - ``ctx_switch``, ``ctx_id``
     - in
     - 1, 2
     - south
     - switch request
   * - ``ctx_done``
     - out
     - 1
     - south
     - reload complete
   * - ``basisH_valid``, ``basisH_pair``, ``basisH_data``
     - out
     - 1, PAIR_BITS, 64
     - west for H = 0, 1, east for H = 2, 3
     - basis bus to chain H
   * - ``basisH_advance``, ``basisH_restart``
     - in
     - 1, 1
     - as above
     - credit and restart from chain H


Configuration bus
-----------------

The fabric in ``spc_top`` reaches each partition over its own configuration bus on
core_clk. ``cfg_req`` is a one-cycle pulse with ``cfg_we``, ``cfg_addr`` (a byte
address; a chain answers a register's address with bit 1 or 0 set with ``cfg_err``
and writes nothing, and u_basis ignores both bits) and ``cfg_wdata``. The partition
answers every request with exactly one ``cfg_ack`` pulse within 16 cycles, with
``cfg_err`` and ``cfg_rdata`` valid in that cycle. One request is outstanding on a
bus at a time. ``cfg_err`` becomes SLVERR at the AXI4-Lite port.

A chain's ``cfg_addr`` is the offset within its window. The basis generator's
``cfg_addr`` is the AXI4-Lite address less 0x2000, so the context table lies at 0x000
to 0x3FF and the quarter-wave tables at 0x800 to 0xBFF.


Basis bus and credits
---------------------

A beat is a cycle with ``basis_valid`` at 1. It carries tones a = 2p and b = 2p + 1 of
one set, where p is ``basis_pair`` (PAIR_BITS wide: 1 bit at K = 4, 2 at K = 6 and
8, 3 at K = 10), as ``basis_data = {b_im, b_re, a_im, a_re}`` with
16 bits each. The K/2 beats of a set come in pair order 0 to K/2 - 1, and sets come
in sample order with no beat of another set between.

After a restart the generator may send 3 sets ahead of the chain. The chain retires
set numbers in order, each with its set, used or dropped, or without its set once
that number's sample has passed, and at K = 10 also ahead of its sample during a
catch-up (*polybasite-spc specification*, Basis stream). It pulses ``basis_advance``
for one cycle for every number that it retires. The generator counts the numbers
that it has sent ahead of those retired, and it starts a set only while that count
is below 3.

When the number after the set being started has already been retired, the generator
skips it and sends no set for that number. After the last beat of the set before it,
the generator sends one marker beat, a repeat of that beat (pair K/2 - 1), and the
chain counts the marker as the skipped number.


Switch handshake
----------------

The sequencer pulses ``ctx_switch`` with ``ctx_id`` at u_basis and all four chains in
the same cycle. It issues no other switch until all five have pulsed ``ctx_done``.

==== ============================================== =============================================
step u_basis                                        each chain
==== ============================================== =============================================
1    stops sending to every chain                   abandons an update whose sample has not come,
                                                    finishes one whose sample has come, then a
                                                    queued P initialization
2    reads the 4K words of the new context into     saves the old weights, restores the new ones
     its accumulators and pulses ``ctx_done``
3    ignores ``basis_advance`` from a chain until   drops its sets, its held replica and every
     that chain's ``basis_restart``                 beat, and at least 8 cycles after
                                                    ``ctx_switch`` pulses ``basis_restart``
4    once the reload is done and the chain's        restarts its sample index at 0 and pulses
     ``basis_restart`` has come, sets its credits   ``ctx_done``
     to 3 and sends set 0
==== ============================================== =============================================

A beat launched before u_basis saw ``ctx_switch`` reaches the chain within 8 cycles
of the chain seeing it, so the chain drops it. A ``basis_advance`` that reaches
u_basis between ``ctx_switch`` and ``basis_restart`` returns no credit.


Resets
------

``rst_n`` must be low for at least 32 clk cycles and ``cfg_rst_n`` for at least 16
cfg_clk cycles, with both clocks running. Either may come alone, both may overlap in
any way, and either may end first.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - seen at the ports
   * - ``rst_n`` alone
     - ``outH_valid`` stays 0 and samples are dropped. Strobes are ignored, and
       ``run`` is 0 afterwards. AXI4-Lite accesses to ID and SCRATCH are answered
       OKAY, accesses to core-domain targets SLVERR, and an outstanding core-domain
       access SLVERR. A table write outstanding when the reset comes may or may not
       have been written. Every core-domain register takes its reset value. The
       tables keep their contents. After the reset, P of every context is delta times
       I and every weight 0, and core-domain accesses answer SLVERR until every chain
       raises ``p_ready``, at most 256 cycles after ``rst_n`` rises.
   * - ``cfg_rst_n`` alone
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` are 0, and an outstanding transaction gets no response.
       SCRATCH is 0 afterwards. The core domain runs on, with ``run`` and every chain
       register unchanged. A core-domain operation that had already been passed on
       completes (a write is written, a POWER read clears the meter, a CMD acts) and
       its answer is dropped.
   * - both
     - both of the above. The core-domain outcome is that of ``rst_n``.

The first cycle after a reset behaves as follows.

* Samples taken in the first 8 cycles after ``rst_n`` rises may be dropped. From the
  8th edge on every sample is taken and, with no context loaded, leaves unchanged.
* An AXI4-Lite request that is valid in the first cycle after ``cfg_rst_n`` rises is
  held by the slave, whose readies rise at most 6 cfg_clk cycles after the pin, and
  is then served normally.
* A core-domain access in the first cycle after ``rst_n`` rises is answered SLVERR.
* A strobe in the first cycle after ``rst_n`` rises is ignored, because ``run`` is 0.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - AXI4-Lite read and write ready to start in one cycle
     - The write goes first and the read returns the written value.
   * - AXI4-Lite write address held, data not yet come, read pending
     - The read is served first.
   * - Context table write to the current context, or to the context of a switch in
       progress, while ``run`` is 1
     - SLVERR, not written.
   * - Context table write to another context while a switch reloads
     - Written. The reload is delayed by one cycle and the burst is not affected.
   * - Context table write to the context of a pending strobe
     - Written, and the pending switch loads the new value when it is issued.
   * - Configuration write and ``ctx_switch`` at u_basis in the same cycle
     - The switch is taken first, and the write is checked against the new context.
   * - Table read while u_basis uses the table
     - Served with OKAY. The generator waits one cycle, which no output shows, since
       a sample period has a spare beat up to K = 8. At K = 10 a quarter-wave read
       while ``run`` is 1 is answered with SLVERR instead.
   * - POWER read in the cycle in which a sample's power is added
     - The read returns the sum without that sample, and the new sum starts with it.
       No sample is lost or counted twice.
   * - CMD during an update
     - An update whose P times x has started completes and writes its weights and
       P, and then P of the current context is initialized. The weights are kept.
       P times x of an update starts when its basis set is taken, which can be up to
       five samples before the update sample.
   * - CMD during a switch
     - The initialization applies to the new context after its weights are restored.
   * - CMD while an initialization of the same context runs
     - Both act, with the same result as one.
   * - CHAIN_CTRL or P_INIT written during an update
     - ``forget_m`` is taken when P times x starts. ``adapt_en``, ``cancel_en`` and
       ``run`` count at the update sample. An initialization, by CMD or by the
       guard, takes P_INIT when it starts. A new ``cancel_en`` applies to
       cancellation from the next sample.
   * - WEIGHT_k.re read in the cycle in which an update or a switch writes weight k
     - Both parts are taken in one cycle, so the real part and the captured
       imaginary part are those of the old weight, or both those of the new one.
   * - Update between WEIGHT_k.re and WEIGHT_k.im
     - The WEIGHT_k.im read returns the captured part, which belongs to the same
       weight as the real part that was read.
   * - CMD between WEIGHT_k.re and WEIGHT_k.im
     - The initialization keeps the weights and the capture, and the WEIGHT_k.im
       read returns the captured part.
   * - Switch between WEIGHT_k.re and WEIGHT_k.im
     - The WEIGHT_k.im read returns the captured part of the old context's weight,
       not that of the weight restored for the new context.
   * - WEIGHT_j read (j other than k, real or imaginary) between WEIGHT_k.re and
       WEIGHT_k.im of the same chain
     - The WEIGHT_j read replaces the record, so the WEIGHT_k.im read returns the
       live part.
   * - Two WEIGHT_k.im reads after one WEIGHT_k.re read
     - The first returns the captured part. The second returns the live part,
       because the first replaced the record.
   * - Read of CHAIN_CTRL, P_INIT, CHAIN_STATUS, UPDATES or CMD of the same chain,
       any access to another chain or to a top-level register, or any write, between
       WEIGHT_k.re and WEIGHT_k.im
     - The capture and the record are unchanged, and the WEIGHT_k.im read returns
       the captured part. A write to a WEIGHT address is answered with SLVERR and
       changes neither.
   * - ``rst_n`` between WEIGHT_k.re and WEIGHT_k.im
     - The reset clears the record, so the first WEIGHT_k.im read after it returns
       the live part. An access answered with SLVERR because the core is in reset
       or a chain has not raised ``p_ready`` does not reach the chain and changes
       nothing.
   * - ``cfg_rst_n`` alone between WEIGHT_k.re and WEIGHT_k.im
     - The chains are not reset, so the capture and the record are kept and the
       WEIGHT_k.im read returns the captured part. A WEIGHT_k.re read that had
       already been passed on to the core domain captures, although its answer is
       dropped.
   * - RW1C clear in the cycle in which the same status bit is set
     - The bit stays set.
   * - Strobe while a switch is in progress
     - Held pending. A further strobe replaces it and sets ``strobe_replaced``.
   * - Strobe in the cycle in which a switch completes, or in the next
     - Issued in the next cycle, in place of a strobe that was pending, which is
       dropped and ``strobe_replaced`` set.
   * - Strobe and sample on the same edge
     - The sample is sample 0 of the new burst, and early.
   * - Switch while an update's sample has not come
     - An update counts from the taking of its set, when P times x starts, to its
       sample. A switch in that time abandons it and sets ``update_abandoned``,
       whatever ``adapt_en``. P and the weights are untouched.
   * - Switch while an update that has its sample runs
     - The update finishes and writes to the old context before the weights are saved.
   * - CTRL write that clears ``run`` during a switch
     - The switch completes, and the chains then pass samples unchanged. A strobe
       pending then is still issued.
   * - Strobe near a CTRL write that sets ``run``
     - A strobe before the write starts is ignored, one after its response is acted
       on, and one between may be either.
   * - ``basis_advance`` and ``ctx_switch`` at u_basis in the same cycle
     - The credit is ignored.
   * - A chain's ``basis_restart`` and the end of the reload in the same cycle
     - Set 0 is sent to that chain without delay.
   * - Sample n before set n
     - The sample leaves unchanged, and set n is dropped when it comes.
   * - Either reset during a handshake between the two clocks
     - Both toggles are held at 0 until both domains are out of reset, and no request
       acts twice or is lost without an answer, apart from the dropped answer of
       ``cfg_rst_n``.
