Budget record
=============

The partition ports carry the first budget of the specification (Timing,
Partition ports): 500 ps of input delay and 538.8 ps of output delay at the
maximum, 0 at the minimum, counted from the mean clock arrival at the
partition's registers. Both partitions close on it alone, and spc_top closes
on the partitions' timing views. Flat timing then joins the routed netlists
of both levels with their extracted parasitics, each chain placement and
u_basis reading its partition's own parasitics, and times every path across
a partition port. The second budget, set from the slack below, has not been
written yet, so the table that it will give does not exist.

Flat timing
-----------

Run r07, ``make flat-timing``, on the databases of the same run. Each mode
and corner is one session of its own, with propagated clocks and the top's
constraints as sign-off reads them. Slack is in ps.

====================== ========== ========== ========== ==========
paths                  func SS    func FF    shift SS   shift FF
====================== ========== ========== ========== ==========
core_clk setup         +10.0      +176.2     +8742.4    +9161.1
core_clk hold          +19.7      +7.4       +19.7      +7.4
cfg_clk setup          +121.5     +415.4     +8857.6    +9013.6
cfg_clk hold           +35.7      +7.8       +35.7      +7.8
partition ports setup  +159.1     +492.4     +8742.4    +9161.1
partition ports hold   +60.7      +32.5      +60.7      +32.5
====================== ========== ========== ========== ==========

No path fails. The worst setup path (+10.0 ps) lies inside each chain, in
the first stage of a lane multiplier, and the worst hold path (+7.4 ps)
inside u_basis, both as in the partitions' own flow. The ports keep at least
159 ps of setup and 32 ps of hold, so the second budget can move time from
the ports into the partitions.

Before the rebudget
-------------------

.. include:: budget_before.rst
