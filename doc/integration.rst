Integration notes
=================

``spc_top`` is delivered as one hard block of about 378 x 212 um in ASAP7, closed at SS
0.63 V 100 C with 5% OCV and checked for hold at FF. Inside it sit four placements of
the chain partition ``spc_chain`` and one of the basis generator ``spc_basis``, each a
hardened block of its own. The chip sees only the top's pins, grid and views.


Clocks
------

=========== ============ ============ ========================================
pin         frequency    period       source
=========== ============ ============ ========================================
``clk``     1.2288 GHz   813.8 ps     chip clock controller
``cfg_clk`` 614.4 MHz    1627.6 ps    the same controller, clk divided by two
=========== ============ ============ ========================================

cfg_clk must rise with every second rising edge of clk, and the skew between the two
pins must stay within 20 ps either way. The block's constraints add that skew to the
uncertainty between the clocks (45 ps for setup and 28 ps for hold), so a larger
skew at the pins is not covered. The two clocks are one family, and the block has no
asynchronous crossing. The AXI4-Lite master must run on the same cfg_clk.

In scan shift both pins carry the 100 MHz test clock.


Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any
time, because each is synchronized inside on its own clock. ``rst_n`` must stay low
for at least 32 clk cycles and ``cfg_rst_n`` for at least 16 cfg_clk cycles, with
both clocks running. Either may be applied alone. After ``rst_n`` the block
initializes its RLS state for at most 256 cycles and answers core-domain register
accesses with SLVERR until that is done. The tables written at boot survive both
resets, so software needs to write them again only after power-up.


Pins
----

=================================================== ======= ========================== ========
pins                                                edge    external delay             clock
=================================================== ======= ========================== ========
``dfe0_*`` to ``dfe3_*``                            south   input 366 ps               clk
``out0_*`` to ``out3_*``                            north   output 326 ps              clk
``s_axi_*``                                         west    input and output 814 ps    cfg_clk
``tdd_strobe``, ``tdd_context``                     west    input 448 ps               clk
clocks, resets, ``scan_*``                          west
=================================================== ======= ========================== ========

The external delays are those at which the block was closed. They count from the
mean clock arrival at the block's port registers, so the chip's clock tree must
balance the block's clock pins with the launching and capturing registers outside.
The pins of chains 0 and 1 lie in the west half of the south and north edges and
those of chains 2 and 3 in the east half. The DFE of each chain should sit south of
its half and the consumer of the cancelled samples north of it.

The TDD strobe needs a lead over each burst's first sample of LEAD = 88 + 5K cycles
(128 at K = 8), measured at the block's pins.


Inside the block
----------------

The chains stack two on each side of u_basis with 10 um channels between them. The
left pair (u_chain0 lower, u_chain1 upper) is placed R0 and the right pair (u_chain2
lower, u_chain3 upper) is mirrored about the vertical axis (MY), so every chain's
basis and configuration edge faces u_basis. All four placements use the same chain
GDS, abstract, Liberty and constraints, and the budgets of the chain ports hold in
every placement. Each placement adds the same number of register stages to its
sample path, so all four chains have the same latency of 10 cycles from pin to pin.


Power
-----

The block's supply pins are VDD and VSS on M9, where the chip's bumps feed its M8
and M9 mesh. The mesh is joined through via stacks to the partitions' M6 straps. The
static IR drop within the block is held to 3% per rail (18.9 mV), 1.0% inside each
partition and 2.0% in the top, counted from the bump sites. The drop in the package
and the bumps comes on top of it.

The block routes signals on M1 to M7 and uses M8 and M9 for its supply, so chip
signals do not cross it.


Scan
----

The block has 44 scan chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, none longer
than 1,500 flops. Bits 3 to 0 belong to the top's own logic (bit 3 on cfg_clk), bits
12 to 4, 21 to 13, 30 to 22 and 39 to 31 to u_chain0 to u_chain3, and bits 43 to 40
to u_basis. ``scan_en`` drives the test enable of every clock gate. In shift mode
both clock pins carry the test clock, and the chains of the two clock domains are
kept apart.


Hand-off views
--------------

``make handoff`` builds the views from a clean checkout with the installed tools.

=================================== ==================================================
view                                content
=================================== ==================================================
GDS                                 spc_top with both partitions merged
LEF                                 spc_top abstract, and the abstracts of spc_chain
                                    and spc_basis
Liberty                             timing models of spc_top and both partitions at SS
                                    0.63 V 100 C, TT and FF, each written alone
netlist                             routed Verilog of every level
SPEF                                extracted parasitics of every level
SDC                                 functional and shift constraints of every level
budget record                       the chain and basis port budgets, first and second
                                    sets, with the slack of every port in every
                                    placement
=================================== ==================================================

The timing models are written from constraints without a driving cell on the clock
ports, so the chip's own clock drivers count in their place.


Estimates
---------

The 25 SRAM macros (16 fakeregfile_64x64, one fakeram7_128x64 and eight
fakeram7_256x32) have typical views only. Their timing arcs are scaled by the kit's
own flop ratios, taken as 1.50 from TT to SS and 0.70 from TT to FF, and every timing
figure that rests on them is an estimate. Their power is taken as 2.0 mW for each
64x64 bank and 1.5 mW for each 128x64 and 256x32 macro, 45.5 mW in all, so the IR
drop and the block's power figures are estimates as well. The floorplan outlines
come from estimates of the cell counts until trial synthesis replaces them.
