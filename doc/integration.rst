Pawpaw-CPE integration notes
============================

Pawpaw-CPE finds the first-arrival path of each antenna in a four-antenna group and reports its carrier phase for uplink
positioning. It takes matched SRS channel estimates on a 128-bit AXI4-Stream input, returns one 64-bit beat per path on an
AXI4-Stream output, and is configured over a byte-wide register ring. The radio's positioning unit carries eight
instances, one per four-antenna group of a 32-receiver array, with their rings daisy-chained. The block is one flat hard
macro, ``pawpaw_cpe``, on ASAP7 at 1,105.92 MHz (904.2 ps) at the slow corner (SS, 0.63 V, 100 C), and it contains eight
``fakeram_256x128`` SRAMs. Ports and registers are defined in the Pawpaw-CPE interface note. These notes add what the chip
needs to place, connect and time the block.

Figures that come from a run name the run in their table. Today that run is clean-3 (release 1.0.1): its frozen
database is signed off (see Timing at sign-off), and so is the kit-update ECO on that database, whose figures carry the
name clean-3 in the section Kit update. The figures are those of one machine (see Timing at sign-off).

Outline and pins
----------------

The outline was fixed at RTL freeze and stays as it is through the kit-update ECO.

============================== ====================================================
item                           value
============================== ====================================================
die                            265.68 by 177.12 um, origin at the south-west corner
SRAMs                          one row of eight along the north core edge
signal layers inside the block M1 to M7
supply layers                  M8 and M9, with the supply pins on M9
LEF obstruction                M1 to M9, from (0, 0) to (263.196, 175.139) um
============================== ====================================================

Signal pins sit on the south and west edges only, and the north and east edges carry none. Each pin is a 0.024 by 0.3 um
shape on the die edge. The stream pins follow the neighbour's pin order, the input stream first, each bus from bit 0 at
its west end. The positions below are pin centres, read from the DEF of clean-3.

===== ===================================================== === ===== ====================== ====================
edge  pins, in order                                        dir layer centres (um)           pitch (um)
===== ===================================================== === ===== ====================== ====================
south ``s_axis_tdata[0]`` to ``[127]``                      in  M5    x = 4.572 to 169.164   1.296, west to east
south ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` in  M5    x = 170.460 to 173.052
south ``s_axis_tready``                                     out M5    x = 174.348
south ``m_axis_tdata[0]`` to ``[63]``                       out M5    x = 175.644 to 257.292
south ``m_axis_tvalid``, ``m_axis_tlast``                   out M5    x = 258.588, 259.884
south ``m_axis_tready``                                     in  M5    x = 261.180
west  ``scan_out[0]`` to ``[7]``                            out M4    y = 9.036 to 22.476    1.92, south to north
west  ``scan_in[0]`` to ``[7]``                             in  M4    y = 24.396 to 37.836
west  ``scan_en``                                           in  M4    y = 39.756
west  ``ring_out_data[0]`` to ``[7]``                       out M4    y = 41.676 to 55.116
west  ``ring_out_valid``                                    out M4    y = 57.036
west  ``ring_in_data[0]`` to ``[7]``                        in  M4    y = 58.956 to 72.396
west  ``ring_in_valid``                                     in  M4    y = 74.316
west  ``ring_rst_n``, ``ring_clk``                          in  M4    y = 76.236, 78.156
west  ``rst_n``, ``clk``                                    in  M4    y = 80.076, 81.996
===== ===================================================== === ===== ====================== ====================

Clocks and timing budgets
-------------------------

============ ======== ========= =====================================
clock        ``func`` ``shift`` note
============ ======== ========= =====================================
``clk``      904.2 ps 10 ns     36 times the 30.72 MHz sample rate
``ring_clk`` 10 ns    10 ns     asynchronous to ``clk`` in both modes
============ ======== ========= =====================================

Both modes use 27 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets. The SRAMs take 10%, because the
kit has only a typical view of them. Because all crossings between the two clocks stay inside the block, the chip needs
no timing relation between ``clk`` and ``ring_clk``.

The port budgets of ``func`` mode are listed below, with ``BUFx2_ASAP7_75t_L`` driving each input. Each delay counts from
the mean clock arrival at the registers inside the block, not from the clock pin. The budgets therefore assume that the
port registers of the neighbour are clocked at that mean arrival, and any chip-level skew between the two comes out of
the budget.

======================================================================== ============ ====================== ======================= ====
ports                                                                    clock        input delay, max / min output delay, max / min load
======================================================================== ============ ====================== ======================= ====
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` and ``m_axis_tready`` ``clk``      360 / 0 ps
``m_axis_tdata``, ``tvalid``, ``tlast`` and ``s_axis_tready``            ``clk``                             360 / 0 ps              4 fF
``ring_in_valid``, ``ring_in_data``                                      ``ring_clk`` 5 / 0 ns
``ring_out_valid``, ``ring_out_data``                                    ``ring_clk``                        5 / 0 ns                8 fF
``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``                    ``clk``      360 / 0 ps             360 / 0 ps              8 fF
``scan_in[7]``, ``scan_out[7]``                                          ``ring_clk`` 5 / 0 ns               5 / 0 ns                8 fF
======================================================================== ============ ====================== ======================= ====

The stream and ring outputs come straight from flip-flops, and the stream and ring inputs are registered next to their
pins. In ``shift`` mode each input and output has 2 ns on its clock, each output carries 8 fF, and ``scan_en`` is high.
``scan_en`` must be held low in ``func`` mode.

In ``func`` mode each reset is bounded to 900 ps from its pin to its synchroniser and has no hold check, because the
synchroniser samples it asynchronously. In ``shift`` mode the tester drives ``rst_n`` and ``ring_rst_n`` in step with the
clocks, so they are timed like the other inputs.

The clock tree of clean-3 gives the insertion delays below, measured from the clock ports. A chip tree that balances the
clock pins of the block against other sinks should take the mean as their insertion delay.

============ ====== ========================= ======== ========= ======== ========= =======
clock        corner sinks                     min (ps) mean (ps) max (ps) skew (ps) run
============ ====== ========================= ======== ========= ======== ========= =======
``clk``      slow   7,189 registers and SRAMs 380.1    407.0     428.1    48.0      clean-3
``clk``      fast   7,189 registers and SRAMs 201.2    215.2     229.9    28.7      clean-3
``clk``      slow   403 port registers        403.2    414.0     420.0    16.8      clean-3
``ring_clk`` slow   256 registers             143.2    146.0     152.1    8.9       clean-3
============ ====== ========================= ======== ========= ======== ========= =======

The sign-off run measures the arrival that the port budgets count from, and holds the port registers close to it.

======================================================================= ====================================== =======
item                                                                    value                                  run
======================================================================= ====================================== =======
mean ``clk`` arrival that the port budgets count from, slow corner      381.6 ps                               clean-3
mean ``ring_clk`` arrival that the port budgets count from, slow corner 135.9 ps                               clean-3
spread allowed to port registers round that mean                        5% of the period (45.2 ps for ``clk``)
``clk`` port register furthest from that mean, slow corner              12.8 ps, in ``u_stream_in``            clean-3
======================================================================= ====================================== =======

The limits of the specification (section Clocks) for the tree are 50 ps of skew and 500 ps of insertion for ``clk``,
and 50 ps and 300 ps for ``ring_clk``.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

The frozen level is signed off. The whole sign-off run of clean-3 passes its 28 checks, among them every check of
timing, clocks and electrical limits in both modes and at the slow, typical and fast corners, and no timing item is
open. The worst figures are below.

================================ ============================================ ============================================ =======
item                             figure                                       worst path                                   run
================================ ============================================ ============================================ =======
setup, ``func``                  +30.70 ps (SS), +156.3 ps (TT), +217.2 ps    lane 1 sine table into its cosine            clean-3
                                 (FF)                                         multiplier (SS)
setup reserve for the kit update +30.70 ps against 30 ps                      as setup, ``func``                           clean-3
hold, ``func``                   +8.77 ps (FF), +16.9 ps (TT), +27.7 ps (SS)  ``u_replica`` write data into                clean-3
                                                                              ``u_path_ram[2]`` (FF)
setup, ``shift``                 +714.7 ps (SS), +772.0 ps (TT), +805.4 ps    ``u_config_cdc`` request into its            clean-3
                                 (FF)                                         synchroniser
hold, ``shift``                  +8.77 ps (FF), +16.9 ps (TT), +27.7 ps (SS)  as hold, ``func``; at TT a scan hop out of   clean-3
                                                                              the gated replica generator into ``u_peak``
slew, both modes                 0.2875 ns against 0.32 ns, no pin over       fast corner                                  clean-3
capacitance, both modes          8.317 fF against 23.04 fF, no pin over       a driver in ``u_peak`` (FF)                  clean-3
================================ ============================================ ============================================ =======

The detailed route of clean-3 ended at +23.5 ps of setup and +9.5 ps of hold, with 11 slew violations. The ECO stage
resized or added two cells for them, routed only the 244 nets of those cells and their neighbours and kept every other
wire, found nothing left to repair on the extracted route, and swapped 15 cells between LVT and SLVT on the routed
database, which leaves every wire in place, to restore the setup reserve; its end check then found no violation in
either mode at either corner. The worst functional hold path ends at an SRAM input, and its figure rests on the typical
SRAM view and is an estimate. The views of clean-3 come from this database and carry no known timing miss of the block.

The detailed router does not lay the same wires on two machines: from equal placed and globally routed databases, the
main detailed route of release 1.0 ended 19 ps apart in setup on two machines. A block rebuilt elsewhere is signed off
on its own run, not on these figures.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchroniser in its own domain, which
asserts and releases synchronously. The chip can therefore drive either reset without regard to the clocks.

============== ============ ===================== ================================================================================
reset          domain       minimum length        clears
============== ============ ===================== ================================================================================
``rst_n``      ``clk``      16 ``clk`` cycles     every core register but the held configuration and status word of the handshake
``ring_rst_n`` ``ring_clk`` 4 ``ring_clk`` cycles every ring register but the held configuration and status copies
============== ============ ===================== ================================================================================

The lengths count cycles of a running clock, and the clock of each domain must run while its reset is held. Either reset
may be asserted alone and in mid-traffic. The outcome at the ports, and the cycles until the block takes traffic
again, are in the interface note (sections Resets and Meeting requests). Scan shift leaves the block in an undefined state,
so ``rst_n`` and ``ring_rst_n`` must both be applied after each shift before functional operation.

Power and supply
----------------

``VDD`` and ``VSS`` are each twelve vertical M9 straps, 1.6 um wide, which run from y = 2.151 to 174.969 um. The chip grid
connects to them along their length, and the grid of the block carries the supply from there down to the M1 and M2 rails.

====================================================== ============================================= =======
item                                                   value                                         run
====================================================== ============================================= =======
``VDD`` strap centres                                  x = 8.384 + 21.6 k um, k = 0 to 11            clean-3
``VSS`` strap centres                                  x = 5.184 + 21.6 k um, k = 0 to 11            clean-3
supply                                                 0.63 V at the slow corner, 0.7 V typical
static IR drop limit                                   3% per rail, with 3 mW for each active SRAM
static IR drop, ``VDD``                                0.61% (4.29 mV), estimate                     clean-3
static IR drop, ``VSS``                                0.89% (6.21 mV), estimate                     clean-3
power on the workload, typical corner                  63.6 mW, 24.9 mW of it in the SRAMs, estimate clean-3
SRAM power from its Liberty view on the workload, each 3.11 to 3.13 mW                               clean-3
====================================================== ============================================= =======

Power and IR drop are estimates, because the power of the SRAM is only what its Liberty view states. Both are computed
on the sustained workload of the testbench at the typical corner, and the drop with ideal supplies at the M9 straps.
Each SRAM is counted once, at its Liberty figure of about 3.1 mW on the workload, which covers the 3 mW that the limit
asks for.

The drops of the block and of the chip grid add. The figure of the block holds from its M9 straps inward, and the chip
grid may drop no more than a chip-wide limit less that figure.

Register ring of eight instances
--------------------------------

The eight instances form one ring on one ``ring_clk``. The host drives the first instance and reads the last, and the ring
outputs of each instance connect directly to the ring inputs of the next.

================================================ ================================================================
from                                             to
================================================ ================================================================
host ring output (valid and eight data bits)     instance 0 ``ring_in_valid``, ``ring_in_data``
instance k ``ring_out_valid``, ``ring_out_data`` instance k+1 ``ring_in_valid``, ``ring_in_data``, for k = 0 to 6
instance 7 ``ring_out_valid``, ``ring_out_data`` host ring input
================================================ ================================================================

Each node forwards a byte one ``ring_clk`` cycle after it arrives and executes the frame whose hop count reaches it as
zero. The host therefore addresses instance k with hop count k, and a frame comes back to it eight cycles after it was
sent. The
frame format, the registers and the behaviour of a node after its reset are in the interface note (section Register ring).

A link between two instances is timed by the 5 ns output budget of the sender and the 5 ns input budget of the receiver,
which together take the whole 10 ns period. The ring outputs leave flip-flops and the ring inputs are registered at the
pins, and the block itself uses little of either budget. The chip must time each link with the Liberty views, including
the skew of ``ring_clk`` between the two instances.

Each instance has separate ``rst_n`` and ``ring_rst_n`` pins. A node stops forwarding shortly after its ring reset falls
(interface note, section Resets), and the host must repeat any frame that was in the ring while the ring reset of one
instance was asserted.

Scan
----

Each instance has full scan in eight chains. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``, both at 100 MHz
with ``scan_en`` high. The lengths and polarities below come from the scan shift simulation on the final database of
clean-3.

====== =============================== ============ ========== ================================= =======
chain  pins                            clock        flops      at ``scan_out``                   run
====== =============================== ============ ========== ================================= =======
0      ``scan_in[0]``, ``scan_out[0]`` ``clk``      1,025      the inverse of the bit shifted in clean-3
1 to 6 ``scan_in[k]``, ``scan_out[k]`` ``clk``      1,026 each the bit shifted in                clean-3
7      ``scan_in[7]``, ``scan_out[7]`` ``ring_clk`` 256        the bit shifted in                clean-3
====== =============================== ============ ========== ================================= =======

Hand-off views
--------------

``make views`` builds the final database through all stages and writes the views below from it. Each corner is written
in a separate OpenROAD session, so that each Liberty view holds only the cells of that corner. The views carry the
functional constraints with the clock tree propagated. They leave out the driving cells of the SDC, because a timing
model would otherwise count the driver of the clock port into each arc.

============ ============================================================== ==================================================
view         files under ``build/flow``                                     written by
============ ============================================================== ==================================================
GDS          ``final.gds``                                                  the finish stage, after fill
DEF          ``final.def``                                                  the finish stage
LEF abstract ``views/pawpaw_cpe.lef``                                       ``write_abstract_lef``, slow session
Liberty      ``views/pawpaw_cpe_slow.lib``, ``views/pawpaw_cpe_fast.lib``   ``write_timing_model``, one session a corner
netlist      ``views/pawpaw_cpe.v``                                         ``write_verilog`` without fill cells, slow session
SPEF         ``views/pawpaw_cpe_slow.spef``, ``views/pawpaw_cpe_fast.spef`` OpenRCX with the platform's extraction rules
SDC          ``views/pawpaw_cpe.sdc``                                       ``write_sdc`` of the functional constraints
============ ============================================================== ==================================================

Note these points when using the views:

- The GDS holds the eight ``fakeram_256x128`` cells empty, because the kit has no layout for them. The SRAM layout is
  merged at chip level.
- One set of extraction rules serves both corners, and the two SPEF files hold the same parasitics.
- The SDC covers ``func`` mode only. Scan shift is constrained by ``constraints/shift.sdc``.
- Timing through the SRAMs rests on the typical SRAM view of the kit and is an estimate at both corners.

The views of clean-3 were written by ``make finish views`` from its final database.

Kit update
----------

After sign-off of the frozen design a late kit release makes two changes, which the block absorbs as an ECO on its frozen
database:

- It bans the full-adder, half-adder and majority cells and the half-drive XOR and XNOR cells on every Vt (``FAx1``,
  ``HAxp5``, ``MAJIxp5``, ``MAJx2``, ``MAJx3``, ``XOR2xp5``, ``XNOR2xp5``). Each banned instance is replaced.
- It raises wire capacitance on M1 to M7 by 12%. M8, M9 and all resistances stay as they were.

=========================================================== ========================================== ============
item                                                        value                                      run
=========================================================== ========================================== ============
banned instances in the frozen final database               5,311                                      clean-3
of them ``MAJx2``, LVT                                      5,148                                      clean-3
of them ``MAJx2``, SLVT                                     161                                        clean-3
of them ``MAJx3``, SLVT                                     2                                          clean-3
banned instances replaced                                   all 5,311, by ``OA222x2`` of the same Vt   clean-3
other standard cells changed, by ``make check-eco``         18 of 114,325 (10 added, 8 moved)          clean-3
cells resized in place, by ``make check-eco``               174                                        clean-3
setup at sign-off, slow corner, +12% extraction             +15.30 ps (+30.70 ps before the update)    clean-3
hold at sign-off, fast corner, both modes                   +10.69 ps                                  clean-3
clock skew ``clk`` at sign-off                              44.8 ps                                    clean-3
power on the workload, typical corner                       64.5 mW (63.6 mW before the update)        clean-3
static IR drop, worst rail                                  0.89%                                      clean-3
=========================================================== ========================================== ============

The ECO keeps the outline, the pins and the SRAM placement, and apart from the banned cells and their replacements it
adds, removes or moves at most 10% of the standard-cell instances. The chip floorplan and the pins of the LEF abstract
therefore stay valid. The netlist, Liberty, SPEF, GDS and DEF all change, and the added capacitance makes the block
slower: the update took 15.4 ps of the 30.7 ps setup reserve at the slow corner. Only views written from the ECO database are
to be used, never mixed with views of the frozen database. ``make views-eco`` writes that set under ``build/eco/views``
with the kit's extraction rules, in the same layout as the frozen views above. The whole sign-off run of the ECO level of
clean-3 passes (``SIGNOFF PASS pawpaw_cpe-eco``); the account titled Kit update gives the cost step by step.
