# Pawpaw-CPE

Pawpaw-CPE is a multipath carrier-phase estimator for SRS-based uplink positioning. One instance takes matched SRS channel
estimates for four receive antennas on a 128-bit AXI4-Stream, fits up to four propagation paths per antenna with SAGE
(space-alternating EM) on a 32-point delay grid, and returns each path's delay, complex amplitude and band-centre carrier
phase on a 64-bit AXI4-Stream, with the earliest present path flagged. A byte-wide register ring daisy-chains the eight
instances of a radio's positioning unit. The block is one flat level, `pawpaw_cpe`, on ASAP7 at 1,105.92 MHz (904.2 ps) at
the slow corner, with eight 256x128 SRAMs.

![Placed layout of pawpaw_cpe, run place-2: eight SRAMs along the north edge, lanes and peak unit below](runs/placed.png)

The picture is the placed design of run place-2 (265.68 by 177.12 um), coloured by unit.

## Targets and results

Figures come from commit 204a9b0 (RTL) with the bench and vectors of the commit that holds this README. The run names are
those of `runs/runs.rst`; "bench" is `signoff run --only design,bench` and "CI" is `make ci`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock `clk` at the slow corner, setup | 904.2 ps, WNS >= 0 | WNS 0.0 ps, TNS 0 (placed, before the clock tree) | place-2 |
| hold at the fast corner | WNS >= 0 | -9.1 ps before the clock tree; not yet measured after it | place-2 |
| slot throughput, four antennas, N = 1,024, four paths, three sweeps | 552,960 cycles | 440,029 cycles | bench, workload |
| path update at N = 1,024 | 1,024 x 8 + 1,100 = 9,292 cycles | 9,161 cycles | bench, workload |
| update loop, last subcarrier into the lanes to first replica word | 24 cycles | 20 cycles (assertion bound 24 passes in every run) | bench |
| standard cells | about 50,000 (estimate); 100,000 planned in the limits | 107,499 synthesised, 108,330 placed | synth-2, place-2 |
| SLVT share | 25% | 0.4% | place-2 |
| outline and starting utilisation | 3:2 at 53% | 265.68 x 177.12 um, 53.0% at floorplan (54.4% placed) | place-2 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | CI |
| coverage | 90% of lines and branches | passes | CI |
| static IR drop | 3% per rail | not measured | none |
| setup reserve for the kit update | 30 ps | 0 ps at placement | place-2 |

## Status

Nothing is signed off yet. The RTL is frozen at 204a9b0 with the outline above (doc/spec.rst, RTL freeze), and the
design is routed to GDS in run route-2; the whole `signoff run` on that database is recorded in `runs/route-2.rst`.

Closed:
- the specification, interface note and design review, with the reference model and a ten-run self-checking bench that
  passes on the RTL (`signoff run --only lock,design,bench,coverage,mutants` passes) and on the synthesised netlist from
  random and all-ones starts (gatesim);
- synthesis, floorplan, power grid, taps, scan swap, placement, chain stitching, clock tree, global and detailed routing
  (no overflow, no router marker) and the ECO stage, run route-2;
- on the globally routed netlist, `signoff run --only size,equiv,rtl,structure,crossings` passes;
- the project's own checks: scan shift through all eight chains, four-state reset check, SLVT share, utilisation and
  cycle targets, and the clock tree's skew and insertion, each seen failing on its bad input.

Open:
- the cell count is about twice the 50,000 estimate (each product and squarer sits in its own module, and the squarers
  take 15,000 cells); `LANES` stays at 4, the smallest count at which three sweeps fit in a slot;
- the gated lane branches of the clock tree arrive 30 to 60 ps after the ungated flops, and hold repair after the tree
  inserts about 3,100 buffers;
- no setup margin is left for the kit update (30 ps kept in the plan); the kit-update ECO is not started;
- the six surviving mutants of the default draw cannot be seen at the ports (`runs/mutants.rst`).

## Using the repository

Tools needed: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement with constraint and floorplan checks, `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, chain stitch, detailed placement |
| `make cts`, `make global_route`, `make route`, `make eco_fix`, `make finish` | clock tree, global route, detailed route, the ECO stage on the routed database, then fill, GDS and extraction |
| `make views` | hand-off views from the final database: LEF, Liberty for each corner (one session each), netlist, SPEF, SDC |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run` and the project's own checks |
| `python3 -m model.gen_vectors` | rewrites the bench's vectors in `tests/cases/` from the reference model |

`make ci` took 45 minutes on this machine, most of it in the timing-driven global placement, against an aim of 20.
`build/` holds every generated file and is not committed. Documents: `doc/spec.rst` (the specification, with floorplan and
clocking), `doc/interface.rst` (ports, streams, register ring, resets), `doc/design_review.rst`, and the run records in `runs/`.
