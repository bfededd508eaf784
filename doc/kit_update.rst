Kit update
==========

The late kit release bans the full-adder, half-adder and majority cells and the half-drive XOR and XNOR cells on every Vt,
and raises wire capacitance on M1 to M7 by 12%. We apply it by script (``scripts/kit_update.py``) into ``build/kit``: the
banned cell list read from the kit's LEF and Liberty views (28 cells on the L, R, SL and SRAM flavours), the RC table with
M1 to M7 capacitance and the layer-averaged wire estimates scaled by 1.12, and the extraction rules with every coupling and
fringe value of metals 1 to 7 scaled by 1.12. Extracting the route-2 layout with both rule sets gave 85.544 pF and
95.811 pF of net capacitance, a ratio of 1.1200. The ECO (``eco/kit_eco.tcl`` and the steps after it, ``make eco``) runs
on a copy of the frozen final database and changes standard cells only.

This page reports the kit-update level of run clean-3, on the final database of clean-3's frozen level (release 1.0.1).
Figures are the ECO stage's own timing with the updated extraction unless marked as sign-off. SRAM paths rest on the
typical-only SRAM view.

What the ECO changed
--------------------

============================== ======== ================================ ========
banned cell                    count    replacement                      count
============================== ======== ================================ ========
MAJx2_ASAP7_75t_L              5,148    OA222x2_ASAP7_75t_L              5,148
MAJx2_ASAP7_75t_SL             161      OA222x2_ASAP7_75t_SL             161
MAJx3_ASAP7_75t_SL             2        OA222x2_ASAP7_75t_SL             2
============================== ======== ================================ ========

The majority function is the product of the three pairwise sums, so OA222x2 with inputs (A, B), (B, C) and (C, A) is the one
allowed single cell of the same function. At 30 ps input slew and 1.5 fF in the slow LVT tables it takes about 41 ps,
against 36 ps for MAJx2 and 51 ps for AO222x2, and it is 0.175 um2 against 0.131 um2. No full adder, half adder or
half-drive XOR or XNOR was in the frozen netlist. The stage holds replacements for each of them and stops on a banned
instance without one.

Repair before the route added 2 cells and resized 170. Legalisation moved 2,234 of the 5,459 new or resized cells and no
other cell, and the stage counts 148 changes (added, resized or moved) of the 119,636 frozen standard cells besides the
replacements, against 10% allowed. After the route, the load split added 6 buffers, the repair on the extraction 2, and
the Vt swap changed 41 cells. ``make check-eco`` measures the same against the frozen database: 18 of 114,325 (10
added, 8 moved, none removed) and 174 resized in place, with no banned instance left and every SRAM at its frozen place.

Cost
----

==================================== ============ ============ ============ ========= ============
step                                 setup WNS    hold WNS     shift hold   cells     std area
                                     (slow, ps)   (fast, ps)   (fast, ps)             (um2)
==================================== ============ ============ ============ ========= ============
frozen clean-3, sign-off             +30.70       +8.77        +8.77        119,636   14,332.6
frozen clean-3, +12% extraction      +17.9        +9.3         +9.3         119,636   14,332.6
replacements and electrical repair   -0.4         +9.3         not timed    119,636   14,564.9
setup (20 ps) and hold repair        +20.6        +10.0        not timed    119,638   14,565.5
route of the changed cells' nets     -18.5        +11.3        not timed    119,638   14,565.5
load split of two nets               +3.7         +11.0        not timed    119,644   14,567.1
repair on the extraction             +3.7         +10.7        not timed    119,646   14,567.7
Vt swap on the routed database       +15.3        +10.7        +10.7        119,646   14,567.7
sign-off of the ECO                  +15.30       +10.69       +10.69       119,646   14,567.7
==================================== ============ ============ ============ ========= ============

Standard-cell area grew by 235 um2 (1.6%), almost all of it the larger OA222x2. Power on the workload rose from 63.6 mW
to 64.5 mW, and the IR drop stayed at 0.89%. The sign-off run ended SIGNOFF PASS.

Where it landed. The capacitance alone took 12.8 ps of the reserve, on the endpoints that limit the frozen design: the
carry chains of the peak unit's squarers and the lane products. The replacements took another 18.3 ps on the same
chains, because every carry passes a majority cell, and repair with a 20 ps margin recovered it by estimate. The route
of the changed cells' 18,827 nets, with every other wire kept, cost 39.1 ps against that estimate. The five endpoints
below zero were all in one squarer, behind one 121-load net whose slew the route took to 325 ps, and splitting its
loads in four gave back 22.2 ps.
The Vt swap on the extracted routed database (41 cells, no wire changed) then brought setup to +15.3 ps.

The reserve. The specification keeps 30 ps of setup for the update. Clean-3's frozen level had 30.7 ps, of which the
capacitance used 12.8 ps and the replacements, the route, the split, the repairs and the swap together 2.6 ps, leaving
15.3 ps by the flow's timing.

Earlier runs. Route-4-eco, on release 1.0's frozen level, routed the whole die again and ended at +15.0 ps at sign-off;
the same ECO on a second machine (run clean-2) ended its whole-die route 57 ps lower and failed sign-off on the slew of
the same net, which no step after its route repaired (design review, rows U1, U2 and U6). Route-3-eco, on route-3,
started from 9 ps, repaired without margin and ended at -7.66 ps at sign-off.
