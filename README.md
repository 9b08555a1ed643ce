# Bisque-TF

Bisque-TF is the tau-lepton finder of one eta slice of a Level-1 calorimeter
trigger ASIC. It takes sixteen tower streams, finds and isolates tau
candidates in eight identical hardened tiles (`tau_tile`), calibrates them
in two table lanes and sends the six highest of each bunch crossing as one
frame. It is built in ASAP7 for a 1.0625 GHz core clock (941 ps), with an
APB3 slave on its own clock for set-up and 12 SRAM macros (eight
`fakeram_256x128` alignment buffers and four `fakeram7_256x32` calibration
tables).

![Routed bisque_tf](doc/images/bisque_tf_routed.png)

The picture shows the routed top (497.232 x 205.74 um) of run top-route-6 in
runs/README.rst: the eight tiles in phi order along the north edge, each
alignment buffer under its tile with the feeder logic west of it, the four
calibration tables at the east end, the tower pins on the south edge, APB
and scan on the west and the frame output on the east. `make
pictures-routed` writes it and the routed tile, and `make pictures` the
placed levels (doc/images/bisque_tf_placed.png of run top-place-2 and
doc/images/tau_tile_placed.png). The routed tile of run tile-route-4 is in
doc/images/tau_tile_routed.png.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function, crossing framing, pipeline and schedule, floorplan, clocking, sizes and margins |
| doc/interface.rst | Ports, stream contract, registers, resets and every collision of requests |
| doc/constraints.rst | Clocks, modes, port budgets and exceptions of both levels |
| doc/pin_order.rst | Every pin of both routed levels by edge, with its layer and position (generated) |
| doc/design_review.rst | Findings of the plan's review, their fixes and the tests that cover them |
| doc/integration.rst | Outline, pins, bumps, clock insertion delay, resets, port budgets, scan and power of the block for the chip's integration |
| runs/README.rst | Table of flow and sign-off runs, with a record of each run that decided something |
| tests/cases/README.rst | Test cases written by the reference model |

## Tools

The project needs these tools on the path:

- `signoff` 1.6d, the sign-off command of this machine. Only its `SIGNOFF PASS`
  counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
  OpenSTA and Yosys with `read_slang`.
- Python 3.11 with the standard library (model, case generator, cycle model).
- Icarus Verilog 13 and Verilator 5, which the sign-off command and the own
  checks use.
- ImageMagick `convert`, only to shrink the layout pictures.

## Running

| Command | What it does |
|---|---|
| `make ci` | The test command. Model checks, generated cases, function runs of both levels (bench and mutants), the tile through global placement with the floorplan and scan check, the top's synthesis and the early sign-off of both levels. The function runs and the flow checks of each level run side by side, with their jobs sized for 15 cores. `.ci/run` calls it. |
| `make tile-place`, `make top-place` | Synthesis, scan swap, floorplan, grid, pins and placement of a level |
| `make check-floorplan` | Both placed levels held to the floorplan and scan targets |
| `make wrap-timing` | Both phi-wrap directions timed flat through the eight placed tiles |
| `make tile-final`, `make top-final` | Clock tree, routing, fill, final database and GDS of a level; `make tile-views` writes the tile's LEF and one Liberty file a corner from its routed database |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF of each corner, netlists with and without supply pins, and SDC files that need no sign-off helper, for both routed levels in build/handoff/, held to each other by flow/check_handoff.py (`make handoff-fault` shows it failing on planted mismatches) |
| `make pin-order` | Writes doc/pin_order.rst, every pin of both routed levels in order along its edge |
| `make signoff` | Both levels to GDS, `signoff run` on the tile (beside the top's build) and then the top, and `make own-checks`, outside CI; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make own-checks` | The project's own checks: four-state reset simulation, scan shift through every chain, flat timing, skew over all core flops and within each clock group with the tile clock pin pairs, hold-buffer area, SLVT share, the tile's utilization on its floorplan and latency (`make check-selftest` shows each failing on a planted fault) |

Each flow stage saves a database under `build/LEVEL/` and reruns only when
the content of its inputs changes. The tile's tool runs use 8 threads and the
top's 12 (`NUM_CORES` and `TOP_CORES`), which the Makefile pins, because
results repeat exactly only at a fixed thread count. In `make signoff` the
tile's sign-off runs at 3 jobs beside the top's build. `build/` may be a
link to a cache folder. `make tile-eco` runs the timing ECO of
flow/scripts/eco.tcl on the routed tile; it is not yet part of the tile's
chain (runs/tile_eco.rst).

## Targets and results

The run behind each figure is named in the last column and listed, with its
commit, in runs/README.rst. The tile's figures come from the tile rebuilt
with the exchange fix (commits a6fa470 to 33b3b24, runs tile-cts-3 to
tile-signoff-6). The top's figures come from commit 3ecdd6a: its placed
database of run top-place-3 (commit 39c6b0a) was taken through the new
clock feeds, routing and the final stage by `make top-final` (runs top-cts-6
and top-route-6), signed off by `signoff run --record` (top-signoff-3) and
checked by `make own-checks` (own-checks-7). `make signoff` was not run end
to end for this top, and the tile's sign-off was not repeated, because the
tile did not change. Both levels are on the RTL of 39c6b0a. Timing is at SS
with 5% OCV and 28 ps of setup uncertainty (ideal clocks at placement), and
hold at FF. The commits after 3ecdd6a are listed under Status; they have not
yet been run to GDS.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.5 ps | +3.8 ps | tile-place-3, top-place-3 |
| Worst setup slack, after the tree | 0 | -4.2 ps | +3.1 ps | tile-cts-3, top-cts-6 |
| Worst hold slack, after the tree | 0 | +3.3 ps | -7.7 ps (inside the repair's 6 ps margin, feeder 6) | tile-cts-3, top-cts-6 |
| Worst setup slack, global route | 0 | -9.8 ps | -58.7 ps (three scan inputs of tile 7); hold +1.7 ps after repair | tile-route-4, top-route-6 |
| Global-route overflow | 0 | 0 | 0 | tile-route-4, top-route-6 |
| Routing violations | 0 | 0 | 0 (20,910 after the first of seven iterations) | tile-route-4, top-route-6 |
| Worst setup slack, routed | 0 | -8.7 ps (exchange output budget) | -30.4 ps on two scan inputs (scan_in[74] into tile 6, scan_in[79] into tile 7); every other endpoint of both modes meets setup | tile-signoff-6, top-signoff-3 |
| Worst hold slack, routed | 0 | -14.3 ps (scan inputs; exchange inputs -4.1 ps) | +1.1 ps at FF in both modes, timing the tiles by their views; flat timing reads -42.0 ps at FF into the collector registers | tile-signoff-6, top-signoff-3, own-checks-7 |
| Sign-off verdict | SIGNOFF PASS | OPEN: 25 checks pass, slack open | FAIL: 25 checks pass (DRC on 210 of 1,050 windows); slack fails on two scan inputs and on two pending rows that no longer apply, now removed; electrical and IR open; levels open on the tile | tile-signoff-6, top-signoff-3 |
| Phi wrap, flat through the eight tiles | one cycle | | +112.3 ps west, +68.1 ps east at SS, routed (+92.0 and +90.7 ps in own-checks-6, where every exchange path held by 74.3 ps or more at FF) | own-checks-6, own-checks-7 |
| Skew over all core flops | at most 100 ps | 42.8 to 50.2 ps in each tile of tile-route-2 | 120.9 ps at SS over all 51,003 core clock pins (FAIL): the top's flops arrive at 428.5 to 522.2 ps, the tiles' at 401.3 to 463.8 ps; 109.6 ps at FF (154.3 and 130.0 ps in own-checks-6) | own-checks (first pass), own-checks-7 |
| Clock groups: top flops, each tile, all tiles, memory clock pins, tile clock pins | 80, 60, 80, 20 and 20 ps | each tile 45.4 ps at SS, 59.0 ps at FF | top flops 93.7 and 87.4 ps (FAIL), memory clock pins 47.5 and 31.8 ps (FAIL), all tiles 62.5 and 74.3 ps, tile clock pins 17.2 and 15.2 ps, at SS and FF; tile pin pairs within their allowances (35.6 ps at SS, 31.0 ps at FF); port registers within the port-skew limit | skew-groups-1, top-signoff-3 |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4, top-signoff-2 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4, top-signoff-2 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 46,245 | tile-signoff-6, top-signoff-2 |
| Tile utilization, scan netlist on the floorplan | 62%, within 0.17 points for the outline's rounding | 61.89% (70.73% routed, not judged) | | own-checks-8 |
| Hold-buffer area | under 8% | 5.87% | 9.93% routed (FAIL): 11,142 hold cells, the delay cells among them | own-checks-3, own-checks-7 |
| SLVT share | at most 35% | 18.39% | 13.54% routed | own-checks-3, own-checks-7 |
| Bench | bit-exact frames in every run | | 10 of 10 runs | top-bench-4 |
| Coverage | 90% of lines and branches | pass | 99.4% of lines, 99.2% of branches | tile-signoff-6, top-signoff-2 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 30 of 30, 19 of 20 | tile-signoff-5, top-mutants-3, top-signoff-2 |

Run own-checks-3 is `checks/metrics.sh` on the routed tile of run
tile-route-4. Runs own-checks-6 and own-checks-7 are the scan shift, flat
timing, skew and metrics checks on the routed levels of runs tile-route-4
with top-route-5 and with top-route-6. In own-checks-7 the flat timing had
finished its functional sessions, not its shift sessions, when this was
written. Run own-checks-8 is the metrics and reset checks of commit c6aed66
on the tile of tile-route-4, after the utilization moved to the floorplan and
the reset check to the control outputs that the specification lists.

## RTL freeze

The RTL is frozen at commit 39c6b0a, the last commit that changed rtl/. The
first pass to GDS called for one RTL change, from the RTL check of the top's
first sign-off run (top-signoff-1): the row queues stored the lowest address
bit of each row, which is the stream's parity, a constant. Synthesis removed
those registers, the check found no partner for the odd streams' ones, and
the address bit 0 of the eight alignment buffers could not be proved equal to
the RTL. The queues no longer store that bit (rtl/top/stream_input.sv). The
exchange hold, the skew and the port buffers are matters of the clock trees,
the budgets and the flow. Any later change to rtl/ needs a reason from a
report, a review or a failing test, named in its commit.

| Level | Outline | Area | Sign-off's die_area_um2 |
|---|---|---|---|
| tau_tile | 52.272 x 103.68 um | 5,419.6 um2 | 5,419.6 (runs tile-signoff-5 and tile-signoff-6) |
| bisque_tf | 497.232 x 205.74 um | 102,300.5 um2 | 102,300.5 (runs top-signoff-1 and top-signoff-2) |

## Status

Closed:

- The specification, interface, constraints and review documents, the
  reference model with its generated cases, and the feeder cycle model, which
  loses no row with the RTL's skid at any phase.
- The RTL of both levels at full size (eight tiles at `LANES` = 8, twelve
  macros), frozen at 39c6b0a. The bench passes all its runs, bit-exact
  against the model, with coverage above 99%. The mutation runs pass, and
  each surviving mutant was shown by reasoning and a random comparison to
  make no difference at the ports for legal inputs.
- The tile with the exchange fix, from its RTL to GDS: its link registers
  have clock chains of their own, and the exchange inputs are hold-fixed for
  35 ps between the tiles' mean clocks. Its sign-off (runs tile-signoff-5
  and tile-signoff-6) is OPEN with 25 checks passing, among them placement,
  grid, routing, DRC, LVS by tracing, equivalence, gate simulation,
  crossings, electrical, power and IR. Only slack is open, by 14.3 ps of
  hold and 8.7 ps of output setup (runs/exchange_hold.rst).
- The top, taken to GDS at commit 3ecdd6a on that tile with its new clock
  feeds (runs top-cts-6 and top-route-6): no overflow at global route, 0
  violations after seven iterations of detailed routing. The tree stage now
  times its own edits with a rebuilt clock network (the timer's stale map
  had read the tile pins 100 ps early), feeds the tile tree from the clock
  port, delays the top's own tree by five buffers to meet it, and times the
  memory feeds after laying them (runs/top_clock_tree.rst). Sign-off reads
  hold as met at every corner and mode (+1.1 ps at FF) and no output missing
  its budget, where top-signoff-2 had 354 hold misses and two output misses;
  flat timing still finds hold misses into the collectors (see Open).
  In its sign-off run (top-signoff-3) lock, size, design, structure, bench,
  equivalence, coverage, crossings, grid, rtl, placement, gate simulation,
  macros, parasitics, corners, power, LVS, mutants, exceptions, clocks,
  constraints, SDC, routing, DRC (on the 210 of 1,050 windows that the
  command drew) and goals pass.
- The project's own checks, each shown failing on a planted fault. On the
  routed levels the four-state reset simulation (RTL, tile and top
  netlists) and the scan shift through all 84 chains of the top and 8 of the
  tile pass (runs own-checks-5 and own-checks-6). The reset check samples
  the outputs that the specification lists under Resets, and no longer
  `scan_out`, which shows shift data, so it also passes on the routed tile
  netlist, where four `scan_out` bits are unknown after reset. The tile's
  utilization on its floorplan is 61.89% (own-checks-8).
- Flat timing of the routed top with its eight routed tiles, one session a
  corner and mode (own-checks-6): both wraps meet setup by 90.7 ps or more,
  and every exchange path between neighbouring tiles holds by 74.3 ps or more
  at FF, so the tile's -35 ps exchange budget stands in the built top.
Open (signoff/pending lists every open sign-off item of both levels, and
every miss of the own checks under a key without a colon, with its figure):

- The top's sign-off (top-signoff-3) is SIGNOFF FAIL with 25 checks passing, among them DRC (on the 210 of 1,050 windows that the command drew) and routing. Open: two scan
  inputs into tiles 6 and 7 miss setup by up to 30.4 ps at SS, because the
  tiles are now clocked with the top and the chains run 400 um from the west
  edge into the tile's own hold cells; 10 pins exceed the 320 ps slew limit at
  SS (373.5 ps at place2970/Y, BUFx2 drivers of the isolation coefficients
  to three tiles each, which repair_design reports as repaired without a
  change); the static IR drop from the bumps is 2.15% on VDD and 1.79% on VSS
  against 1.5%, worst at single large clock buffers (runs/top_ir.rst); the
  pending rows for hold and output setup no longer cover anything and are
  removed; levels is open because the tile is.
- The tile misses hold at FF by 14.3 ps on three scan inputs and by up to
  4.1 ps on eight east exchange inputs, and 11 exchange outputs miss their
  output budget at SS by up to 8.7 ps. A timing ECO on the routed tile
  (flow/scripts/eco.tcl, `make tile-eco`, runs/tile_eco.rst) met the output
  budgets and the exchange hold, but left a row input 18.5 ps short of
  setup, so it is not in the chain to the tile's final database. The scan
  inputs' hold cannot be met with a cell: in the functional mode their
  setup budget leaves less room than the smallest delay cell takes at SS.
  Commit 11a21fd moves that hold delay into the top.
- Own checks on the routed levels (own-checks-7): skew over all core flops
  is 120.9 ps at SS and 109.6 ps at FF against 100 ps (154.3 ps before the
  new feeds): the tiles now lie inside the top's spread, but the top's own
  flops spread over 93.7 ps and tiles 4 to 7 arrive 16 ps before tiles 0 to
  3. Against the clock group budgets (run skew-groups-1) the top's flops
  (93.7 ps at SS, 87.4 ps at FF, against 80 ps) and the memory clock pins
  (47.5 and 31.8 ps against 20 ps) miss, and the centre of the top's window
  lies 42.8 ps after the tiles' at SS against 20 ps. The tiles, the tile
  clock pins and every exchanging pair of them keep their budgets. The top's hold cells take 9.93% of its cell area against under 8%, most
  of them on the feeders' scan and data inputs between gated branches. Flat
  timing at SS in the functional mode misses on the ports (-124.3 ps) and
  reads -14.0 ps of hold between registers. At FF it reads -42.0 ps of hold
  (TNS -8,682 ps) from the tiles' candidate outputs into the top's collector
  registers (``u_collect_7.east_pair[52]``), which the top's sign-off, timing
  the tiles by their Liberty views, passes: with the tiles now clocked
  earlier than most of the top's flops, the views read these paths' hold
  better than the flat netlist does. The shift-mode sessions had not ended
  when this was written. The latency (56 cycles) and SLVT shares pass. The
  reset and scan checks pass.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).
- CI took 24 minutes on commit 5f42b2e (run ci-8), 54 minutes on commit
  c3ec5b5 beside the top's sign-off (run ci-11) and 20 minutes on commit
  08d5f0a (run ci-12), against an aim of 20. In ci-11 and ci-12 the top's
  function run at 3 jobs ended last, most of it in mutants. tests/ci.sh now
  gives that run 8 jobs and the tile's 3, and runs the tile's and the top's
  flow checks side by side beside them. From the figures of ci-12 this should
  take about 13 to 14 minutes on an idle machine, which has not been measured
  (runs/ci_time.rst).

The RTL freeze and the outline table above stand, with the die_area_um2 of
both levels' sign-off runs.

### Changes not yet run to GDS

The commits after 3ecdd6a change the flow as follows. CI passed on all of
them (runs ci-9 to ci-11), which takes the tile through global placement and
both levels through the early sign-off, but neither level has been routed
with them.

- 5f42b2e: `make check-metrics` runs every part when one fails (shown in
  own-checks-7, where the tile's utilization failed and the top's figures
  and the latency still ran).
- 11a21fd: the top's M5 straps at half the pitch (2.7 um), from the IR
  study (runs/top_ir.rst); design repair again after setup repair at global
  route, because setup repair removes buffers; a setup margin of 10 ps in
  the tile's repairs; the tile's scan inputs held back to 100 ps after its
  mean clock in both modes, so that their hold delay is added in the top
  (doc/constraints.rst, Scan ports); one detailed-route procedure for the
  route stage and the ECO.
- c13d018: each scan run is ordered from the latest clock leaf to the
  earliest, which cut the endpoints under hold before repair from 7,912 to
  5,820 in a scratch tree stage of the top.
- c3ec5b5: repair may resize scan flops among the SDFH drives and Vts, and
  the tile's hold margin at global route stays at 6 ps. A scratch rebuild of
  the tile with 11a21fd (run tile-next-1) met hold except 5.5 ps but missed
  setup by 30.6 ps on row_valid, whose path took five hold cells under a
  10 ps hold margin, and by 28.3 ps on the exchange outputs.
