clean-3: make signoff from a clean checkout with the shift and ECO fixes
========================================================================

A new checkout of commit d2d468c on a 15-core machine, with ``build/`` linked to an empty folder, ran the stages of
``make signoff`` with the shift-mode and ECO changes of commits 382ded9, dc9484f and 129dc3f (the front-end stages,
synthesis through detailed placement, read no file that those commits change, and the stages through detailed routing
none that the last two change). Each stage has a content stamp, so the run went on from the first stage whose inputs had
changed. It ran as ``make place``, ``make route`` and ``make signoff SIGNOFF_FLAGS=--record`` on the one build folder,
so that the ECO scripts could be tried on the routed database before the ECO stage read them. The stages ran one after
another with nothing heavy beside them, at their pinned thread counts: eight for synthesis and placement, six for the
back end and twelve for the detailed router.

Shift constraints in CI's constraint check
------------------------------------------

``flow/ci_check.tcl`` of commit 382ded9 (without its own removal of the case value) on this run's stitched database
(``scan_stitch.odb``), in ``shift`` mode:

- with the shift SDC of release 1.0 (the case value on the ``scan_en`` port)::

      FAIL check_setup in shift:
      Warning: There are 6966 unconstrained endpoints.
      Error: ci_check.tcl, 76 1 flow checks failed on scan_stitch in shift

  The unconstrained endpoints are 3,746 scan inputs (``SI``), 2,639 data inputs (``D``), 512 SRAM write-data pins
  and 66 output ports: in the flow's timer the registers behind the clock gates launch nothing in that mode, so
  every hop that starts there has no clock;
- with the shift SDC of commit 382ded9 (the case value on the scan flops' ``SE`` pins)::

      PASS flow checks on scan_stitch in shift

In a session that switches modes with ``use_mode``, a scan flop's ``SE`` reads 0 in ``func``, 1 in ``shift`` and 0
again in ``func``, and a clock gate's ``SE`` reads 0 in ``func`` and is free (X) in ``shift``.
``signoff run --early`` on the same database passed (``SIGNOFF PARTIAL``, 5 passed: lock, placement, constrained,
exceptions, sdc).

Stages through detailed routing
-------------------------------

Stage figures (``be_notes.md``; setup at the slow corner, hold at the fast corner, in ps)::

    RECORD | placed | 39.8 | 0.0 | -8.8 | -127.4 | - | - | 107718 | 13217.1 | 1.9 |
    RECORD | clock_tree | 0.4 | 0.0 | -43.3 | -17801.7 | - | - | 110283 | 13593.1 | 2.2 |
    RECORD | cts | 22.6 | 0.0 | 12.8 | 0.0 | - | - | 116375 | 14093.3 | 3.6 |
    RECORD | global_route | -24.2 | -156.7 | 8.9 | 0.0 | 0 | - | 116375 | 14093.3 | 3.6 |
    RECORD | global_route_repair | 3.2 | 0.0 | 14.3 | 0.0 | 0 | - | 119634 | 14332.1 | 3.8 |
    RECORD | route | 23.5 | 0.0 | 9.5 | 0.0 | 0 | 0 | 119634 | 14332.1 | 3.8 |

Through the tree's own row (``clock_tree``) every figure equals run clean-1's: the front end and the tree builder read no
changed file. The clock-tree stage's repair is the first to read the new shift SDC through ``use_mode``: its shift-mode
hold round found 217 endpoints and added 196 hold buffers, and the stage ended with 151 cells more than clean-1's
(116,375 against 116,224). The global-route stage's shift round found 2 endpoints. Global routing ended without
overflow, and the detailed route (37 min on twelve threads, 35.8 GB at its peak) with no router marker.

The ECO end check (``flow/eco_check.tcl``) run on this routed database, before any ECO, is a bad input that the flow
makes itself: it fails on 11 slew violations in each mode (``FAIL func: 11 max slew violations``, ``ECO CHECK FAIL
route``). Its first version stopped OpenROAD with a segmentation fault in ``sta::max_fanout_violation_count`` (in
``sta::CheckFanouts::check``), in five of six small sessions on this database; the check now reads fanout from
``report_check_types -max_fanout -violators``, which lists nothing here (the design has no fanout limit).

Wall-clock times: synthesis 4 min, floorplan to scan swap 4 min, timing-driven global placement 27 min, chain stitch and
detailed placement 4 min, clock tree 12 min, global route and its repair 43 min, detailed route and extraction 41 min.

The ECO stage, first try
------------------------

The ECO stage of commit dc9484f read the routed database::

    ECO start: setup 23.5 ps, hold 9.5 ps, shift hold 9.5 ps, 11 slew and 0 capacitance violations
    ECO 0 clock nets changed for port registers
    ECO 2 cells added or resized
    ECO ROUTE 2 cells changed, 244 nets routed afresh
    ECO ROUTE path: incremental
    ECO router DRC markers 0
    RECORD | eco | 23.5 | 0.0 | 8.8 | 0.0 | 0 | 0 | 119636 | 14332.6 | 3.8 |

The route of the 244 nets of the two changed cells and their neighbours, with every other wire kept, ran the router's
four iterations and its guide pass over the whole die (285, 88 and 3 markers after iterations 0, 2 and 3, none at the
end) in 29 minutes, and met no pin without an access point. Shift-mode hold read the same as functional hold at the ECO's
start (+9.5 ps), where run clean-1 had started from -10.9 ps: the clock-tree and global-route stages now repair the shift
paths from the reset ports too.

The repair on the extracted route (``flow/eco_repair.tcl``) found no slew or capacitance violation left and added four
hold buffers under its 10 ps margin, and its own incremental route of 428 nets ended without a marker::

    ECO REPAIR start: 0 slew and 0 capacitance violations
    ECO REPAIR 4 cells added or resized
    ECO ROUTE 4 cells changed, 428 nets routed afresh
    ECO ROUTE path: incremental
    RECORD | eco_repair | 22.8 | 0.0 | 11.1 | 0.0 | 0 | 0 | 119640 | 14332.9 | 3.8 |

But the ECO session had started the repair from inside itself, and it still held 35.7 GB after its own route. When
the repair's route began beside it, the kernel's out-of-memory killer ended the ECO session (``Out of memory: Killed
process ... (openroad.bin) ... anon-rss:35749596kB``), and make stopped; the Vt swap and the end check did not run.
Commit 129dc3f runs the repair, the swap, the kit-update timing and the end check each as its own session in the make
recipe, and lowers the post-route hold margin to 2 ps, so that a routed database with no violation is not routed again.

The ECO stage, second try
-------------------------

With commit 129dc3f the stage ran again from the routed database. Its ECO session gave the same changes and figures as
the first try, and each step after it ran in its own session::

    ECO ROUTE 2 cells changed, 244 nets routed afresh
    ECO ROUTE path: incremental
    RECORD | eco | 23.5 | 0.0 | 8.8 | 0.0 | 0 | 0 | 119636 | 14332.6 | 3.8 |
    ECO REPAIR start: 0 slew and 0 capacitance violations
    ECO REPAIR nothing to repair, routed database kept
    SWAP 15 cells swapped to another Vt
    RECORD | eco_swap | 30.7 | 0.0 | 8.8 | 0.0 | - | - | 119636 | 14332.6 | 3.8 |
    SWAP APPLY 15 swaps written to .../route_eco.odb; 120120 wires unchanged; 0 nets of two or more pins without a wire
    ECO CHECK eco func slow setup: 30.7 ps
    ECO CHECK eco func fast hold: 8.8 ps
    ECO CHECK eco shift slow setup: 714.7 ps
    ECO CHECK eco shift fast hold: 8.8 ps
    ECO CHECK eco shift max slew violations: 0
    ECO CHECK PASS eco

The end check passed: no negative slack in either mode at either corner, no slew or capacitance violation, and an empty
fanout report. The stage took 42 minutes, 29 of them in the incremental route.

Finish, views and the end check's bad input
-------------------------------------------

The finish stage (14 minutes) filled, streamed and extracted the ECO's database::

    FINISH checker markers after fill: 1238
    FINISH decaps removed, 1238 markers with plain fillers
    RECORD | final | 30.7 | 0.0 | 8.8 | 0.0 | 0 | 1238 | 119636 | 14332.6 | 3.8 |

The markers are those that the router's checker finds between signal wires and fillers on every stock block (run
route-2 names them); the sign-off run's DRC judges the GDS. ``clean-3.png`` is the final GDS, drawn by the finish stage
(``flow/route_image.py``). The views of both corners followed, one session each.

``make check-eco-end-fault`` on the ECO's database swapped the driver of the largest signal fanout to BUFx2 and ran the
end check on it, which failed as it must::

    FAULT place13548 BUFx24_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, driving 119 loads on net13548
    FAIL func: 120 max slew violations
    FAIL shift: 120 max slew violations
    ECO CHECK FAIL fault

The same driver and net names are those of the kit-update sign-off failure of run clean-2; placement, where the driver was made, is equal on the two machines.

Frozen level: sign-off and own checks
-------------------------------------

The whole sign-off run of ``signoff/pawpaw_cpe.toml`` with ``--record`` (-j 8, alone on the machine, 39 minutes)::

    SIGNOFF PASS pawpaw_cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=63.642 ... setup_slack_ns=0.030695 hold_slack_ns=0.008774 timed_endpoints=32129 ...

Worst slack by mode and corner (``slack``; ns):

====== ======== ========= ========= =========================================================================================
mode   corner   setup     hold      worst hold path
====== ======== ========= ========= =========================================================================================
func   SS       +0.030695 +0.027714 ``scan_in[3]`` to ``u_stream_in/ant_sel[0]`` SI
func   TT       +0.15627  +0.016946 ``u_replica/phase[4]`` to ``u_peak/g_square[1].u_i_lower/half[18]`` SI
func   FF       +0.21722  +0.008774 ``u_replica/write_data[28]`` to ``u_path_ram[2]`` ``wd_in[28]``
shift  SS       +0.71475  +0.027714 as ``func``
shift  TT       +0.77201  +0.016946 as ``func``: a scan hop out of the gated replica generator
shift  FF       +0.80539  +0.008774 as ``func``
====== ======== ========= ========= =========================================================================================

Slew stayed at or under 0.2875 ns against 0.32 ns and capacitance at or under 8.317 fF against 23.04 fF at every corner in
both modes (``electrical``). ``runs/signoff.csv`` was rewritten for ``pawpaw_cpe``; its ``pawpaw_cpe-eco`` rows are still
those of route-4-eco. The own checks of ``signoff-frozen`` then passed: ``FOUR STATE PASS``, ``SCAN SHIFT PASS`` (all
eight chains), ``TARGETS PASS``, ``CLOCK TREE PASS``, and the fault runs each ended on their expected FAIL lines (scan
chains 3 and 5, ``s_axis_tready`` unknown after reset, SLVT share and bench bounds, the clock tree, and the ECO end check
with 120 slew violations). So ``make signoff`` from a clean checkout has ended SIGNOFF PASS for the frozen level of the
current flow.

make then went on to the kit-update level (``signoff-eco``); that session stopped there, and the kit-update stage ran in
the next one (below).

Frozen level again, at commit 1a610db
-------------------------------------

In the next session the build folder was still there, and ``make signoff SIGNOFF_FLAGS=--record`` at commit 1a610db
started from the content stamps: no stage of the frozen level ran again, and its whole sign-off run (27 minutes) ended
as before::

    SIGNOFF PASS pawpaw_cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure equal to the first run's (setup 0.030695 ns, hold 0.008774 ns, 63.642 mW), and the own checks of
``signoff-frozen`` passed again with each fault run failing as it must.

Kit-update level, first try (commit 1a610db)
--------------------------------------------

The ECO session (``eco/kit_eco.tcl``) on a copy of the frozen final database, with the updated RC (+12% on M1 to M7)::

    ECO start: setup 17.9 ps, hold 9.3 ps
    ECO replaced MAJx2_ASAP7_75t_L -> OA222x2_ASAP7_75t_L: 5148
    ECO replaced MAJx2_ASAP7_75t_SL -> OA222x2_ASAP7_75t_SL: 161
    ECO replaced MAJx3_ASAP7_75t_SL -> OA222x2_ASAP7_75t_SL: 2
    ECO repair: 2 cells added, 170 resized, 0 removed
    ECO 5459 cells new or resized, 2234 of them moved by legalisation
    ECO other changes: 148 of 119636 frozen standard cells (0.12%)
    ECO ROUTE 5459 cells changed, 18827 nets routed afresh
    ECO ROUTE path: incremental
    RECORD | eco_route | -18.5 | -74.1 | 11.3 | 0.0 | 0 | 0 | 119638 | 14565.5 | 3.9 |

The route of the changed cells' 18,827 nets, with the other 101,295 nets' wires kept, met no pin without an access
point and ended without a marker (router 24 min 47 s on twelve threads, 39.5 GB at its peak). It cost 39.1 ps of setup
against the repair's estimate (+20.6 to -18.5 ps): the five endpoints below zero (TNS -74.1 ps) were all in the squarer
``u_peak/g_square[1].u_q_lower``, and the worst path runs through ``place13548`` (BUFx24, 121 loads) into a NAND2 that
takes 152.8 ps on its input slew. Route-4-eco's whole-die route had cost 18.4 ps against its estimate, and clean-2's
ended at -55.4 ps. The repair on the extracted route found 5 slew
violations, added two buffers and routed their nets again (286 nets, no marker), and the Vt swap (92 cells) brought
setup to +15.4 ps; but the end check stopped make::

    ECO REPAIR start: 5 slew and 0 capacitance violations
    ECO REPAIR 2 cells added or resized
    ECO REPAIR end: 5 slew and 0 capacitance violations
    SWAP 92 cells swapped to another Vt
    RECORD | eco_swap | 15.4 | 0.0 | 11.1 | 0.0 | - | - | 119640 | 14566.1 | 4.0 |
    u_peak/place13547/A                   320.00  324.96   -4.96 (VIOLATED)
    u_peak/g_square[1].u_q_lower/_2238_/A  320.00  324.01   -4.01 (VIOLATED)
    ...
    FAIL func: 5 max slew violations
    FAIL shift: 5 max slew violations
    ECO CHECK FAIL kit_eco

Diagnosis. All five pins are loads of ``net13548``, driven by ``place13548`` (BUFx24_ASAP7_75t_SL), the net whose slew
failed clean-2's kit-update sign-off. It has 121 loads in a 16 by 17 um box (33.4 um of half-perimeter) and 150.2 um of
routed wire (63.5 um on M2, 68.2 on M3, 16.9 on M4, 1.6 on M5), with 27.0 fF of wire and 80.6 fF of pin capacitance.
In a session on the routed database with its extraction, ``report_check_types`` listed the five pins; after
``estimate_parasitics -placement`` it listed none, and the two loads read 97.4 and 96.7 ps. The repair on the extracted
route runs ``repair_design`` with placement as the parasitics source, and the buffers it added (``wire24834`` and
``wire24835``, BUFx16f) went on the net ``residual[9]``; ``net13548`` kept its 121 loads. So ``repair_design`` judged
that net by its placement estimate, not by the extraction that the session had read, and the comments of the ECO
scripts that said it keeps the extraction of unchanged nets were wrong. With detailed routing as the source,
``repair_design`` crashed in ``grt::GlobalRouter::getPinGridPositions`` (without the incremental global route) or
stopped on RSZ-0074 (with it).

Fix (commit 5e64255). ``flow/eco_split.tcl``, a step of its own after the ECO session's route, reads the extraction,
lists every pin within 10% of the 320 ps limit, and splits the loads of each such net into groups of at most 32 by
halving along the longer side, each group driven by a BUFx12f at its centre; the new buffers are legalised with every
other cell locked and their nets routed incrementally. On the routed database of this try it found ``net13548`` (121
loads, four groups of 30 or 31), ``net15558`` (52 loads, two groups) and ``residual[9]`` (6 loads, one group, left to
the repair). The ECO session and the steps after it now have separate content stamps.


Kit-update level, second try (commit 5e64255)
---------------------------------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` went on from the same build folder: the frozen level, signed off above, was
not run again. The ECO session ran again under its new stamp and repeated the first try's figures to the digit (the
same 5,459 changed cells, 18,827 nets, -18.5 ps after the route). The steps after it::

    ECO SPLIT start: 5 slew violations
    ECO SPLIT net net13548: driver place13548/Y, 121 loads, 4 groups
    ECO SPLIT net residual[9]: driver u_residual/_3224_/Y, 6 loads, 1 groups
    ECO SPLIT net net15558: driver wire15567/Y, 52 loads, 2 groups
    ECO SPLIT 3 nets over the margin, 6 buffers added
    ECO ROUTE 6 cells changed, 857 nets routed afresh
    ECO ROUTE path: incremental
    ECO SPLIT end: 0 slew violations
    RECORD | eco_split | 3.7 | 0.0 | 11.0 | 0.0 | 0 | 0 | 119644 | 14567.1 | 3.9 |
    ECO REPAIR start: 0 slew and 0 capacitance violations
    ECO REPAIR 2 cells added or resized
    ECO ROUTE 2 cells changed, 286 nets routed afresh
    RECORD | eco_repair | 3.7 | 0.0 | 10.7 | 0.0 | 0 | 0 | 119646 | 14567.7 | 3.9 |
    SWAP 41 cells swapped to another Vt
    RECORD | eco_swap | 15.3 | 0.0 | 10.7 | 0.0 | - | - | 119646 | 14567.7 | 4.0 |
    ECO CHECK kit_eco func slow setup: 15.3 ps
    ECO CHECK kit_eco func fast hold: 10.7 ps
    ECO CHECK kit_eco shift fast hold: 10.7 ps
    ECO CHECK PASS kit_eco
    RECORD | final | 15.3 | 0.0 | 10.7 | 0.0 | 0 | 1354 | 119646 | 14567.7 | 4.0 |

Splitting the 121 loads of ``net13548`` into four groups took its slew back under the limit and gave back 22.2 ps of
setup (-18.5 to +3.7 ps): the worst paths of the route ran through that net into the squarer's registers, and their
cells were slow on the net's 324 ps input slew. Both incremental routes (857 and 286 nets) ended without a marker. The
repair on the extraction then found no violation and added the two wire buffers on ``residual[9]`` that its estimate
asks for, and the Vt swap (41 cells) restored 15 ps. The finish stage's checker gave 1,354 markers between signal wires
and plain fillers, as on every stock block; the sign-off run's DRC judges the GDS. Times: ECO session with its starting
timing 38 minutes (24 of them in the router), split 22, repair 23, swap, timing and end check 12, finish 17, views
about 4.

Kit-update level: sign-off and own checks
-----------------------------------------

The whole sign-off run of ``signoff/pawpaw_cpe_eco.toml`` with ``--record`` (-j 8; for its first 20 minutes a DRC run
of the frozen GDS on four threads shared the machine, below; 31 minutes)::

    SIGNOFF PASS pawpaw_cpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (``slack``; ns), every corner extracted with the updated rules:

====== ======== ========= ========= =========================================================================================
mode   corner   setup     hold      worst path
====== ======== ========= ========= =========================================================================================
func   SS       +0.015301 +0.032357 setup ``u_peak/power[35]`` to ``u_peak/winner_increment[2]``
func   TT       +0.14944  +0.019955 hold ``u_replica/step[22]`` to ``u_peak/square_last`` SI
func   FF       +0.2114   +0.010687 hold ``u_replica/write_data[0]`` to ``u_path_ram[2]`` ``wd_in[0]``
shift  SS       +0.71159  +0.032357 setup ``u_config_cdc/request`` into its synchroniser
shift  TT       +0.7699   +0.019955 hold as ``func``
shift  FF       +0.80391  +0.010687 hold as ``func``
====== ======== ========= ========= =========================================================================================

Slew stayed at or under 0.2804 ns and capacitance at or under 9.149 fF; power 64.49 mW (24.94 mW in the SRAMs); IR drop
0.89% (6.22 mV, ``VSS``); clock skew 44.8 ps; port registers within 13.4 ps of the mean arrival; outline, pins and pin
order unchanged (``frozen``); no DRC violation on the default draw of 98 windows. ``runs/signoff.csv`` was rewritten for
``pawpaw_cpe-eco``. ``make check-eco``::

    ECO banned_replaced 5311
    ECO added 10
    ECO removed 0
    ECO moved 8
    ECO resized_in_place 174
    ECO changed 18
    ECO changed_of 114325
    ECO changed_pct 0.02
    ECO PASS

The own checks of ``signoff-eco`` then passed: ``FOUR STATE PASS``, ``SCAN SHIFT PASS`` (all eight chains on the
kit-update database), ``TARGETS PASS``, ``CLOCK TREE PASS`` (``clk`` skew 46.5 ps slow, 27.9 ps fast), and each fault
run ended on its expected FAIL line (the frozen database with its 5,311 banned instances, an SRAM moved by 1 um, scan
chains 3 and 5, ``s_axis_tready`` unknown after reset, SLVT share and bench bounds, and the clock tree). So ``make
signoff`` from a clean checkout, run over two sessions on one build folder, has ended SIGNOFF PASS for both levels with
every own check passing.

Release runs
------------

``signoff run signoff/pawpaw_cpe.toml --release`` (own ``--out``, -j 8, 30 minutes, on the tree of commit 1a610db with
this record's document changes, alone on the machine)::

    SIGNOFF PASS pawpaw_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing on all 17 figures of ``runs/signoff.csv``.

The same on ``signoff/pawpaw_cpe_eco.toml`` (own ``--out``, -j 8, about 35 minutes, on the tree of commit 5e64255 with
``runs/signoff.csv`` as committed in 7c691b7, beside the kit-update level's own checks for its first 17 minutes)::

    SIGNOFF PASS pawpaw_cpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` passing on all 17 figures that the ``--record`` run had just written.

DRC beyond the default draw
---------------------------

``signoff run signoff/pawpaw_cpe.toml --only drc --seed 2`` (own ``--out``, four threads) on the frozen GDS passed;
with the sign-off run's default draw it covers 167 of 486 windows (34.4%, ``make drc-windows``). A run with seed 3 was
stopped by hand before it finished, to leave the machine to the kit-update sign-off, and counts for nothing. No seed
beyond the default draw ran on the kit-update GDS.
