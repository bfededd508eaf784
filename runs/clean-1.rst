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

Status when this record was written (08:31 UTC): the ECO stage's whole-die route was running. The finish stage, the views,
the sign-off runs of both levels and the own checks of this run had not run, so this run has no verdict yet.
