route-1: clock tree and global route of the place-1 database
============================================================

The back-end stages were developed on the place-1 database (setup -121.3 ps, RTL 58b7c9c), before the products moved into
their own modules. Setup stays negative there for the reason given in ``synth-place-1.rst``. The run decided how the clock
tree is balanced and which layer adjustments route without overflow.

Clock tree. The tree builder took the seven clock gates as macros and padded the register tree to meet its own estimate of
their latency. Those pads were removed, and each gated branch and the SRAM clock pins were balanced against the 3,565 ungated
flops (mean arrival 364.5 ps at the slow corner) with BUFx4 chains. After repair ``report_clock_latency`` gave 185.7 to
414.9 ps on ``clk`` and ``report_clock_skew`` 224.6 ps setup skew. The SRAMs arrive 20 to 50 ps after the flops.

Scan enable. ``scan_en`` is held by case analysis in both modes, so placement left it as one wire to about 6,700 scan-enable
pins, with 80 ns of slew at the slow corner. The clock-tree stage now buffers the port and repairs the net with the case
lifted (121 buffers, no slew, capacitance or fanout violator left).

Global route, with layer adjustments M2 0.45, M3 0.30, M4 0.25, M5 0.20, M6 0.15 and M7 0.15::

    overflow 0
    usage M2 41.6%, M3 30.9%, M4 17.1%, M5 5.9%, M6 11.2%, M7 0.05%

=================== ========= ========== ========= ==========
stage               WNS (ps)  TNS (ps)   hold (ps) overflow
=================== ========= ========== ========= ==========
placed              -121.3    -12,466    -9.1      n/a
clock tree, repair  -114.8    -9,801     +2.4      n/a
global route        -138.2    -23,011    -0.7      0
global route repair -120.3    -16,464    +2.7      0
=================== ========= ========== ========= ==========

Detailed routing was first tried on an earlier copy of this database: iteration 0 took 19 min 46 s on six threads, peaked at
29 GB and left 19,787 markers. The first try of the routing stage on this one stopped at once on DRT-0509 (a deprecated
``-bottom_routing_layer`` option), since removed. The second try left 19,445 markers after iteration 0 and 2,112 after
iteration 1, at 31 GB, and was still running when this record was written, so no routed database, GDS or sign-off run
exists yet. Only one detailed route of this size fits in the machine's 47 GB at a time.
