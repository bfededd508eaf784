synth-2 and place-2: products in their own modules
==================================================

With the products and squarers in their own modules (commit 204a9b0), the synthesised netlist had +64.0 ps of worst
slack and no negative endpoint, at 107,499 cells. Placement with timing repair closed at the slow corner. From the placed
report::

    worst slack max 0.0
    tns max 0.0
    worst slack min -9.1
    core 45051.0 um2, standard cells 13266.3 um2, macros 11235.8 um2, utilisation 54.4%
    cells 108330, SLVT 419 (0.4%)

The worst endpoints now sit at zero in the lane products and the lower squarer halves, so repair took them exactly to the
target and no margin is left there. Hold (-9.1 ps) is before the clock tree and is repaired after it.

========== ========= =========
figure     place-1   place-2
========== ========= =========
WNS (ps)   -121.3    0.0
TNS (ps)   -12,466   0
cells      106,052   108,330
SLVT       3.8%      0.4%
========== ========= =========

Not run yet on this database: the clock tree, routing and sign-off. The 30 ps setup reserve that the specification keeps for
the kit update is not there at placement.
