route-3: balanced clock tree and repair margins
===============================================

This run rebuilds the frozen design from synthesis with ``make views``, eight threads for synthesis and placement and six for
the back-end stages. Synthesis reran because the update-loop assertion now waits for the first reset, which changes no cell.
Against route-2 it changes four things, each from the layout review of route-2 (design review, layout review):

- the clock-tree stage keeps the tree builder's padding and then delays every net of registers and SRAM clock pins to the
  latest one, as high in the tree as the nets below allow (L1);
- setup is repaired with 40 ps of margin at placement and after the tree and 15 ps on the global routes, hold with 15 ps after
  the tree and 20 ps on the global routes, in both modes (L2, L3);
- every scan chain starts and ends on a flop of the main clock tree (L4);
- the ECO stage falls back to a whole-die route from the guides on DRT-1231 (L5).

Clock tree. The balance worked on 799 nets of registers and SRAM clock pins and 37 registers that shared a net with tree
buffers, which got leaf buffers of their own::

    BALANCE round 0: 942 nodes, 799 sink nets from 211.3 to 452.4 ps, goal 452.4 ps
    BALANCE round 0: 665 buffers added
    BALANCE round 1: 1607 nodes, 799 sink nets from 427.6 to 466.7 ps, goal 452.4 ps
    BALANCE round 1: 218 buffers added
    BALANCE round 2: 1825 nodes, 799 sink nets from 432.9 to 466.7 ps, goal 452.4 ps
    BALANCE round 2: 28 buffers added
    BALANCE round 3: 1853 nodes, 799 sink nets from 437.3 to 466.7 ps, goal 452.4 ps

Before repair, setup after the tree was +0.4 ps against -101.2 ps in route-2, and hold -43.3 ps against -78.1 ps. Hold repair
then inserted more buffers than in route-2, because of the larger margins: 5,654 after the tree and 45 for the shift paths,
and 3,372 more for the shift paths on the global routes, where route-2 had 3,076, 82 and 105.

Global route ended without overflow (M2 41.9%, M3 30.7%, M4 16.5%, M5 5.1%, M6 10.4%, M7 0.06%, 718,144 um). Detailed
routing took 44 minutes of router time on six threads, peaked at 33.7 GB and ended with no marker. It gained only 5.6 ps of
setup over the repaired global route, against 31 ps in route-2, so the setup margin came out short of the 30 ps reserve.

================================ ========= ========= ========= ========= ======== ====== ========
stage                            WNS (ps)  TNS (ps)  hold (ps) hold TNS  overflow DRC    cells
================================ ========= ========= ========= ========= ======== ====== ========
placed (ideal clocks)            +39.8     0         -8.8      -127      n/a      n/a    107,718
clock tree, before repair        +0.4      0         -43.3     -17,802   n/a      n/a    110,283
clock tree, repaired             +22.6     0         +6.7      0         n/a      n/a    116,224
global route                     -24.0     -156      +8.3      0         0        n/a    116,224
global route, repaired           +3.5      0         +13.7     0         0        n/a    119,605
detailed route (extracted)       +9.1      0         +8.9      0         0        0      119,605
================================ ========= ========= ========= ========= ======== ====== ========

Setup is at the slow corner and hold at the fast corner, with 5% OCV and the functional SDC. Shift-mode hold after detailed
routing is +14.6 ps. The ECO stage found nothing to repair and kept the routed database::

    ECO start: setup 9.1 ps, hold 8.9 ps, shift hold 14.6 ps
    ECO 0 clock nets changed for port registers
    ECO no violation, routed database kept

The worst setup endpoints are the squarer of the peak unit (``u_peak/g_square[1].u_q_lower/half[24]``, +9.05 ps, and five
more of the same squarer under 30 ps) and one lane product (``g_lane[1].u_lane/u_i_sine_high/product[22]``, +26.8 ps).

Sign-off. The whole ``signoff run`` of the final database (``--record``) passed 22 checks. Three more were repeated with
``--only routing,power,ir``: the routing check had been stopped by the machine's memory limit while the kit-update ECO's
detailed route ran beside it, and power and ir refused ``macro_mw = 0``, which is now left out. All three passed
(63.6 mW, 24.9 mW of it in the SRAMs; IR drop 0.89%). The run fails::

    fail hold/shift/FF: -0.012101 ns (at least 0), rst_n to u_reset_core/stage_first$_DFF_P_/D; 2 of 15975 endpoints miss
    fail slew/func/FF: 10 pins over; worst u_stream_in/_2813_/A2 0.3303 ns (at most 0.32)

The flow's shift-mode hold repair sources the shift SDC over the functional one, and the functional false hold path from
the reset ports stays in force, so the repair never saw the ``rst_n`` path, which sign-off times with the shift SDC alone.
The ECO stage now removes those exceptions before its shift check and repair; it has not been rerun. The slew is on one
BUFx10 (``u_stream_in/place11474``) driving 75 loads along the input row.

Kit-update ECO (route-3-eco). ``make eco`` copied the final database, extracted it with the +12% rules (setup +0.3 ps, hold
+9.6 ps functional, -10.9 ps shift at the fast corner), replaced 5,149 MAJx2 (LVT), 160 MAJx2 and 2 MAJx3 (SLVT) by OA222x2
of the same Vt, repaired (5 cells added, 2 resized), legalised 5,318 new or resized cells (2,231 moved), and routed the whole
die again from its guides: 47 minutes, no marker. Extracted with the +12% rules, setup is -7.7 ps at the slow corner and hold
+6.3 ps at the fast one. Its finish stage was stopped by the memory limit while the sign-off rerun above shared the machine,
so the ECO has no GDS, views or sign-off run yet.

The finish stage was then run alone (``make views-eco``) and the ECO's whole ``signoff run`` (``--record``) passed 28
checks, with equiv proving the ECO netlist against the frozen synthesis, frozen, electrical, clocks, drc, lvs, routing,
power (64.5 mW) and ir (0.89%). It fails one item::

    fail setup/func/SS: -0.007659 ns (at least 0), u_peak/power[1]$_DFF_P_/QN to u_peak/winner_i[3]$_DFF_P_/D; 4 of 15977 endpoints miss

``make check-eco`` passed (no banned instance, SRAMs unchanged, 5 of 114,294 cells added), as did scan shift, targets and
the clock tree (48.1 ps skew with the updated extraction) on the ECO database.
