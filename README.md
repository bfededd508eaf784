# Pawpaw-CPE

Pawpaw-CPE is a multipath carrier-phase estimator for SRS-based uplink positioning. One instance takes matched SRS channel
estimates for four receive antennas on a 128-bit AXI4-Stream, fits up to four propagation paths per antenna with SAGE
(space-alternating EM) on a 32-point delay grid, and returns each path's delay, complex amplitude and band-centre carrier
phase on a 64-bit AXI4-Stream, with the earliest present path flagged. A byte-wide register ring daisy-chains the eight
instances of a radio's positioning unit. The block is one flat level, `pawpaw_cpe`, on ASAP7 at 1,105.92 MHz (904.2 ps) at
the slow corner, with eight 256x128 SRAMs.

![Routed layout of pawpaw_cpe, run route-3: eight SRAMs along the north edge, logic below](runs/route-3.png)

The picture is the final GDS of run route-3 (265.68 by 177.12 um).

## Targets and results

Figures come from run route-3 (`runs/route-3.rst`): RTL of commit 204a9b0 with the update-loop assertion gated on reset
(no cell changes), built from synthesis to GDS and views by `make views` with the stages of commit 6897553, and its whole
`signoff run` with `--record` (commit 6897553 with the power setting fixed; routing, power and ir were run again with
`--only` after the first run's routing check was stopped by the machine's memory limit and its power settings were
refused). The kit-update ECO figures come from `make eco` and `make views-eco` on that database and the whole
`signoff run` of `signoff/pawpaw_cpe_eco.toml` with `--record` (route-3-eco, the same stages; the ECO's finish stage was
rerun alone after the machine's memory limit stopped it once).

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock `clk` at the slow corner, setup | 904.2 ps, WNS >= 0 | +9.05 ps (extracted, routed), `u_peak` squarer | route-3 |
| setup reserve for the kit update | 30 ps | +9.05 ps; 7 endpoints under 30 ps | route-3 |
| hold at the fast corner, functional | WNS >= 0 | +8.9 ps | route-3 |
| hold, shift mode | WNS >= 0 | -13.8 ps (SS), -12.1 ps (FF), 2 endpoints `rst_n` into the reset synchroniser | route-3 |
| slew at the fast corner | Liberty's 0.32 ns | 10 pins of `u_stream_in` up to 0.3303 ns | route-3 |
| port registers near the mean clock arrival | 5% of the period (45.2 ps) | passes (403 port registers within 18.6 ps) | route-3 |
| clock skew, registers and SRAMs | 50 ps (specification) | 45.3 ps slow, 27.6 ps fast; insertion 426.9 ps | route-3 |
| slot throughput, four antennas, N = 1,024, four paths, three sweeps | 552,960 cycles | 440,029 cycles | route-3, bench |
| path update at N = 1,024 | 9,292 cycles | 9,161 cycles | route-3, bench |
| update loop | 24 cycles | 20 cycles | bench |
| standard cells | about 50,000 (estimate); 100,000 planned in the limits | 107,491 synthesised, 119,605 placed | route-3 |
| SLVT share | 25% | 3.8% | route-3 |
| outline and utilisation | 3:2 at 53% | 265.68 x 177.12 um, 57.3% routed | route-3 |
| static IR drop, each SRAM at its Liberty figure (3.1 mW) | 3% per rail | 0.89% (6.2 mV), fed at the M9 pins | route-3 |
| power on the workload | none | 63.6 mW, 24.9 mW of it in the SRAMs | route-3 |
| router markers, DRC deck, LVS | none beyond a stock block's | 0; deck passes on 98 of 486 windows; LVS passes | route-3 |
| kit update: banned instances | none | 0 of 5,311 left (MAJx2, MAJx3 replaced by OA222x2) | route-3-eco |
| kit update: other changes | 10% of standard cells | 5 of 114,294 added, none removed or moved (`check-eco`) | route-3-eco |
| kit update: setup after the ECO | WNS >= 0 | -7.66 ps, 4 endpoints in `u_peak` and lane 2 (sign-off, +12% extraction) | route-3-eco |
| kit update: hold, both modes | WNS >= 0 | +6.3 ps; shift-mode hold passes | route-3-eco |
| kit update: outline, pins, SRAM placement | unchanged | unchanged (`frozen` and `check-eco`) | route-3-eco |
| kit update: power and IR drop | 3% per rail | 64.5 mW, 0.89% | route-3-eco |

## Status

Nothing is signed off. The whole `signoff run` of route-3 passes lock, size, design, structure, bench, crossings,
coverage, equiv, placement, grid, parasitics, corners, lvs, macros, constrained, exceptions, sdc, gatesim, drc, mutants,
rtl and goals, and routing, power and ir in the `--only` rerun. It fails slack (shift-mode hold on `rst_n`) and
electrical (fast-corner slew on one `u_stream_in` net), both in `signoff/pending`. Its clocks check failed only on the
pending row for port skew, which no longer fails and has been removed. `make signoff` has not been run through from a
clean checkout; every stage of route-3 was rebuilt by make in one sequence from synthesis.

Closed in route-3:
- the clock tree: every net of registers and SRAM clock pins is delayed to the latest one, so `clk` skew fell from
  119.2 ps to 45.3 ps and setup after the tree from -101.2 ps to +0.4 ps before repair;
- functional setup and hold, and port skew; the scan chains start and end on flops of the main tree;
- the SRAM power is counted once (63.6 mW in all, against 85.5 mW when 3 mW was added on top of Liberty);
- own checks on the final database: scan shift through all eight chains, four-state reset check, targets (SLVT 3.8%,
  utilisation, cycles) and the clock tree (skew 45.3 ps, insertion 426.9 ps), each seen failing on its bad input.

Open:
- shift-mode hold from `rst_n` (-13.8 ps): the flow's shift repair sourced the shift SDC over the functional one, whose false
  hold path on the reset ports stayed in force, so it never saw this path. The ECO stage (`make eco_fix`) now removes those
  exceptions first; it has not been rerun on route-3;
- slew at the fast corner on one BUFx10 net of 75 loads in `u_stream_in` (10 ps over);
- the 30 ps setup reserve: detailed routing gained 5.6 ps over global route, not the 31 ps of route-2, so setup ended at
  +9.05 ps in the peak unit's squarer;
- hold repair inserted 9,071 buffers with the new margins, against about 3,260 in route-2;
- the kit-update ECO (`pawpaw_cpe-eco`) passes 28 checks of its whole `signoff run`, among them equiv against the frozen
  synthesis, frozen (ports, pins, pin order, outline), electrical, clocks, drc, lvs, routing, power and ir, and its own
  checks (`check-eco`, scan shift, targets, clock tree with 48.1 ps skew under the +12% extraction) pass. It fails setup
  by 7.66 ps on four endpoints: its repair kept no setup margin, and routing the whole die again from the guides cost
  11 ps against the repair's estimate (`doc/kit_update.rst`). release 1.0 is not started. DRC on further windows (`--seed 2` and `3` on both levels' GDS, one job each) was started
  at the end of the session and had not finished, so the deck still covers 98 of 486 windows a level;
- `make ci` takes 38.7 minutes against the aim of 20, most of it timing-driven global placement;
- the cell count is about twice the 50,000 estimate; the six surviving mutants of the default draw are traced in
  `runs/mutants.rst`.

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
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run` and the project's own checks, then the same for the kit-update ECO |
| `make kit`, `make eco`, `make views-eco`, `make signoff-eco` | the kit update into `build/kit`, the ECO on the frozen final database, its views and its sign-off with `check-eco` |
| `python3 -m model.gen_vectors` | rewrites the bench's vectors in `tests/cases/` from the reference model |

`make ci` took 48 minutes in a run from a fresh clone of commit 8f82474 with an empty HOME, with every step one after the
other. It now runs the function checks beside the flow and ends on a list of what ran. From a fresh clone of commit 656d99a
with an empty HOME, `.ci/run` passed all ten steps in 38.7 minutes, 32 of them in the flow through chain stitching
(mostly timing-driven global placement), against an aim of 20. The lock check in that rehearsal found no lock to compare.
`build/` holds every generated file and is not committed. Documents: `doc/spec.rst` (the specification, with floorplan and
clocking), `doc/interface.rst` (ports, streams, register ring, resets), `doc/design_review.rst`, `doc/integration.rst` (integration notes), `doc/kit_update.rst` (what the kit update cost), and the run records in `runs/`.
