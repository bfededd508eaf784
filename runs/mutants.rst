Surviving mutants
=================

The mutants check (``signoff run --only mutants``) passes on its default draw with 26 of 30 caught over all modules and
18 of 20 in control logic, and on ``--seed 1`` (28 of 30, 16 of 20) and ``--seed 2`` (27 of 30, 17 of 20). We looked for a
test for each survivor of the default draw. Every run of the bench was repeated with each survivor and a trace of every
output port, and the traces equal those of the unmutated design in all ten runs, so no test at the ports can catch them.
The reasons, from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - mutant
     - location
     - why no port shows it
   * - 2
     - ``rtl/cpe_peak.sv:87``
     - With bit 4 of the decrement inverted, the divider count runs 16, 31, 14, 29 and so on to 17 and 0, so it reaches zero after the same 16 steps and only its zero test is read. The scale and scale_ready keep their values and timing.
   * - 13
     - ``rtl/cpe_clock_gate.sv:16``
     - With the clock of lane 0's gate inverted, lane 0 runs on the falling edge. Every lane input is launched by a rising edge and holds for the whole cycle, so each lane register takes the same value half a cycle early. The capture register then reaches the peak unit a cycle early, but it is read at most two cycles after capture_valid and changes again only N cycles later (N is at least 4). The difference is timing alone, which zero-delay simulation cannot show.
   * - 21
     - ``rtl/cpe_sequencer.sv:289``
     - Replica SRAM 1 is also read in updates that do not subtract path 1. The residual former forces a replica that is not subtracted to zero, and a read never meets a replica write because a replica is written only after the last read of its update and the next update reads only after its last word is written. Only that SRAM's pins and capture bank change.
   * - 27
     - ``rtl/cpe_sequencer.sv:151``
     - A cancelled antenna 3 leaves the sequencer idle with antenna 1 in place of 3. While idle, antenna selects nothing that reaches a port, since no SRAM read is issued and the lanes and CORDIC are stopped, and the next slot_start sets it to 0 before it is used.
   * - 92
     - ``rtl/cpe_peak.sv:45``
     - log2_n follows cfg_n in every cycle instead of loading at slot_start. cfg_n changes only when a configuration fetch completes, which happens only while the sequencer is idle and two cycles before slot_start, and the lanes use log2_n only for pass-end captures inside a slot. After a core reset no capture comes before the next slot_start.
   * - 93
     - ``rtl/cpe_peak.sv:353``
     - The path results are written in every cycle instead of once per update. Each extra write goes to the path under update and is overwritten by that update's own final store, which falls in the same cycle as before. After the antenna's last update the path number, best and amplitude stay unchanged until every beat has been handed to the FIFO, and the CORDIC unit reads only paths below PATHS.

The survivors of the two other draws were traced the same way, with the same outcome. They are extra clock-gate
openings, extra reads whose data is unused, and counters or registers that end in the same state; they are not listed
here one by one.
