# Pawpaw-CPE

Pawpaw-CPE is a multipath carrier-phase estimator for SRS-based uplink positioning. One instance takes matched SRS channel
estimates for four receive antennas on a 128-bit AXI4-Stream, fits up to four propagation paths per antenna with SAGE
(space-alternating EM) on a 32-point delay grid, and returns each path's delay, complex amplitude and band-centre carrier
phase on a 64-bit AXI4-Stream, with the earliest present path flagged. A byte-wide register ring daisy-chains the eight
instances of a radio's positioning unit. The block is one flat level, `pawpaw_cpe`, on ASAP7 at 1,105.92 MHz (904.2 ps) at
the slow corner, with eight 256x128 SRAMs.

![Routed layout of pawpaw_cpe, run route-2: eight SRAMs along the north edge, logic below](runs/route-2.png)

The picture is the final GDS of run route-2 (265.68 by 177.12 um).

## Targets and results

Figures come from commit 204a9b0 (RTL) and run route-2 (`runs/route-2.rst`), made with the stages of commit 8f82474
through detailed routing and `make finish-routed`; the ECO stage did not complete. Its whole `signoff run` ended
SIGNOFF FAIL with two checks failing (slack and clocks), whose items now stand in `signoff/pending`.
Other run names are those of `runs/runs.rst`; "bench" is `signoff run --only design,bench`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock `clk` at the slow corner, setup | 904.2 ps, WNS >= 0 | WNS -4.75 ps, 6 endpoints (extracted, routed) | route-2 |
| hold at the fast corner | WNS >= 0 | -12.0 ps functional, -22.7 ps shift (`rst_n`) | route-2 |
| port registers near the mean clock arrival | 5% of the period (45.2 ps) | 70.6 ps, two scan chain ends | route-2 |
| clock skew, registers and SRAMs | 150 ps (specification) | 119.2 ps slow, 69.6 ps fast; insertion 414 ps | route-2 |
| slot throughput, four antennas, N = 1,024, four paths, three sweeps | 552,960 cycles | 440,029 cycles | bench, workload |
| path update at N = 1,024 | 1,024 x 8 + 1,100 = 9,292 cycles | 9,161 cycles | bench, workload |
| update loop, last subcarrier into the lanes to first replica word | 24 cycles | 20 cycles (assertion bound 24 passes in every run) | bench |
| standard cells | about 50,000 (estimate); 100,000 planned in the limits | 107,499 synthesised, 113,628 routed | synth-2, route-2 |
| SLVT share | 25% | 2.7% | route-2 |
| outline and starting utilisation | 3:2 at 53% | 265.68 x 177.12 um, 53.0% at floorplan, 56.3% routed | route-2 |
| static IR drop, 3 mW for each SRAM | 3% per rail | 1.13% (7.9 mV), fed at the M9 pins | route-2 |
| power on the workload | none | 85.5 mW, 48.9 mW of it in the SRAMs | route-2 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | route-2 |
| coverage | 90% of lines and branches | passes | route-2 |
| router markers, DRC deck, LVS | none beyond a stock block's | 0; deck passes on 98 of 486 windows; LVS passes | route-2 |
| setup reserve for the kit update | 30 ps | none (-4.75 ps) | route-2 |

## Status

Nothing is signed off. The RTL is frozen at 204a9b0 with the outline above (specification, RTL freeze). The whole
`signoff run` on the routed database of route-2 passes 26 checks (among them equiv, rtl, gatesim, routing, drc, lvs,
power and ir) and fails slack and clocks, listed in `signoff/pending`.

Closed:
- the specification, interface note and design review, with the reference model and a ten-run self-checking bench that
  passes on the RTL and on the synthesised and final netlists from random and all-ones starts;
- synthesis, floorplan, power grid, taps, scan swap, placement, chain stitching, clock tree, global and detailed routing
  (no overflow, no router marker), fill and GDS;
- the project's own checks on the final database: scan shift through all eight chains, four-state reset check, SLVT
  share, utilisation and cycle targets, and the clock tree's skew and insertion, each seen failing on its bad input.

Open:
- setup (-4.75 ps), functional hold (-12.0 ps, SRAM write data), shift-mode hold (-22.7 ps, `rst_n`) and two scan chain
  ends 70.6 ps from the mean clock arrival. The ECO stage that repairs them (`make eco_fix`) stopped twice in detailed
  routing on DRT-1231, a scan input left without an access point, so the GDS was finished without it. A third try
  stopped the same way because its retry could not read the pin's name; the stage now reads it from the router's
  output and retries with that pin's net routed afresh. A fourth try did retry, met a second such pin, and had not
  finished when the session ended;
- the DRC deck ran on 98 of the die's 486 windows, as the sign-off command draws them;
- the cell count is about twice the 50,000 estimate (each product and squarer sits in its own module, and the squarers
  take 15,000 cells); `LANES` stays at 4, the smallest count at which three sweeps fit in a slot;
- the gated lane branches of the clock tree arrive 30 to 60 ps after the ungated flops, and hold repair after the tree
  inserts about 3,100 buffers;
- no setup margin is left for the kit update (30 ps kept in the plan); the kit-update ECO is not started;
- the six surviving mutants of the default draw cannot be seen at the ports (`runs/mutants.rst`);
- the update-loop assertion fires before the first reset in an RTL simulation that starts from random register values;
  the bench starts from zeros, and gate-level runs carry no assertions.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement with constraint and floorplan checks, `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, chain stitch, detailed placement |
| `make cts`, `make global_route`, `make route`, `make eco_fix`, `make finish` | clock tree, global route, detailed route, the ECO stage on the routed database, then fill, GDS and extraction |
| `make views` | hand-off views from the final database: LEF, Liberty for each corner (one session each), netlist, SPEF, SDC |
| `make finish-routed`, `make views-final` | fill, GDS and views from the routed database without the ECO stage, as run route-2 was finished |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run` and the project's own checks; it needs the ECO stage, which has not yet completed |
| `python3 -m model.gen_vectors` | rewrites the bench's vectors in `tests/cases/` from the reference model |

`make ci` took 48 minutes in a run from a fresh clone of commit 8f82474 with an empty HOME, most of it in the
timing-driven global placement, against an aim of 20.
`build/` holds every generated file and is not committed. Documents: `doc/spec.rst` (the specification, with floorplan and
clocking), `doc/interface.rst` (ports, streams, register ring, resets), `doc/design_review.rst`, and the run records in `runs/`.
