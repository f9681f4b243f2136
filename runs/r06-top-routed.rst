r06: spc_top through clock tree, routing and GDS
================================================

The top ran through the common clock tree, routing, swap and fill stages
on the finished partitions' abstracts and timing views (one corner a
session), at 4 threads. Every attempt below reached global route in about
30 seconds, so each change was judged there.

Shorts inside the partitions
----------------------------

With the abstracts as written by default, which block only the shapes
that the partitions draw, the top routed and finished with 260 router
violations: 236 end-of-line keep-outs at the partitions' pins and 16
shorts, most on M6 inside u_basis and on M2 and M3 inside u_chain0, where
the router had gone between the partitions' own wires. The abstracts now
block each layer that a partition uses, over the whole partition, so the
top crosses partitions on M7 alone.

Overflow at the strips
----------------------

That first overflowed 435 gcell edges, all at the corners where the south
strip meets the logic below u_basis. The net list of those gcells showed
the register file's and the configuration fabric's gates west of their
placement group: a group holds the registers whose names match, but
synthesis names no gate after its module, so the gates stayed free and
crowded the group's edge. Soft blockages over the channels made it worse
(6,293 edges) by pushing more logic into the strips.

==============================================  ================  =============
floorplan                                       first route       final route
==============================================  ================  =============
10.8 um south strip, both groups                452               435
same, channels blocked for placement            6,293             failed
21.6 um south strip, both groups                31                34
32.4 um south strip, both groups                32                4
21.6 um, only the west group                    8                 5
21.6 um, no group                               2                 0
==============================================  ================  =============

The last row was taken. The south strip also carries the AXI4-Lite
requests from the west strip to the logic below u_basis.

Straps at the sample pins
-------------------------

The detailed route then left 6 M5 spacing violations between VSS and
wires into u_chain1's and u_chain3's sample pins, at the ends of the top's
M5 straps, which stopped at the partitions' edges. The grid now keeps its
M5 straps a halo (1.08 um) off each partition.

Result
------

======================  ========  ========  ==============
stage, flow timer       setup SS  hold FF   overflow / DRC
======================  ========  ========  ==============
placement (ideal)       +32.0     n/a       n/a
clock tree              +18.9     +8.3      n/a
global route            +12.4     +8.1      0
detailed route          +27.2     +7.4      0 violations
======================  ========  ========  ==============

19,922 cells of its own (2,144 um2 beside the partitions' 92,418 um2), no
antenna violation, and a GDS of 321 cells with both partitions merged in
from their own GDS. The clock tree balanced the partitions' clock pins
against their insertion delay: the top's registers come at up to 444 ps
at SS, and the chains' clock pins at 102 to 167 ps.
