r01: first placement of the chain partition
===========================================

The chain RTL as first written was synthesized and placed on the
designed floorplan with scan flops, clock gates, 5% OCV, 25 ps of setup
uncertainty and the SRAM derates in.

Setup at SS missed by 134 ps. The worst paths ran from the RLS engine's
step timer and state decode, with a fanout near 60, through the operand
multiplexers into the multipliers' partial products::

    u_rls.timer / u_rls.state -> operand select -> u_multiplier.partial[*]

The RTL of the RLS engine was changed at that decode and the operand
selection before the next run, which placed the changed RTL (r02). The
figures of r01 came from the flow's own placement report; its database
was not kept.
