# Pawpaw-CPE

Pawpaw-CPE is a multipath carrier-phase estimator for SRS-based uplink positioning. One instance takes matched SRS channel
estimates for four receive antennas on a 128-bit AXI4-Stream, fits up to four propagation paths per antenna with SAGE
(space-alternating EM) on a 32-point delay grid, and returns each path's delay, complex amplitude and band-centre carrier
phase on a 64-bit AXI4-Stream, with the earliest present path flagged. A byte-wide register ring daisy-chains the eight
instances of a radio's positioning unit. The block is one flat level, `pawpaw_cpe`, on ASAP7 at 1,105.92 MHz (904.2 ps) at
the slow corner, with eight 256x128 SRAMs.

![Routed layout of pawpaw_cpe, run clean-3: eight SRAMs along the north edge, logic below](runs/clean-3.png)

The picture is the final GDS of the frozen level of run clean-3 (265.68 by 177.12 um).

## Targets and results

The figures below come from run clean-3 (`runs/clean-3.rst`) on one 15-core, 48 GB machine with OpenROAD 26Q2: `make
signoff` from a clean checkout, with `build/` linked to an empty folder, over two working sessions on the one build
folder. The frozen level was built by the stages of commits 382ded9 to 129dc3f and signed off at commit 1a610db; the
kit-update level by the ECO stage of commit 5e64255 on that frozen final database, and signed off at commit 5e64255.
Release 1.0.1 is commit 415a219 (tag `v1.0.1`).

The detailed router does not lay the same wires on two machines. From equal placed and globally routed databases, the
main detailed route of release 1.0 ended 19 ps apart in setup on two machines (+9.1 and +28.4 ps, runs clean-1 and
clean-2), and its kit-update ECO's whole-die route 57 ps apart (+1.7 and -55.4 ps). The ECO stages now route only the
nets of the cells they change and end on their own check, so a route that lands short stops `make` rather than sign-off;
but a rebuild on another machine gives other figures than these, and is signed off on its own run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock `clk` at the slow corner, setup | 904.2 ps, WNS >= 0 | +30.70 ps (sign-off, extracted) | clean-3 |
| setup reserve for the kit update | 30 ps | +30.70 ps | clean-3 |
| hold, functional and shift, every corner | WNS >= 0 | +8.77 ps (FF, both modes) | clean-3 |
| slew, capacitance, fanout | Liberty's limits | electrical passes; slew at most 0.2875 ns against 0.32 ns | clean-3 |
| port registers near the mean clock arrival | 5% of the period (45.2 ps) | 12.8 ps (sign-off) | clean-3 |
| clock skew, registers and SRAMs | 50 ps (specification) | 48.0 ps slow, 28.7 ps fast (`make check-clock`); 46.2 ps by sign-off | clean-3 |
| slot throughput, four antennas, N = 1,024, four paths, three sweeps | 552,960 cycles | 440,029 cycles | clean-3, bench |
| path update at N = 1,024 | 9,292 cycles | 9,161 cycles | clean-3, bench |
| update loop | 24 cycles | 20 cycles | bench |
| standard cells | about 50,000 (estimate); 100,000 planned in the limits | 107,491 synthesised, 119,636 placed | clean-3 |
| SLVT share | 25% | 3.8% | clean-3 |
| outline and utilisation | 3:2 at 53% | 265.68 x 177.12 um, 57.3% routed | clean-3 |
| static IR drop, each SRAM at its Liberty figure (3.1 mW) | 3% per rail | 0.89% (6.2 mV), fed at the M9 pins | clean-3 |
| power on the workload | none | 63.6 mW, 24.9 mW of it in the SRAMs | clean-3 |
| router markers, DRC deck, LVS | none beyond a stock block's | 0; deck passes on the default draw (98 of 486 windows); LVS passes | clean-3 |
| kit update: router markers, DRC deck, LVS | none beyond a stock block's | 0; deck passes on the default draw (98 of 486 windows); LVS passes | clean-3 |
| kit update: banned instances | none | 0 of 5,311 left (MAJx2, MAJx3 replaced by OA222x2) (`check-eco`) | clean-3 |
| kit update: other changes | 10% of standard cells | 18 of 114,325 (0.02%): 10 added, 8 moved, none removed; 174 resized in place (`check-eco`) | clean-3 |
| kit update: setup after the ECO | WNS >= 0 | +15.30 ps (sign-off, +12% extraction) | clean-3 |
| kit update: hold, both modes | WNS >= 0 | +10.69 ps (FF, both modes) | clean-3 |
| kit update: outline, pins, SRAM placement | unchanged | unchanged (`frozen` and `check-eco`) | clean-3 |
| kit update: power and IR drop | 3% per rail | 64.5 mW, 0.89% | clean-3 |

## Status

Release 1.0.1 (commit 415a219, tag `v1.0.1`) is signed off for both levels: `signoff run --release` passed on both
configurations, `SIGNOFF PASS pawpaw_cpe: 29 passed` and `SIGNOFF PASS pawpaw_cpe-eco: 30 passed`, and the whole
sign-off runs of `make signoff` with `--record` passed with every own check (run clean-3).

- Shift mode. The shift SDC holds the scan flops' scan-enable pins at 1 and leaves the clock gates' test enables free,
  so the flow's shift-mode hold repair (every stage switches modes through `use_mode` in `flow/backend.tcl`) and CI's
  constraint check, which reads the committed shift SDC, time the registers behind the clock gates in `shift`, as
  sign-off does (with the shift SDC of release 1.0 the check fails on 6,966 unconstrained endpoints of clean-3's
  stitched database).
- ECO stages. Both route only the nets of the cells they change and keep every other wire (`flow/eco_route.tcl`): in
  clean-3 the frozen stage's route of 244 nets and the kit update's of 18,827 met no pin without an access point and
  ended without a marker, so the whole-die fallback did not run. After its route, the kit-update stage splits the loads
  of every net within 10% of the slew limit on the extraction (`flow/eco_split.tcl`); both stages then repair slew and
  capacitance with 10% margin and hold with 2 ps (`flow/eco_repair.tcl`), swap Vt on the routed database, and end on
  their own check (`flow/eco_check.tcl`), which stops make on any negative slack or electrical violation in either mode
  at either corner. That check failed on the kit-update ECO of clean-3's first try (five loads of one 121-load net at up
  to 324.96 ps against 320 ps), which led to the split step; it also fails on clean-3's routed database before the ECO
  (11 slew violations) and on the ECO's database with one weakened driver (`make check-eco-end-fault`).
- Run clean-3, frozen level: `SIGNOFF PASS pawpaw_cpe: 28 passed` with `--record` in the first session, and again at
  commit 1a610db in the second from the content stamps; every own check of `signoff-frozen` passed with each fault run
  failing as it must. Detailed route +23.5 ps setup and +9.5 ps hold; ECO +30.7 ps after a Vt swap of 15 cells.
- Run clean-3, kit-update level: the ECO replaced all 5,311 banned instances; its route cost 39.1 ps against the
  repair's estimate (+20.6 to -18.5 ps), with the worst paths through the one net whose slew the route took over the
  limit; splitting that net's loads gave back 22.2 ps (+3.7 ps), and a Vt swap of 41 cells brought setup to +15.3 ps;
  the end check passed. Sign-off: `SIGNOFF PASS pawpaw_cpe-eco: 29 passed` with `--record`, setup +15.30 ps (SS, +12%
  extraction), hold +10.69 ps (FF, both modes), slew at most 0.2804 ns; `check-eco` and every other own check of
  `signoff-eco` passed, and each fault run failed as it must.
- Release 1.0 (commit e76c99a, tag `v1.0`) was signed off on the machine that built it. Its flow repaired shift hold,
  and CI checked the shift SDC, without the registers behind the clock gates (design review, row U4); its kit-update
  level failed sign-off when rebuilt on a second machine (run clean-2, rows U1 to U3). Release 1.0.1 supersedes it.
- Nothing in the tree is specific to one layout: the ECO stages are part of the flow and run on whatever route the flow
  makes.

Open:
- the frozen ECO stage does not run the load split yet (design review, row U6): its clean-3 database had no pin within
  the split's margin, and adding the step to its recipe makes every frozen stage after the route run again. The comments
  of `flow/eco_fix.tcl` and `flow/eco_repair.tcl` still say that the repair keeps the extraction of unchanged nets,
  which is wrong; `flow/eco_split.tcl` repeats their locking, legalisation and reroute blocks (to become shared
  procedures in that run);
- the kit-update ECO's incremental route cost 39 ps against its repair's estimate in clean-3, more than the 18 ps of
  route-4-eco's whole-die route; the split of one net gave 22 ps of it back. The ECO's pre-route setup margin (20 ps)
  was not changed;
- `make signoff` takes more than a working session: clean-3's stages took synthesis and placement 39 minutes, clock tree
  12, global route 43, detailed route 41, frozen ECO stage 42, finish 14, views about 4, sign-off run 27 to 39, own
  checks about 15, kit-update ECO session 38, split, repair, swap and end check 57, finish 17, views about 4, sign-off
  run 31; it resumes from its build folder through the stages' content stamps;
- DRC beyond the default draw: on clean-3's frozen GDS the default draw and seed 2 cover 167 of 486 windows (34.4%,
  `make drc-windows`), and the kit-update GDS was checked on the default draw only (98 windows). Release 1.0's GDS had
  seeds 2 to 7 (frozen) and 2 to 18 (kit update) as well, which this layout has not. The other windows were not checked;
- `make ci` takes 38.7 minutes against the aim of 20, most of it timing-driven global placement; the CI service reported
  2,171 s for its run at commit 1a610db;
- hold repair inserted 9,071 buffers with the margins of route-3, against about 3,260 in route-2;
- the cell count is about twice the 50,000 estimate; the four surviving mutants of the default draw, which change no
  port, SRAM pin or clock gate enable, are traced in `runs/mutants.rst`.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off, `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement with constraint and floorplan checks, `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, chain stitch, detailed placement |
| `make cts`, `make global_route`, `make route`, `make eco_fix`, `make finish` | clock tree, global route, detailed route, the ECO stage on the routed database (repair, route of the changed cells' nets, repair on the extracted route, Vt swap, end check), then fill, GDS and extraction |
| `make views` | hand-off views from the final database: LEF, Liberty for each corner (one session each), netlist, SPEF, SDC |
| `make finish-routed`, `make views-final` | fill, GDS and views from the routed database without the ECO stage, as run route-2 was finished |
| `make signoff` | more than a working session: every stage to GDS, the hand-off views, the whole `signoff run` and the project's own checks (`make signoff-frozen`), then the same for the kit-update ECO (`make signoff-eco`); `SIGNOFF_FLAGS=--record` or `--release` passes to both runs |
| `make kit`, `make eco`, `make views-eco`, `make signoff-eco` | the kit update into `build/kit`, the ECO on the frozen final database, its views and its sign-off with `check-eco` |
| `python3 -m model.gen_vectors` | rewrites the bench's vectors in `tests/cases/` from the reference model |

`make ci` took 48 minutes in a run from a fresh clone of commit 8f82474 with an empty HOME, with every step one after the
other. It now runs the function checks beside the flow and ends on a list of what ran. From a fresh clone of commit 656d99a
with an empty HOME, `.ci/run` passed all ten steps in 38.7 minutes, 32 of them in the flow through chain stitching
(mostly timing-driven global placement), against an aim of 20. The lock check in that rehearsal found no lock to compare.
`build/` holds every generated file and is not committed. Documents: `doc/spec.rst` (the specification, with floorplan and
clocking), `doc/interface.rst` (ports, streams, register ring, resets), `doc/design_review.rst`, `doc/integration.rst` (integration notes), `doc/kit_update.rst` (what the kit update cost), and the run records in `runs/`.
