r02: both partitions placed at full size
========================================

Synthesis at SS with LVT, RVT and SLVT mixed gave 77,742 cells and
12,283 flops for spc_chain and 21,591 cells and 4,978 flops for
spc_basis. The outlines follow from 66% utilization: spc_chain
174.7 x 116.6 um (1.5:1), spc_basis 66.2 x 162.0 um (1:2.45).

Two results decided the next steps.

The scan stage stopped on the chain. With eight chains every chain held
1,536 flops, over the limit of 1,500. The chain partition now has nine
scan chains, which hold 1,363 to 1,365 flops each, and the top's scan
ports grew to match.

Placed setup at SS was -8.0 ps on spc_basis and -45.9 ps (TNS -16.1 ns)
on spc_chain. The chain's worst paths lie in the RLS engine::

    u_rls.shift_re/shift_im -> scale_re/scale_im           -46 ps
    u_lane.product_negate / product -> sum_re[50]          -44 ps
    u_multiplier.addend_stage / partial -> product[48]     -42 ps

They stayed within the target for placement of about -40 ps at SS, and
the clock tree and routing stages (r04) repair them further. The chain
is 25 um taller than the plan's estimate, so two stacked chains (243 um)
are taller than u_basis (162 um), which leaves room above and below
u_basis for the top's register file and sequencer. The basis pin bands
were still placed for the plan's chain height; see r03.
