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

    third try   the same as the second, with the chain starts counted as port registers (four moved) and shift
                hold repaired: 6,976 markers after iteration 0, 578 after iteration 1, then DRT-1231 on the same pin

Each try took about 40 minutes. The retry that the stage has for this error needs the pin's name, but the error reaches
the script as its bare code, and the stage's log had not been written out when the third try looked there, so the retry
never ran. The stage now takes the name from the router's output through the logger's string tee. In a fourth try the retry ran:
the first attempt stopped on the same pin, and the second on ``g_lane\[3\].u_lane/u_i_cosine_high/product\[0\]$_DFF_P_/SI``
(7,558 and 1,168 markers after iterations 0 and 1), about 25 minutes an attempt. That try did not finish before the end
of the session, so no ECO database was recorded. The GDS of this run was therefore finished from the routed database
without the ECO (``make finish-routed``), and its setup and hold misses stand.

Finish. Fill on the routed database took decaps and fillers in both Vt flavours (157,497 instances). The router's
checker, run over the whole die after fill, gave 1,175 markers (806 end-of-line keep-out, 211 metal spacing, 75 corner
spacing, 63 end-of-line spacing, 20 minimum width), all between signal wires and the same with plain fillers in place of
the decaps, while the detailed route had ended with none. A bare ``check_drc`` also reports false markers at its tiles'
edges, which the sign-off run's routing check leaves out, so that check judges these. The GDS, DEF and the final
extraction were then written::

    RECORD | final | -4.8 | -18.9 | -12.0 | -142.7 | 0 | 1175 | 113628 | 13876.2 | 2.7 |

``route-2.png`` is the final GDS, drawn by ``flow/route_image.py``.

Sign-off
--------

``signoff run signoff/pawpaw_cpe.toml -j 9 --record`` on the finished database (signoff 1.6d, 27 minutes) ended::

    FAIL  slack        31 of 36 items passed, 723 s
            fail setup/func/SS: -0.00475 ns (at least 0), u_cordic/path[1]$_SDFFE_PP0P_/QN to u_cordic/strongest[20]$_DFFE_PP_/D; 6 of 15977 endpoints miss, by 0.01886 ns in all
            fail hold/func/FF: -0.012013 ns (at least 0), u_stream_in/ant_wdata[29]$_DFF_P_/QN to u_ant_ram[1]/u_macro/wd_in[29]; 36 of 15973 endpoints miss, by 0.1427 ns in all
            fail hold/shift/SS: -0.022741 ns (at least 0), rst_n to u_reset_core/stage_first$_DFF_P_/D; 2 of 15975 endpoints miss, by 0.03747 ns in all
            fail hold/shift/FF: -0.022272 ns (at least 0), rst_n to u_reset_core/stage_first$_DFF_P_/D; 38 of 15975 endpoints miss, by 0.181 ns in all
    FAIL  clocks       13 of 16 items passed, 1141 s
            fail port_skew/func/SS/clk: 0.07055 ns (at most 0.04521), g_lane[2].u_lane/u_q_cosine_low/product[3]$_DFF_P_/CLK at 0.3851, mean 0.3145; 2 of 409 port registers over
    PASS  power        4 of 4 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1343 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1635 s
    SIGNOFF FAIL pawpaw_cpe (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 26 passing checks are lock, size, structure, design, bench, placement, crossings, coverage, equiv, lvs, grid, macros,
electrical, parasitics, corners, power, gatesim, exceptions, constrained, sdc, ir, mutants, drc, rtl, routing and goals.
Figures: power 85.5 mW on the workload (48.9 mW in the SRAMs at 3 mW each plus their Liberty), static IR drop 1.13%
(7.9 mV) fed at the 12 M9 pin shapes of each rail, 113,628 cells at 56.3% of the core, 553,283 um of signal wire.
``runs/signoff.csv`` holds the run's figures, written by ``signoff run --record``. The four failing items stand in
``signoff/pending``.

The shift-mode hold miss is the reset input: in shift mode ``rst_n`` is timed against the mean clock arrival, and the
reset synchroniser's first stage is clocked 22 ps after it at the fast corner. The clock-tree stage repairs shift hold
with placement estimates only, so the ECO stage now repairs it too. The port-skew miss is the chain ends that the ECO
would have moved, and sign-off counts chain starts (``scan_in``) as port registers as well, which the ECO stage now does.

The project's own checks ran on the final database: the scan shift simulation (all eight chains shift, none inverted),
the four-state reset simulation (2,232 cycles after reset), the targets (SLVT share, utilisation, cycle figures) and
the clock tree script (clk skew 119.2 ps, insertion 414.0 ps at the slow corner, within 150 and 500) all pass.

Not done in this run: the ECO, so the open timing items stay; the DRC deck on the other 388 windows.
