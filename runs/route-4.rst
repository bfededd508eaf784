route-4: the ECO stage on route-3, with a Vt swap on the routed database
=======================================================================

This run takes the routed database of route-3 (stages of commit 6897553, unchanged through detailed routing) and runs
the ECO stage of commit 9cc2f42, then the finish stage and the views with ``make finish views``. It answers the two
misses of route-3's sign-off (shift-mode hold from ``rst_n``, fast-corner slew in ``u_stream_in``) and the setup reserve
that route-3 left short (+9.05 ps against 30 ps).

Start. With the functional exceptions on the reset ports removed before the shift constraints are read, the stage saw
what sign-off had reported::

    ECO start: setup 9.1 ps, hold 8.9 ps, shift hold -10.9 ps, 10 slew and 0 capacitance violations

Sign-off had read the same path at -13.8 ps (SS) and -12.1 ps (FF); the stage takes the worse of both corners and
repairs with 10 ps of hold margin, so that the 3 ps by which it reads better than sign-off stays covered.

Repair, with placement estimates for the nets that it changes and route-3's extraction for every other net:

- slew and capacitance with 10% margin: 2 nets, 1 buffer;
- setup to the 15 ps route margin: 1 cell sized up;
- hold with 10 ps, functional: 3 buffers; shift mode: 4 buffers, two on ``rst_n`` into ``u_reset_core/stage_first``
  and two on ``ring_rst_n`` into ``u_reset_ring/stage_first`` (shift hold -10.9 to +11.2 ps by the estimate).

Nine cells changed; legalisation moved them only (5.6 um in all). Routing took the whole-die path from the incremental
global route's guides, as the stage now chooses (``eco_route_path.txt``: ``full``): 912 nets would have been routed
afresh by the incremental path, which stopped on DRT-1231 in each of four tries on route-2. The detailed route took
69 minutes (the first 90 beside a clean-checkout rebuild, see below), peaked at 36.4 GB and ended with no marker.

Vt swap. Resizing between LVT and SLVT of one cell keeps every metal shape (the two LEF views of each of the 212 cell pairs
differ only in their implant layers, LVTN/LVTP against SLVTN/SLVTP), so the last timing round is
``repair_timing -setup -sequence vt_swap`` on the extracted routed database, with 30 ps of margin. A first try swapped in
the timing session itself: the global router's callback then removed the wires of the 42 nets on swapped cells, and the
finish stage stopped on them (``42 nets remain unrouted``). The stage now chooses and times the swaps in that session and
applies the list to the routed database read on its own, with no router attached (``flow/eco_swap_apply.py``), which
checks that every wire is unchanged::

    SWAP start func slow: setup 21.0 ps, hold 28.2 ps
    SWAP start func fast: setup 210.3 ps, hold 10.8 ps
    SWAP start shift slow: setup 716.1 ps, hold 32.2 ps
    SWAP start shift fast: setup 806.0 ps, hold 8.0 ps
    SWAP end func slow: setup 31.0 ps, hold 28.2 ps
    SWAP end func fast: setup 214.6 ps, hold 10.8 ps
    SWAP 26 cells swapped to another Vt
    SWAP APPLY 26 swaps written to build/flow/route_eco.odb; 120097 wires unchanged; 0 nets of two or more pins without a wire

The swap session of the second try ran alone on the stage's saved routed database (``route_eco_routed.odb``), since the
routing half of the stage had not changed; the stage's stamp was then written for the new script. A plain ``make`` of the
stage runs both halves.

================================ ========= ========= ========= ========= ======== ====== ========
stage                            WNS (ps)  TNS (ps)  hold (ps) hold TNS  overflow DRC    cells
================================ ========= ========= ========= ========= ======== ====== ========
route (route-3, extracted)       +9.1      0         +8.9      0         0        0      119,605
ECO repair and whole-die route   +21.0     0         +10.8     0         0        0      119,613
Vt swap (26 cells)               +31.0     0         +10.8     0         n/a      n/a    119,613
final (filled, extracted)        +31.0     0         +10.3     0         0        1,233  119,613
================================ ========= ========= ========= ========= ======== ====== ========

Setup is at the slow corner and hold at the fast corner, functional mode, by the flow's own extraction. Shift-mode hold
after the route is +8.0 ps (FF) and +32.2 ps (SS). The flow found no slew or capacitance violation after the route. The
route gained 6 ps over the repair's estimate here, where the kit-update ECO's whole-die route of route-3-eco lost 11 ps.

Finish. As in route-2 and route-3, the router's checker over the filled die gave the same count with decaps and with plain
fillers (1,233), all between signal wires, so plain fillers stand and the sign-off run's routing check judges the wires.
Each of the two checker passes took about 12 minutes and 41 GB.

Clean checkout. Beside this run, a fresh clone of commit 0e6071e with an empty ``build/`` ran ``make global_route``
(synthesis to the repaired global route, 1 h 32 min beside the detailed route). Its stage rows equal route-3's in every
figure (placed +39.8/-8.8, clock tree +0.4/-43.3, repaired tree +22.6/+6.7, global route -24.0/+8.3, repaired global route
+3.5/+13.7 with 119,605 cells and 14,330.0 um2). The databases differ as files (they hold their own paths). Detailed
routing and later stages were not rebuilt from that clone.

Sign-off. ``make signoff-frozen SIGNOFF_FLAGS=--record`` at commit 85378f0 ran the whole ``signoff run`` of
``signoff/pawpaw_cpe.toml`` on this GDS (-j 8, 23.4 minutes) and then the project's own checks::

    SIGNOFF PASS pawpaw_cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ============================================
figure (sign-off, route-4)     value
============================== ============================================
setup, functional              +30.98 ps SS, +153.8 ps TT, +213.9 ps FF
hold, functional               +26.8 ps SS, +17.0 ps TT, +10.8 ps FF
setup / hold, shift            +716.1 ps SS / +8.0 ps FF (worst of the corners)
clock skew, ``clk``            43.4 ps (sign-off); 45.1 ps SS, 27.3 ps FF by ``scripts/clock_tree.tcl``
port registers                 12.8 ps from the mean (sign-off); 17.8 ps SS by the clock script
power, IR drop                 63.64 mW (SRAMs 24.93 mW); 0.888% (6.2 mV)
router markers, DRC deck       0; deck passes on its default draw of windows
============================== ============================================

The own checks passed: four-state reset (2,232 cycles, no unknown output), scan shift through all eight chains
(7,437 flops, no mismatch), targets, the clock tree, and each of their fault runs failed as it must.

DRC coverage. The deck draws 98 of the die's 486 windows a run. ``signoff run signoff/pawpaw_cpe.toml --only drc --seed N``
with N = 2 to 7, each with its own ``--out``, ran on route-4's GDS and passed with no violation (34,471 to 36,405 markers
in the rules that stock blocks break too, not judged). ``make drc-windows`` counts the windows of the default draw and
these six: 302 of 486 (62.1%). The other 184 windows were not checked.
