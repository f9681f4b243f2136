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
core_clk setup         +10.0      +190.3     +8808.2    +9188.9
core_clk hold          +19.7      +7.4       +19.7      +7.4
cfg_clk setup          +112.0     +412.0     +8854.3    +9008.5
cfg_clk hold           +31.4      +8.8       +31.4      +8.8
partition ports setup  +174.9     +488.7     +8808.2    +9188.9
partition ports hold   +62.6      +34.1      +62.6      +34.1
====================== ========== ========== ========== ==========

No path fails. The worst setup path (+10.0 ps) lies inside each chain, in
the first stage of a lane multiplier, and the worst hold path (+7.4 ps)
inside u_basis, both as in the partitions' own flow. The ports keep at least
174 ps of setup and 34 ps of hold, so the second budget can move time from
the ports into the partitions.

Before the rebudget
-------------------

.. include:: budget_before.rst
