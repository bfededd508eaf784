Design review
=============

The plan was reviewed before design work by reading and arithmetic, once on ordinary operation, limits and
mode changes, and budgets, and a second time on the plan alone. Each finding below was worked as a concrete case. The fixes are
in the specification and the interface note. The covering test is a run of the top-level testbench (``+test=NAME``) or a flow
run in ``runs/``.

======= ======== ======================================================= ========================================================= ====================
id      severity failing case                                            fix, or reason for none                                   covered by
======= ======== ======================================================= ========================================================= ====================
R1      serious  Amplitude divided by N with a shift only. At N = 816     Rank after a shift by floor(log2 N), scale only the        TBD
                 a shift of 10 leaves 20% of each path in the            winner by floor(2^(F+16)/N), computed once per slot by a
                 residual and the paths settle on one delay.             serial divider.
R2      serious  One on-grid path with four configured: a spare path     Present bit: score nonzero and at least the strongest     TBD
                 fits the residue at a random delay and takes the        path's shifted right by PRESENCE_SHIFT. Only present
                 earliest flag.                                          paths can be earliest.
R3      moderate max + min/2 reads up to 12% high, so an off-grid path  I^2 + Q^2 of the shifted accumulators, one squarer pair     TBD
                 at 19.7 wins at index 19 for some phases.               per lane.
R4      serious  The kit's SRAM model ORs each write into the old word,  The project's own overwrite model of fakeram_256x128,       TBD
                 so a rewritten replica reads back wrong.                named as the macro model in every simulation.
R5      serious  A core reset during antenna 2 misframes every later     s_axis_tuser marks the slot's first beat; after a reset   TBD
                 antenna; a missing or extra tlast does the same.        or framing error the block drops beats until tuser.
R6      serious  N written byte by byte is sampled half-written; an      Shadow set, COMMIT with a range check, COMMIT_ERROR.      TBD
                 out-of-range N reaches the counters.
R7      moderate Slot k+1 with a new N loads while slot k runs on one    One configuration per slot, fetched when the next slot's  TBD
                 snapshot.                                               tuser beat is held and the previous slot is finished.
R8      moderate A core reset alone changes the status word while the    Held data registers of the handshake have no reset and   TBD
                 ring samples it.                                        load only on a new request.
R9      serious  A framing error after antenna 0 has loaded hangs the    Cancel the antennas not fully loaded, finish the loaded   TBD
                 block: the sequencer waits for an antenna that never    ones and end the slot. A misplaced tuser beat starts the
                 completes, and s_axis_tready stays low.                 next slot.
R10     serious  A path between grid points (10.25 steps at N = 1,024)   Report the phase at the band centre: subtract the fitted  TBD
                 reports the correlation's angle, off by up to 90 deg.   replica's phase advance over (N-1)/2 subcarriers.
R11     serious  A single path at 10.5 steps leaves sidelobes at 9 and   Guard rule: no path within GUARD cells of a stronger      TBD
                 12 above the -12 dB test, and index 9 is flagged        path can be earliest (default two cells).
                 earliest.
R12     moderate A commit made while the core is idle is not used for    The configuration is fetched when the slot's tuser beat   TBD
                 the next slot, which is then misframed or mis-gridded.  is held, so a commit completed before it applies.
R13     moderate A synchronous reset does not reach flops behind a       The synchronised core reset opens every clock gate.       TBD
                 closed clock gate, so a full FIFO survives a reset.     The minimum reset length counts the gate's latency.
======= ======== ======================================================= ========================================================= ====================

R11's guard rule has a cost that remains: a real weaker path within ``GUARD`` cells of a stronger one is never flagged earliest.
The budgets were recomputed with the plan (update cycles at three, four and five lanes, the slot, the update loop, the outline,
the SRAM row and the south-edge pins) and found sound. IR drop and the setup reserve for the kit update were not estimated
from the plan, because it gives no strap sizes or path figures.
