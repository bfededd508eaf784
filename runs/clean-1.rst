clean-1: make signoff from a clean checkout
===========================================

A fresh clone of commit e54d46f, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``
from 03:27 UTC. The flow stages ran at their pinned thread counts (eight for synthesis and placement, six for the back end)
with nothing else heavy beside them. Every stage figure so far equals that of the working build whose databases were
signed off (route-3 through detailed routing, the ECO stage of route-4 after it)::

    RECORD | placed | 39.8 | 0.0 | -8.8 | -127.4 | - | - | 107718 | 13217.1 | 1.9 |
    RECORD | clock_tree | 0.4 | 0.0 | -43.3 | -17801.7 | - | - | 110283 | 13593.1 | 2.2 |
    RECORD | cts | 22.6 | 0.0 | 6.7 | 0.0 | - | - | 116224 | 14082.3 | 3.6 |
    RECORD | global_route | -24.0 | -156.3 | 8.3 | 0.0 | 0 | - | 116224 | 14082.3 | 3.6 |
    RECORD | global_route_repair | 3.5 | 0.0 | 13.7 | 0.0 | 0 | - | 119605 | 14330.0 | 3.8 |
    RECORD | route | 9.1 | 0.0 | 8.9 | 0.0 | 0 | 0 | 119605 | 14330.0 | 3.8 |
    RECORD | eco_start | 9.1 | 0.0 | 8.9 | 0.0 | 0 | - | 119605 | 14330.0 | 3.8 |

The ECO stage then read the same start as in route-4 and made the same changes::

    ECO start: setup 9.1 ps, hold 8.9 ps, shift hold -10.9 ps, 10 slew and 0 capacitance violations
    ECO 9 cells added or resized
    ECO ROUTE 9 cells changed, 912 nets routed afresh

Wall-clock time of each stage in this run:

=============================================== ===========
stage                                           time (min)
=============================================== ===========
synthesis                                       4
floorplan, power grid, taps, scan swap          5
global placement (timing-driven)                42
chain stitch, detailed placement                8
clock tree and its repair                       27
global route and its repair                     65
detailed route (1 h 42 min of router time)      119
=============================================== ===========

The detailed route peaked at 34.2 GB. From these times and those of route-4 and route-4-eco, the whole ``make signoff``
takes about 10 hours on this 15-core machine: about 7.5 hours for the frozen level to its sign-off run and own checks
(the ECO stage's whole-die route and the finish stage's two checker passes follow the detailed route), and about
3 hours for the kit-update level. That is more than one working session. Every stage has a content stamp, so a rerun of ``make signoff`` in a fresh
clone of a commit with the same stage inputs, on the same build folder, starts at the first stage that has not ended.

The first session's stop ended the run during the ECO stage's whole-die route.

Second session: the frozen level to its sign-off
------------------------------------------------

The build folder survived, so a fresh clone of commit b01c5c0 (the same stage inputs as e54d46f; it adds the extra bench,
records and documents) was linked to it and ``make signoff SIGNOFF_FLAGS=--record`` was started again at 10:15 UTC. The
content stamps held every stage through detailed routing, and the run began at the ECO stage. Its figures equal route-4's
stage by stage::

    RECORD | eco_start | 9.1 | 0.0 | 8.9 | 0.0 | 0 | - | 119605 | 14330.0 | 3.8 |
    ECO ROUTE 9 cells changed, 912 nets routed afresh
    ECO ROUTE path: full
    RECORD | eco | 21.0 | 0.0 | 10.8 | 0.0 | 0 | 0 | 119613 | 14331.0 | 3.8 |
    SWAP 26 cells swapped to another Vt
    RECORD | eco_swap | 31.0 | 0.0 | 10.8 | 0.0 | - | - | 119613 | 14331.0 | 3.8 |
    FINISH decaps removed, 1233 markers with plain fillers
    RECORD | final | 31.0 | 0.0 | 10.3 | 0.0 | 0 | 1233 | 119613 | 14331.0 | 3.8 |

The layout picture that the finish stage draws from the final GDS (``build/flow/final.png``) has the same SHA-256 as
``runs/route-4.png``.

To fit the session, the run was then split into the two halves of the ``signoff`` target, each as its own make call on the
same build folder: at 12:52, when the views began, the ``make signoff`` process group was ended, and
``make signoff-frozen SIGNOFF_FLAGS=--record`` and ``make eco`` were started side by side. The frozen sign-off run was
ended by the kernel's out-of-memory killer about 33 minutes in, beside the ECO's whole-die route (about 37 GB), after 22 of its
checks had passed; it had no verdict. ``make eco`` was stopped once its route stage had ended, before the ECO finish, and
``make signoff-frozen SIGNOFF_FLAGS=--record`` ran again alone from 15:14. A ``make eco`` started at 15:50 for the ECO finish
beside that run's last checks, with an out-of-memory score of 1000 so that it would be the one ended, was ended by the
out-of-memory killer after 3.5 minutes.

Frozen level::

    SIGNOFF PASS pawpaw_cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.030977 hold_slack_ns=0.00798 ... power_mw=63.643 ...

The ``--record`` run rewrote ``runs/signoff.csv`` with no change to its content: every figure of the frozen level equals
route-4's. The run took 50 minutes alone (-j 8). The own checks that ``signoff-frozen`` runs after it passed: four-state
reset, scan shift through all eight chains (7,437 scan flops), targets, clock tree (``CLOCK TREE PASS``), and their fault
runs, each ending on its expected FAIL line. So ``make signoff`` from a clean checkout has ended SIGNOFF PASS for the frozen level ``pawpaw_cpe``.

Kit-update level, ``eco/kit_eco.tcl`` on a copy of this run's final database, with figures equal to route-4-eco's::

    ECO start: setup 21.7 ps, hold 11.1 ps
    ECO replaced MAJx2_ASAP7_75t_L -> OA222x2_ASAP7_75t_L: 5147
    ECO replaced MAJx2_ASAP7_75t_SL -> OA222x2_ASAP7_75t_SL: 162
    ECO replaced MAJx3_ASAP7_75t_SL -> OA222x2_ASAP7_75t_SL: 2
    ECO repair: 2 cells added, 175 resized, 0 removed
    ECO other changes: 153 of 119613 frozen standard cells (0.13%)
    ECO ROUTE 5464 cells changed, 96351 nets routed afresh
    RECORD | eco_route | 1.7 | 0.0 | 11.0 | 0.0 | 0 | 0 | 119615 | 14563.9 | 3.9 |
    SWAP 27 cells swapped to another Vt
    RECORD | eco_swap | 15.0 | 0.0 | 11.0 | 0.0 | - | - | 119615 | 14563.9 | 4.0 |

Times in this session:

=============================================== ===========
stage                                           time (min)
=============================================== ===========
ECO stage (whole-die route 1 h 43 min)          133
finish (fill, GDS, extraction, checker)         24
views, both corners                             6
kit-update ECO, partly beside a sign-off run    140
frozen sign-off run, alone                      50
own checks and their fault runs                 22
=============================================== ===========

Not run in this session: the kit-update level's finish stage, its views, its sign-off run and its own checks
(``make eco views-eco signoff-eco``, about 80 minutes). The ECO's routed database is in the build folder, and a rerun of
``make signoff SIGNOFF_FLAGS=--record`` on it starts at the ECO finish. So ``make signoff`` has not yet ended for the
kit-update level, and the kit-update level's rows of ``runs/signoff.csv`` are still those of route-4-eco.

Third session: the kit-update level to its sign-off
---------------------------------------------------

The build folder survived again, and in the same clone (commit b01c5c0) ``make signoff-eco SIGNOFF_FLAGS=--record`` was
started at 17:46 UTC. It held every frozen stage and the kit-update ECO's route and began at the ECO finish. Its figures
equal route-4-eco's::

    FINISH decaps removed, 1323 markers with plain fillers
    RECORD | final | 15.0 | 0.0 | 11.0 | 0.0 | 0 | 1323 | 119615 | 14563.9 | 4.0 |

The layout picture of the kit-update level's final GDS (``build/eco/final.png``) has the same SHA-256 as
``runs/route-4-eco.png``. The whole sign-off run of ``signoff/pawpaw_cpe_eco.toml``, with the extra bench::

    SIGNOFF PASS pawpaw_cpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.504 ... setup_slack_ns=0.015001 hold_slack_ns=0.011008 ...

The ``--record`` run rewrote ``runs/signoff.csv`` with no change to its content. The own checks that ``signoff-eco``
runs after it passed: ``check-eco`` (no banned instance left of 5,311, SRAMs unchanged, 13 of 114,302 other changes,
``ECO PASS``), four-state reset, scan shift through all eight chains (7,437 scan flops), targets, the clock tree
(43.7 ps skew at the slow corner, 26.8 ps at the fast, ``CLOCK TREE PASS``), and their fault runs, each ending on its
expected FAIL line. make ended without an error.

So ``make signoff`` from a clean checkout has ended SIGNOFF PASS, with every own check passing, for both levels, over
three sessions on one build folder, as the make targets ``signoff`` (first two sessions), ``signoff-frozen``, ``eco``
and ``signoff-eco``, which are the parts of ``signoff``.

Times in this session:

=============================================== ===========
stage                                           time (min)
=============================================== ===========
kit-update finish (fill, GDS, extraction)       37
kit-update views, both corners                  12
kit-update sign-off run (-j 8)                  60
own checks, ``check-eco``, their fault runs     28
=============================================== ===========

The sign-off run shared the machine with DRC runs of further seeds on the kit-update GDS (six threads), so it took
longer than the frozen level's 50 minutes alone. During the finish stage the machine had about 40 GB in use, with nothing else
running.

DRC coverage of the kit-update level. Beside and after that sign-off run, ``signoff run signoff/pawpaw_cpe_eco.toml
--only drc --seed N`` with N = 2 to 18, each with its own ``--out`` and six or seven threads, ran on this run's
kit-update GDS (``build/eco/final.gds``). Every one passed with no violation (34,739 to 37,719 markers in the rules that
stock blocks break too, not judged), each in 20 to 27 minutes. ``make drc-windows DRC_LEVEL=eco`` counts the windows of
the sign-off run's default draw and these seventeen: 367 of 486 (75.5%); the default draw with seeds 2 to 7 alone gives
301 (61.9%), against 302 for the same seeds on route-4's frozen GDS, and with seeds 2 to 12, 347 (71.4%). The other
119 windows of the kit-update GDS were not checked.
