r04: both partitions through routing and the sign-off timing and layout groups
==============================================================================

Both partitions ran from placement through clock tree, global and
detailed routing, fill and GDS at 8 threads, and then through
``signoff run --only timing,layout``. spc_chain ran on the netlist
synthesized at 20:43 of the day of the run.

=========  ===============  ======  =========  =====  ==============  =========
level      stage            cells   area um2   util   setup WNS/TNS   hold WNS
=========  ===============  ======  =========  =====  ==============  =========
spc_basis  placement        25,679  7,009      69%    0 / 0           n/a
spc_basis  clock tree       26,378  7,087      69%    +18.6 / 0       +8.1
spc_basis  global route     26,634  7,111      70%    +14.8 / 0       +8.7
spc_basis  detailed route   26,634  7,111      70%    +10.6 / 0       +7.4
spc_chain  placement        88,543  14,079     71%    -44 / -11,941   n/a
spc_chain  clock tree       92,073  14,328     72%    -28.4 / -13,187 +2.3
spc_chain  global route     92,535  14,367     73%    -23.8 / -7,922  +2.8
spc_chain  detailed route   93,275  14,422     73%    -18.8 / -3,495  +7.2
=========  ===============  ======  =========  =====  ==============  =========

Slacks in ps, setup at SS and hold at FF, from the flow's own timer.
Neither level overflowed in its last global route (the chain's first
route overflowed on one gcell edge, cleared by two rounds of spreading),
and both detailed routes ended with no router violation.

Sign-off, timing and layout groups:

- spc_basis passed all fourteen groups: setup +17.5 ps, hold +7.3 ps at
  FF, clock skew 11.6 ps, clock slew 26.9 ps, static IR drop 0.49%,
  59.2 mW.
- spc_chain failed two::

    fail setup/func/SS: -0.012898 ns, u_rls.u_reciprocal.step[1]$_DFF_P_/QN
         to u_rls.u_reciprocal.u_multiplier.partial[0][28]$_DFF_P_/D;
         295 of 24797 endpoints miss, by 0.8872 ns in all
    fail drop/VDD: 1.3601 % (at most 1), 9.52 mV at u_pbanks.g_bank[1]
    fail drop/VSS: 1.2901 % (at most 1), 9.03 mV at u_pbanks.g_bank[3]

The setup misses are the first stage of the RLS multipliers, an operand
multiplexer ahead of a chain of full adders; the slack moved by about
15 ps between runs of the same flow, so the cause is the stage's depth,
and the fix is one more register stage in that multiply. The drop peaks
at the P banks on the west edge, whose supply pins join only the M5
straps; denser straps over the bank block are the fix. Both stay open in
``signoff/pending``. DRC and LVS of the merged GDS were not run, and the
partitions' views were not compared with their flat layouts.
