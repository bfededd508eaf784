Surviving mutants
=================

The mutants check (``signoff run --only mutants``) runs every bench on a model that Yosys has flattened. Of the design's
internals only the eight SRAM macros (``fakeram_256x128``) and the seven clock gate cells (``ICGx1_ASAP7_75t_L``) keep
their names there, and every register and net of our own is renamed. Earlier tracing showed that the survivors of the
default draw change no output port in any of the ten runs, so a better test has to look inside, and the only places it
can do so are those macros and cells.

Internal checks
---------------

``tb/tb_internal_checks.sv`` binds a probe to each SRAM macro and each clock gate cell and a monitor to the testbench top.
It is run as an extra bench (``[[extra_bench]]`` in both sign-off configurations) with the same top and the same ten runs
as the main bench. Each cycle after the first core reset, outside a reset and the four cycles after it, the monitor
checks this behaviour of the specification and the interface note:

- every gated clock pulse is cut from the high phase of ``clk``;
- a slot's first word goes to antenna 0, word 0, each antenna is written in word order, and no slot is loaded while the
  previous one is still processed;
- an antenna is read only at words that the current slot has written, and is never written once its reads have begun;
- an update reads one antenna in eight passes of ``N/4`` words, one word every four cycles, and the replica SRAMs that it
  subtracts are read in the same cycles at the same word, with the same set through the whole update;
- an update reads only replicas written for the current antenna, all of them but its own path's, and never its own path's;
- an update then writes its own path's replica at words 0 to ``N/4 - 1``, one every four cycles, before the next update
  reads, unless it is the antenna's last update, after which the next update belongs to a later antenna;
- antennas are taken in order, and each once per slot;
- the update loop stays within its 24 cycles, counted at the SRAM pins from the last word read plus 9 cycles (the last
  subcarrier in the broadcast registers) to the first replica word written;
- the lanes are clocked exactly while a subcarrier is between its phase step and its pass-end capture (a word read 3 to 12
  cycles earlier), all four lanes together, since four lanes divide the 32 delays;
- the replica generator is clocked only from at most 12 cycles before its first word to its last word, without a gap, and
  never after the antenna's last update;
- the CORDIC is clocked only after an update that writes no replica, until that antenna's last beat has left the port;
- the output stage is clocked only while the CORDIC runs or a beat stands in the output register, or did so a cycle
  earlier, and always when a beat is taken.

A direct Verilator run of the workload, short and offgrid tests measured the update loop at 20 cycles and the replica lead
at 11 cycles on every update, as the specification states for the RTL. With no mutant on, all ten runs pass with the
checks on the RTL and on the flattened model. The extra bench adds about 9 s of runs, so all runs of both benches take
about 18 s.

gatesim runs the main bench alone, which is unchanged, so the netlists are not affected. At a release only the main bench
counts, and the bars hold without the extra bench (26 of 30 and 18 of 20 on the default draw, as before).

Results
-------

============ =========== =========== ================ ================ ===============
draw         all, before all, after  control, before  control, after   now caught
============ =========== =========== ================ ================ ===============
default      26 of 30    28 of 30    18 of 20         18 of 20         13, 21
``--seed 1`` 28 of 30    30 of 30    16 of 20         17 of 20         15, 26, 102
``--seed 2`` 27 of 30    28 of 30    17 of 20         17 of 20         19
============ =========== =========== ================ ================ ===============

The "before" figures of the seeds come from runs base-seed1 and base-seed2 on the previous bench, and those of the default
draw from the previous record. The "after" figures are from runs tb-mut-final (``--only design,bench,coverage,mutants``),
tb-mut-final-seed1 and tb-mut-final-seed2 (``--only mutants``), all with ``-j 3``:

.. code-block:: text

   tb-mut-final
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        14 of 14 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 586 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

   tb-mut-final-seed1
   PASS  mutants      2 of 2 items passed, 419 s

   tb-mut-final-seed2
   PASS  mutants      2 of 2 items passed, 544 s

Every newly caught mutant fails the framing run of the extra bench:

====== ======== =================================================== =====================================================
mutant draw     change                                              check that fails
====== ======== =================================================== =====================================================
13     default  clock of lane 0's gate inverted                     gated clock rises while the core clock is low
21     default  replica SRAM 1 read in every update                 replica SRAM read with no replica of this antenna
15     seed 1   replica clock gate always open                      replica clock runs with no replica to write
26     seed 1   a lane enable stuck high                            lane clock on with no subcarrier in the pipeline
102    seed 1   replica SRAM 2 enabled in every cycle               replica SRAM read out of step with the antenna read
19     seed 2   antenna SRAM write enable stuck high                antenna written out of word order
====== ======== =================================================== =====================================================

Survivors
---------

Each survivor below changes a register whose value, wherever it is used, equals that of the unmutated design. None of them
reaches an SRAM pin, a clock gate enable or a port, so no check that the flattened model allows can see them.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - mutant
     - location
     - why no check sees it
   * - 2 (default), 105 (seed 2)
     - ``rtl/cpe_peak.sv:87``, ``:88``
     - With one bit of the decrement inverted, the divider count runs 16, 31, 14, 29 and so on (bit 4), or 16, 13, 14, 15,
       12 and so on (bit 1), and reaches zero after the same 16 steps. Only its zero test is read, so ``scale`` and
       ``scale_ready`` keep their values and timing.
   * - 27 (default), 20 (seed 2)
     - ``rtl/cpe_sequencer.sv:151``, ``:199``
     - The sequencer goes idle with another antenna number (1 after a cancelled antenna 3, or 0 after antenna 3's output).
       While idle the number selects nothing that is used, since no SRAM read is issued and the CORDIC is stopped, and
       the next ``slot_start`` sets it to 0. The specification does not define it while idle, and the RTL holds 3
       after a full slot.
   * - 92 (default)
     - ``rtl/cpe_peak.sv:45``
     - ``log2_n`` follows ``cfg_n`` in every cycle instead of loading at ``slot_start``. ``cfg_n`` changes only at a
       configuration fetch, while the sequencer is idle and two cycles before ``slot_start``, and the lanes use
       ``log2_n`` only for pass-end captures inside a slot.
   * - 93 (default), 107 and 109 (seed 1)
     - ``rtl/cpe_peak.sv:353``, ``:364``
     - The path results are written in every cycle instead of once per update. Each extra write goes to the path under
       update and is overwritten by that update's own store, and after the antenna's last update they hold until every
       beat is handed to the output FIFO.
   * - 98 (seed 1)
     - ``rtl/cpe_replica.sv:22``
     - The replica step reloads from ``best_increment`` in every cycle, which holds the winner's increment for the whole
       replica.
   * - 99 (seed 2)
     - ``rtl/cpe_lane.sv:40``
     - Lane 1 reloads its increment in every clocked cycle. ``pass_increment`` changes only at the start of a pass, in
       the cycle in which the lane loads it anyway, so the increment keeps its value.
   * - 1 (seed 2)
     - ``rtl/cpe_cordic.sv:263``
     - The iteration count is cleared in state THRESHOLD instead of LOAD. It is already 0 at every LOAD, because reset
       clears it and every rotation ends with it wrapping from 15 to 0.
   * - 100 (seed 2)
     - ``rtl/cpe_sequencer.sv:230``
     - The subcarrier timing line is not cleared by the core reset. It holds no new issue during the reset and empties
       within 11 cycles, inside the 16-cycle minimum reset, and the units it feeds are in reset meanwhile.

Not run
-------

The main bench, the RTL and the draw are unchanged, so synthesis and gatesim were not run again. The kit-update
configuration carries the same extra bench but was not run. A mutant can now run both benches. The mutants check took
419 to 586 s per draw with ``-j 3``, against 437 and 480 s for the two seeds on the previous bench, on a machine shared
with a physical-design run, so the cost to ``make ci`` is not measured exactly.
