route-2: clock tree, routing and ECO of the frozen RTL
======================================================

This run takes the frozen RTL (204a9b0) from placement to GDS with ``make place``, ``make global_route``, ``make route``,
``make eco_fix`` and ``make finish``, six threads for the back-end stages. The placed database equals that of place-2
except for the chain stitch, which now drops the tie cells that synthesis had left on ``scan_out``.

Clock tree. Balancing against the 3,740 ungated flops (mean 356.4 ps at the slow corner at placement) added one buffer in
front of the CORDIC and output-stage gates. Lanes 0 and 2 and the replica branch came out 30 to 60 ps later than the
ungated flops, and balancing can only delay a branch, so they stay late. The worst path at global route runs from a lane 0
capture register, clocked at 434 ps, into the peak unit's squarer, clocked at 315 ps. Hold repair after the tree inserted
3,076 buffers, with 82 more for the shift paths.

Global route, with the layer adjustments of route-1::

    overflow 0
    usage M2 42.3%, M3 31.4%, M4 16.2%, M5 5.2%, M6 9.6%, M7 0.08%
    wire length 718,580 um

Detailed route took 61 minutes on six threads, peaked at 33.7 GB and ended with no marker. Setup came out 31 ps better than
at global route after its repair.

================================ ========= ========= ========= ========= ======== ====== ========
stage                            WNS (ps)  TNS (ps)  hold (ps) hold TNS  overflow DRC    cells
================================ ========= ========= ========= ========= ======== ====== ========
placed (ideal clocks)            0.0       0         -9.1      -682      n/a      n/a    108,321
clock tree, before repair        -101.2    -4,966    -78.1     -21,610   n/a      n/a    109,966
clock tree, repaired             -9.0      -19       +0.5      0         n/a      n/a    113,327
global route                     -53.7     -5,843    -19.9     -137      0        n/a    113,327
global route, repaired           -36.0     -596      +0.6      0         0        n/a    113,628
detailed route (extracted)       -4.8      -19       -12.0     -143      0        0      113,628
================================ ========= ========= ========= ========= ======== ====== ========

Setup is at the slow corner and hold at the fast corner, with 5% OCV and the functional SDC. The hold misses after
detailed routing are the antenna SRAMs' write-data pins (``wd_in``), which need about 50 ps of hold.

Clock figures of ``scripts/clock_tree.tcl`` on the routed database with its extraction, in ps:

========= ======= ============================ ======= ======= ======= =======
clock     corner  sinks                        min     mean    max     skew
========= ======= ============================ ======= ======= ======= =======
clk       slow    7,189 registers and SRAMs    294.7   337.1   414.0   119.2
clk       fast    7,189 registers and SRAMs    166.1   185.4   235.7   69.6
clk       slow    402 port registers           314.0   322.9   413.7   99.7
ring_clk  slow    256 registers                122.5   125.2   130.5   7.9
========= ======= ============================ ======= ======= ======= =======

The two latest port registers are scan chain ends in lane 2, far from the mean that the port budgets count from. The ECO
stage moves any port register more than 30 ps from the mean onto the clock net of its own gating domain whose sinks arrive
nearest the mean (``flow/port_clocks.tcl``). Here it moved those two chain ends onto an upper net of lane 2's tree.

ECO. The stage read the routed extraction, moved the two chain ends, repaired setup (5 cells resized, WNS +2.0 ps by the
repair's estimate) and hold (16 buffers), legalised only new and resized cells, removed the wires of every touched net and
routed again. It did not complete. Both tries stopped in the router's third iteration on a scan input with no access
point, on a flop that the ECO had not touched::

    first try   388 markers after iteration 0, 110 after iteration 1, then
                [ERROR DRT-1231] Pin g_lane\[3\].u_lane/u_i_cosine_high/product\[0\]$_DFF_P_/SI does not have access point
    second try  7,054 nets routed afresh (the cells within 2 um of a changed cell too);
                6,854 markers after iteration 0, 485 after iteration 1, then
                [ERROR DRT-1231] Pin g_lane\[0\].u_lane/u_sine_table/cosine_magnitude\[9\]$_DFF_P_/SI does not have access point

Each try took about 40 minutes. The retry that the stage has for this error needs the pin's name, but the error reaches
the script as its bare code, so the retry never ran. The GDS of this run was therefore finished from the routed database
without the ECO (``make finish-routed``), and its setup and hold misses stand.

Finish. Fill on the routed database took decaps and fillers in both Vt flavours (157,497 instances). The router's
checker, run over the whole die after fill, gave 1,175 markers (806 end-of-line keep-out, 211 metal spacing, 75 corner
spacing, 63 end-of-line spacing, 20 minimum width), all between signal wires and the same with plain fillers in place of
the decaps, while the detailed route had ended with none. A bare ``check_drc`` also reports false markers at its tiles'
edges, which the sign-off run's routing check leaves out, so that check judges these. The GDS, DEF and the final
extraction were then written::

    RECORD | final | -4.8 | -18.9 | -12.0 | -142.7 | 0 | 1175 | 113628 | 13876.2 | 2.7 |

``route-2.png`` is the final GDS, drawn by ``flow/route_image.py``.
