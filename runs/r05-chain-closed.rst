r05: the chain's last setup misses and its drop at the P banks
==============================================================

r04 left spc_chain 12.9 ps short of setup at SS in the first stage of the
RLS multipliers, 295 endpoints in all, and 1.36% (VDD) and 1.29% (VSS) of
static drop at the P banks against the specification's 1.0%. The two were
taken on in one run of the chain from its floorplan, at 6 threads.

Setup
-----

The failing paths start at lane operand registers (and the reciprocal's
step counter) and end in the first partial-product stage of the
multipliers, about 25 cells deep, almost all LVT; the endpoint flops were
RVT. The flow keeps SLVT out of every repair after placement, and the
routed chain had only 2.8% SLVT cells against the specification's 32%. A
new stage between detailed routing and fill swaps the cells of every path
under the setup margin (10 ps) to their SLVT twins, which share the
footprint and pins, so the routes stand. Swapped cells on any hold path that
then falls under the hold margin (8 ps at FF) go back and stay barred.

======================  ========  ========  ==========
chain, flow timer       setup SS  hold FF   SLVT cells
======================  ========  ========  ==========
detailed route          -0.0      +10.4     4,172
after the swap stage    +10.0     +8.5      5,643
======================  ========  ========  ==========

One round swapped 1,480 cells on 172 endpoints and took 9 back on 9 hold
paths; a second round found no endpoint under the margin.

Drop
----

The drop peaks at the macro terminals (9.5 mV) while the cells nearby see
about 3.7 mV, so the banks' own connection dominates: each bank draws
2.0 mW through its M4 rails, which joined one 0.12 um M5 strap at each
5.4 um, one cut at each crossing, and through the V5 cuts under the M6
straps. Three grids were tried over the banks, each judged at global route
first.

====================================  ===================  ============  ========
M5 straps over the banks              global route         setup at GR   drop
====================================  ===================  ============  ========
0.12 um at a pitch of 1.8 um          19 edges overflow    -74.7 ps      not run
0.12 um at a pitch of 2.7 um          5 edges overflow     -17.3 ps      not run
0.312 um at the core's 5.4 um pitch   no overflow          -2.6 ps       0.92%
====================================  ===================  ============  ========

The dense straps crowded M5 over the banks, and the placement spread the
lanes' weight registers until their gcells east of the bank block
overflowed. The wide straps keep the core's track count and put several
cuts at every crossing.

Sign-off, ``--only slack,ir`` on the same layout::

    PASS  slack        36 of 37 items passed
    figures: setup_slack_ns=0.014245 hold_slack_ns=0.008419
    Percentage drop  : 0.92 % (VDD)
    Percentage drop  : 0.83 % (VSS)

==========  ===================  =================
            r04                  r05
==========  ===================  =================
setup SS    -12.9 ps             +14.2 ps
hold FF     +7.3 ps              +8.4 ps
drop VDD    1.36%                0.92%
drop VSS    1.29%                0.83%
==========  ===================  =================

Both rows left ``signoff/pending``. The slack at placement moved between
-56.7 ps and -121.4 ps with the grid alone, which shows how little the
placed figure says about the routed one here.
