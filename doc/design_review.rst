Design review
=============

The plan was reviewed before design work by reading and arithmetic, once on ordinary operation, limits and mode changes, and
budgets, and a second time on the plan alone. Each finding was worked as a concrete case. The fixes are in the specification
and the interface note. A covering test is a run of the top-level testbench (``+test=NAME``), which compares every output beat
with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 36 14

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - Amplitude divided by N with a shift only. At N = 816 a shift of 10 leaves 20% of each path in the residual, and the
       paths settle on one delay.
     - Rank after a shift by floor(log2 N), then scale only the winner by floor(2^(F+16)/N), computed once per slot by a
       serial divider.
     - ``review``: N = 816 and 768, one and two paths
   * - R2
     - serious
     - One on-grid path with four configured. A spare path fits the residue at a random delay and takes the earliest flag.
     - Present bit: score nonzero and at least the strongest path's score shifted right by ``PRESENCE_SHIFT``. Only present
       paths can be earliest.
     - ``review``: one on-grid path, one off-grid path at 19.7, two paths
   * - R3
     - moderate
     - max + min/2 reads up to 12% high, so an off-grid path at 19.7 wins at index 19 for some phases.
     - I^2 + Q^2 of the shifted accumulators, one squarer pair per lane.
     - ``review``: delay 19.7 over 16 phases
   * - R4
     - serious
     - The kit's SRAM model ORs each write into the old word, so a rewritten replica reads back wrong.
     - The project's own overwrite model of fakeram_256x128, named as the macro model in every simulation.
     - ``review``: replicas rewritten over three sweeps, antenna SRAMs reloaded in a second slot
   * - R5
     - serious
     - A core reset during antenna 2 misframes every later antenna. A missing or extra ``tlast`` does the same.
     - ``s_axis_tuser`` marks the slot's first beat. After a reset or a framing error the block drops beats until ``tuser``.
     - ``framing``: core reset mid-antenna, missing and extra ``tlast``, ``tuser`` mid-slot, each followed by a clean slot
   * - R6
     - serious
     - ``N`` written byte by byte is sampled half-written, and an out-of-range ``N`` reaches the counters.
     - Shadow set, ``COMMIT`` with a range check, ``COMMIT_ERROR``.
     - ``ring``: failed commits, partial write without commit, commit while a slot runs
   * - R7
     - moderate
     - Slot k+1 with a new ``N`` loads while slot k runs, on one snapshot.
     - One configuration per slot, fetched when the next slot's ``tuser`` beat is held and the previous slot is finished.
     - ``stalls``: back-to-back slots with new settings and a long output hold
   * - R8
     - moderate
     - A core reset alone changes the status word while the ring samples it.
     - The held data registers of the handshake have no reset and load only on a new request.
     - ``reset_fetch``: core reset in each of 100 cycles from ``tuser``, ring reset every second ring cycle over the fetch
   * - R9
     - serious
     - A framing error after antenna 0 has loaded hangs the block. The sequencer waits for an antenna that never completes, and
       ``s_axis_tready`` stays low.
     - Cancel the antennas not fully loaded, finish the loaded ones and end the slot. A misplaced ``tuser`` beat starts the
       next slot.
     - ``framing``: errors in antennas 0, 1, 2 and 3, each followed by a clean slot
   * - R10
     - serious
     - A path between grid points (10.25 steps at N = 1,024) reports the correlation's angle, off by up to 90 degrees.
     - Report the phase at the band centre by removing the fitted replica's phase advance over (N-1)/2 subcarriers.
     - ``offgrid``: delays 10.25, 10.49 and 10.5 against the true band-centre phase
   * - R11
     - serious
     - A single path at 10.5 steps leaves sidelobes at 9 and 12 above the -12 dB test, and index 9 is flagged earliest.
     - Guard rule: no path within ``GUARD`` cells of a stronger path can be earliest (default two cells). A real weaker path
       that close is then never flagged, which remains as a known limit.
     - ``offgrid``: the earliest flag at 10.5, and a later weaker path beside an off-grid one
   * - R12
     - moderate
     - A commit made while the core is idle is not used for the next slot, which is then misframed or on the old grid.
     - The configuration is fetched once the slot's ``tuser`` beat is held, so a commit completed before it applies.
     - every run that commits a new set between slots (``review``, ``short``, ``stalls``, ``ring``)
   * - R13
     - moderate
     - A synchronous reset does not reach flops behind a closed clock gate, so a full output FIFO survives a reset.
     - The synchronised core reset opens every clock gate, and the minimum reset length counts the gate's latency.
     - ``core_reset``: reset with the FIFO full and ``m_axis_tready`` low, and reset swept across a slot

The budgets were recomputed against the plan (update cycles at three, four and five lanes, the slot, the update loop, the
outline, the SRAM row and the south-edge pins) and held. IR drop and the setup reserve for the kit update were not estimated
from the plan, because it gives no strap sizes or path figures. They are measured on the layout.

Layout review
-------------

The records, scripts and pictures of run route-2 were read against the specification after its first whole sign-off run.
No flow was run for the review itself. Each finding names the run or check that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 36 14

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - L1
     - serious
     - The clock-tree stage removed the tree builder's padding and balanced only by delaying gated branches, so lanes 0 and 2
       and the replica branch stayed 30 to 60 ps late. ``clk`` skew was 119.2 ps over 7,189 clock pins, and hold repair after
       the tree took 3,076 buffers.
     - Every net of registers and SRAM clock pins is delayed to the latest one, at the highest node of the tree that the nets
       below allow. Registers on nets shared with tree buffers get a leaf buffer of their own. The bound is now 50 ps.
     - run route-3, ``make check-clock``
   * - L2
     - serious
     - Setup was repaired to exactly 0 ps at placement, with SLVT at 2.7% of 25% allowed, so nothing was left for the 30 ps kit
       update reserve.
     - Setup margins of 40 ps at placement and after the tree and 15 ps on the global routes, derived in the specification's
       clock section. Repair may swap to SLVT.
     - run route-3, ``slack``
   * - L3
     - serious
     - Hold at the antenna SRAMs' ``wd_in`` pins passed at global route and ended at -12.0 ps after detailed routing. Shift
       hold from ``rst_n`` into the reset synchroniser ended at -22.7 ps, because shift hold was repaired on placement
       estimates only.
     - Hold margins of 15 ps after the tree and 20 ps on the global routes, in both modes.
     - run route-3, ``slack``
   * - L4
     - moderate
     - Two scan chain ends in lane 2 were clocked 70.6 ps from the mean arrival, against 45.2 ps allowed.
     - The stitch takes each chain's first and last flop from the main clock tree, besides the balance of L1.
     - run route-3, ``clocks``
   * - L5
     - serious
     - The ECO stage stopped four times on DRT-1231, at scan inputs of flops that it had not touched, 25 to 40 minutes each.
     - On DRT-1231 the ECO routing removes every signal wire and routes the die again from the incremental global route's
       guides, which always completes. The path taken is written with the stage's outputs.
     - run route-3 records which path its ECO took
   * - L6
     - moderate
     - The power setting added 3 mW to each SRAM's Liberty power of about 3.1 mW, so the SRAMs were counted at 48.9 mW.
     - Nothing is added: the Liberty figure on the workload already counts each SRAM at about 3 mW.
     - run route-3, ``power`` and ``ir``
   * - L7
     - minor
     - The update-loop assertion fired before the first reset in a random-start RTL simulation.
     - The assertion waits until reset has acted once. Its bound of 24 cycles is unchanged.
     - ``rtl`` and ``gatesim`` of run route-3
   * - L8
     - minor
     - ``make ci`` took 48 minutes, with every step one after the other, and ended on a fixed pass line.
     - The function checks run beside the flow, and the summary lists each step's result and time.
     - the CI run of the landing
   * - L9
     - minor
     - The placement picture had no key from colours to units.
     - The picture carries a key beside the die.
     - the placement picture of run route-3

Sign-off of route-3
-------------------

The whole sign-off run of route-3 and the kit-update ECO on it left three misses and one short reserve, and the first
try at their fix showed one more fault.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 36 14

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - serious
     - Shift-mode hold from ``rst_n`` into ``u_reset_core`` was -13.8 ps. The flow read the shift SDC over the functional
       one, whose false hold path on the reset ports stayed in force, so no stage saw the path.
     - The ECO stage removes the exceptions on the reset ports before it reads the shift SDC, and repairs hold at both
       corners with 10 ps.
     - run route-4, ``slack``
   * - S2
     - moderate
     - Ten pins of one BUFx10 net of 75 loads in ``u_stream_in`` reached 0.3303 ns of slew at the fast corner against 0.32 ns.
     - The ECO stage repairs slew and capacitance with 10% margin on the routed extraction.
     - run route-4, ``electrical``
   * - S3
     - moderate
     - Setup ended at +9.05 ps against the 30 ps reserve for the kit update.
     - After its route the ECO stage swaps cells between LVT and SLVT on the extracted database, which keeps every metal
       shape, to a 30 ps margin.
     - run route-4, ``slack``
   * - S4
     - serious
     - The kit-update ECO kept no setup margin before its whole-die route, which cost 11 ps, and ended at -7.66 ps.
     - The ECO repairs setup with 20 ps before the route and ends on the same Vt swap with 15 ps.
     - the next kit-update ECO run
   * - S5
     - serious
     - Swapping cells in a session with the global router attached removed the wires of the 42 nets on the swapped cells,
       and the finish stage stopped on them.
     - The swaps are chosen and timed in that session and applied to the database read on its own, which checks every wire.
     - run route-4, ``make check-swap-fault``

A clean-checkout run (clean-1) and the mutant survivors gave two more rows.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 36 14

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - T1
     - moderate
     - ``make signoff`` takes about 10 hours from an empty build, longer than a working session. The detailed route alone
       took 1 h 42 min on six threads, and the ECO stage routes the whole die again.
     - The stages' content stamps let the run resume on the same build folder: clean-1 ran over three sessions and ended
       SIGNOFF PASS for both levels with every own check passing. The detailed router now runs on twelve threads (41
       minutes with extraction in run clean-3) and the ECO stages route only the changed cells' nets (the frozen stage's
       route took 29 minutes), so run clean-3 reached the frozen level's sign-off run 5 h after it began from an empty
       build folder, a first ECO try that ran out of memory included.
       The whole run still takes more than a session.
     - runs clean-1 and clean-3
   * - T2
     - minor
     - Six mutants of the default draw survived the bench, because none of them changes a port.
     - An extra bench binds internal checks to the SRAM macros and clock gate cells, which catches two of them. The four
       left change a register whose value is the same as the design's wherever it is used.
     - the record Surviving mutants, section Internal checks

A second machine and the shift-mode clock gates
-----------------------------------------------

``make signoff`` from a clean checkout of release 1.0 on a second machine (run clean-2) and a reading of the shift-mode
constraints against the clock gate cell's Liberty view gave five more rows, and the kit-update ECO of run clean-3 a sixth.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 36 14

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - U1
     - serious
     - On the second machine the kit-update level failed sign-off on slew: the 120 loads of one BUFx24 net in the peak
       unit reached 0.3825 ns at the fast corner against 0.32 ns. The ECO repaired slew and capacitance before its route
       only, and nothing in the flow stopped on a violation that the route made.
     - Both ECO stages repair slew, capacitance and fanout again on the extracted route with 10% margin, and hold after
       them (``flow/eco_repair.tcl``), and end on a check that stops the stage on any negative slack or electrical
       violation in either mode at either corner (``flow/eco_check.tcl``).
     - ``make check-eco-end-fault``; run clean-3, where it stopped the kit-update level's first try (U6)
   * - U2
     - serious
     - Both ECO stages routed the whole die again. The detailed router does not lay the same wires on two machines, and
       the kit-update ECO's whole-die route ended 57 ps apart in setup on the two (+1.7 and -55.4 ps), about twice the
       reserve.
     - The ECO stages route only the nets of the changed cells (the frozen stage with its neighbours' within 2 um) and
       keep every other wire. On a pin without an access point (DRT-1231, which stopped such routes in run route-2) the
       stage logs the cell and its neighbours, routes that pin's net afresh too and tries once more, and keeps the
       whole-die route as the last fallback, behind the end check of U1. In run clean-3 the frozen stage's routes
       (244 and 428 nets) and the kit update's (18,827 nets of 5,459 changed cells, then 857 and 286) met no such pin
       and ended without a marker, so the fallback did not run.
     - run clean-3, both levels
   * - U3
     - moderate
     - The repair margins were derived from one machine's route. From the same global-routed database the main detailed
       route ended 19 ps apart in setup on two machines.
     - The specification's derivation of the margins and of the kit-update reserve now takes the spread in.
     - the specification, section Clocks
   * - U4
     - serious
     - The shift SDC held ``scan_en`` at 1 on the port, and so on the clock gates' test enables. OpenSTA then takes the
       gate cell's conditional CLK to GCLK arc, which carries the falling edge only, so the registers behind the gates had
       no clock edge in ``shift``. On the stitched database of run clean-3, 6,966 endpoints were left without a clock in
       that mode, 3,746 of them scan inputs: no scan hop into, inside or out of a gated unit was timed in the flow's
       shift hold repair or in CI.
     - The shift SDC holds the scan flops' scan-enable pins at 1 and leaves the gates' test enables free, timed from
       ``scan_en``'s input delay. Every stage that switches modes clears the case values of the mode before
       (``use_mode``).
     - run clean-3; CI's constraint check
   * - U5
     - moderate
     - CI's constraint check removed the case value on ``scan_en`` in its own session, so it checked another shift SDC
       than the one signed off and could not show U4.
     - The check reads the committed shift SDC as sign-off does. On the shift SDC of release 1.0 it fails with the
       registers after the gated ones unconstrained.
     - run clean-3
   * - U6
     - serious
     - The repair on the extracted route missed the slew violations that the route made. It runs ``repair_design`` with
       placement as the parasitics source, and ``repair_design`` then judges each net by its placement estimate, not by
       the extraction that the session read: in the kit-update ECO of run clean-3 the 121 loads of ``net13548`` read
       up to 324.96 ps on the extraction and 97 ps on the estimate, so the repair buffered two other nets, and the end
       check of U1 stopped make on the five pins over 320 ps. With detailed routing as the source ``repair_design``
       crashes or stops on RSZ-0074.
     - A step of its own after the kit-update ECO's route (``flow/eco_split.tcl``) lists the pins within 10% of the
       limit on the extraction and splits the loads of each such net into groups of at most 32, each with a buffer at
       its centre. The frozen ECO stage does not run it yet: its clean-3 database had no pin within the margin
       (worst 0.2875 ns at FF at sign-off, against 0.288), and adding the step to its recipe makes every frozen stage
       after the route run again; its end check stops make if a violation is left. The comments of
       ``flow/eco_fix.tcl`` and ``flow/eco_repair.tcl`` that say the repair keeps the extraction of unchanged nets are
       wrong; they are left as they are until the frozen stage runs again, since a change to them reruns it too.
     - run clean-3, kit-update level
