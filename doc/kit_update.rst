Kit update
==========

The late kit release bans the full-adder, half-adder and majority cells and the half-drive XOR and XNOR cells on every Vt,
and raises wire capacitance on M1 to M7 by 12%. We apply it by script (``scripts/kit_update.py``) into ``build/kit``: the
banned cell list read from the kit's LEF and Liberty views (28 cells on the L, R, SL and SRAM flavours), the RC table with
M1 to M7 capacitance and the layer-averaged wire estimates scaled by 1.12, and the extraction rules with every coupling and
fringe value of metals 1 to 7 scaled by 1.12. Extracting the route-2 layout with both rule sets gave 85.544 pF and
95.811 pF of net capacitance, a ratio of 1.1200. The ECO (``eco/kit_eco.tcl``, ``make eco``) runs on a copy of the frozen
final database and changes standard cells only.

This page reports run route-3-eco, on the final database of route-3, and its whole sign-off run
(``signoff/pawpaw_cpe_eco.toml``, every corner extracted with the updated rules). Figures marked as the flow's are the ECO
stage's own timing with the updated extraction. SRAM paths rest on the typical-only SRAM view.

What the ECO changed
--------------------

============================== ======== ================================ ========
banned cell                    count    replacement                      count
============================== ======== ================================ ========
MAJx2_ASAP7_75t_L              5,149    OA222x2_ASAP7_75t_L              5,149
MAJx2_ASAP7_75t_SL             160      OA222x2_ASAP7_75t_SL             160
MAJx3_ASAP7_75t_SL             2        OA222x2_ASAP7_75t_SL             2
============================== ======== ================================ ========

The majority function is the product of the three pairwise sums, so OA222x2 with inputs (A, B), (B, C) and (C, A) is the one
allowed single cell of the same function. At 30 ps input slew and 1.5 fF in the slow LVT tables it takes about 41 ps,
against 36 ps for MAJx2 and 51 ps for AO222x2, and it is 0.175 um2 against 0.131 um2. No full adder, half adder or
half-drive XOR or XNOR was in the frozen netlist. The stage holds replacements for each of them and stops on a banned
instance without one.

Repair then added 5 cells and resized 2. Legalisation moved 2,231 of the 5,318 new or resized cells and no other cell.
``scripts/check_eco.py`` (``make check-eco``) counts 5 cells added, none removed or moved and 2 resized in place, of the
114,294 frozen standard cells that were not banned (against 10% allowed), with no banned instance left and every SRAM at
its frozen place and orientation.

Cost
----

================================== ============ ============ ============ ============ ========= ============
step                               setup WNS    setup TNS    hold WNS     shift hold   cells     std area
                                   (slow, ps)   (slow, ps)   (fast, ps)   (fast, ps)             (um2)
================================== ============ ============ ============ ============ ========= ============
frozen, platform extraction        +9.05        0            +8.9         -12.1        119,605   14,330.0
frozen, +12% extraction            +0.3         0            +9.6         -10.9        119,605   14,330.0
replacements and electrical repair -16.7        -31.0        +9.6         not timed    119,606   14,562.7
timing repair (estimates)          +3.7         0            +9.6         not timed    119,610   14,563.1
routed again and extracted         -7.7         -22.9        +6.3         not timed    119,610   14,563.1
sign-off of the ECO                -7.66        -22.9        +6.3         passes       119,610   14,563.1
================================== ============ ============ ============ ============ ========= ============

The first and last rows are sign-off figures; the others are the flow's. Power on the workload rose from 63.6 mW to 64.5 mW,
and the IR drop stayed at 0.89%. Standard-cell
area grew by 233 um2 (1.6%), almost all of it the larger OA222x2.

Where it landed. The capacitance alone took 8.8 ps of the setup reserve, on the same endpoints that limit the frozen design:
the carry chains of the peak unit's squarers and the lane products. The wires of these paths were not broken down by layer. The replacements took another 17 ps on the
same chains, because every carry passes a majority cell. Timing repair recovered it by estimate, but routing the whole die
again from its guides cost 11 ps against that estimate, and the ECO ends at -7.7 ps on four endpoints
(``u_peak/winner_i[3]``, a lane 2 product, ``u_peak/power[33]`` and a squarer bit).

The reserve. The specification keeps 30 ps of setup for the update. Route-3 had only 9 ps, which the capacitance used
almost entirely, so the replacements had to be repaired from nothing. The next ECO round should repair with a setup margin
that covers the reroute (about 15 ps) and repair again on the extracted routed database. The ECO's hold repair in shift
mode cleared the ``rst_n`` path that the frozen design still misses.
