r03: the top level placed on the partitions' placed views
=========================================================

spc_top was placed with the partitions' abstracts and timing views
written from their placed databases of r02, one corner to a session.
The die is 447.8 x 268.4 um, with channels of 9.72 um (west chains to
u_basis), 9.88 um (u_basis to east chains) and 8.10 um (between lower and
upper chains).

Placed setup at SS was +16.1 ps on core_clk (fabric to the power meters
in the north strip) and +339 ps on cfg_clk; hold +45 ps with ideal
clocks.

Flat timing over the five placements (placed netlists, no extracted
parasitics, so the figures are estimates) showed every functional
partition port with at least +210 ps setup at SS and +31 ps hold at FF,
but the scan ports failing setup in functional mode by up to -562 ps,
over the 400 um from the partitions to the west pins::

    func SS  setup, all ports          -562.5 ps
    func SS  setup, scan ports apart   +210.1 ps (u_chain2 out_valid)
    func FF  hold, all ports            +61.3 ps

scan_in and scan_out carry data only while scan_en is 1, which the
functional mode holds at 0, so their setup is now timed in shift mode
alone (with a written reason in the functional SDC); hold stays.

Early sign-off failed on sdc in shift mode, because the catch-all port
entry asked 406.9 ps of the sample ports, whose shift-mode delays are the
functional ones. The configuration now has a shift-mode entry.

Not yet done: the basis pin bands sit at 0.2 and 0.8 of u_basis's height,
placed for the plan's 91 um chains; with 117 um chains the chain buses
cross u_basis's edge at about 0.25 and 0.86.
