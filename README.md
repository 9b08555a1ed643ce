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
doc/images/tau_tile_placed.png). The routed tile of run tile-route-6 is in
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
| `make tile-final`, `make top-final` | Clock tree, routing, fill, final database and GDS of a level, with the top's timing ECO (`make top-eco`) between its routing and its final stage; `make tile-views` writes the tile's LEF and one Liberty file a corner from its routed database |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF of each corner, netlists with and without supply pins, and SDC files that need no sign-off helper, for both routed levels in build/handoff/, held to each other by flow/check_handoff.py (`make handoff-fault` shows it failing on planted mismatches) |
| `make pin-order` | Writes doc/pin_order.rst, every pin of both routed levels in order along its edge |
| `make signoff` | Both levels to GDS, `signoff run` on the tile (beside the top's build) and then the top, and `make own-checks`, outside CI; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make own-checks` | The project's own checks: four-state reset simulation, scan shift through every chain, flat timing, skew over all core flops and within each clock group with the tile clock pin pairs, the tile views held to flat timing pin by pin, hold-buffer area, SLVT share, the tile's utilization on its floorplan and latency (`make check-selftest` shows each failing on a planted fault) |

Each flow stage saves a database under `build/LEVEL/` and reruns only when
the content of its inputs changes. The tile's tool runs use 8 threads and the
top's 12 (`NUM_CORES` and `TOP_CORES`), which the Makefile pins, because
results repeat exactly only at a fixed thread count. In `make signoff` the
tile's sign-off runs at 3 jobs beside the top's build. `build/` may be a
link to a cache folder. The top's chain runs the timing ECO of
flow/scripts/eco.tcl on its routed database with SLVT swaps only, which keep
every wire (`make top-eco`). `make tile-eco` runs the same script on the
routed tile with delay cells and a new detailed route. The tile signs off
without it, so it is not part of the tile's chain (runs/tile_eco.rst).

## Targets and results

The run behind each figure is named in the last column and listed, with its
commit, in runs/README.rst. Timing is at SS with 5% OCV and 28 ps of setup
uncertainty (ideal clocks at placement), and hold at FF.

The tile's figures come from the tile rebuilt by `make tile-final
tile-views` at commit 64b03f6, on the exchange, wrap and feedthrough budgets
re-derived at commit de4aa66 (run tile-route-6), and signed off by `signoff
run --record` (tile-signoff-10). The earlier tile of tile-route-5, built
under the former budgets, also passed against the new ones (tile-signoff-9).

The top was rebuilt from synthesis on the tile of tile-route-5 (top-place-4, commit 06a32b0)
with the tile views corrected at commit 2dc1b4c (top-cts-8, top-route-9).
It reached global route with no overflow, setup +0.1 ps and hold -8.7 ps
after repair (top-route-9). Its detailed routing was stopped to rebuild the
tile on the new budgets, so it has no routed or signed-off figures yet.
Its routed and signed-off figures below still come from the previous top of
commit 3ecdd6a on the tile of tile-route-4 (top-route-6, top-signoff-3,
own-checks-7), marked "previous top". Both levels are on the RTL of 39c6b0a.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.3 ps | +18.0 ps | tile-route-6, top-place-4 |
| Worst setup slack, after the tree | 0 | +8.1 ps | +3.0 ps | tile-route-6, top-cts-8 |
| Worst hold slack, after the tree | 0 | +2.6 ps, 1,315 hold cells | +2.4 ps, 1,209 hold cells (8,998 in top-cts-6) | tile-route-6, top-cts-8 |
| Worst setup slack, global route | 0 | +7.2 ps after repair (-5.4 ps before), hold +4.4 ps | +0.1 ps after repair (-63.9 ps before), hold -8.7 ps with 986 hold cells | tile-route-6, top-route-9 |
| Global-route overflow | 0 | 0 | 0 | tile-route-6, top-route-9 |
| Routing violations | 0 | 0 (30 min at 8 threads) | not routed in detail (previous top: 0 after seven iterations, top-route-6) | tile-route-6, top-route-9 |
| Worst setup slack, routed | 0 | +0.3 ps (exchange output against 786 ps) | previous top: -30.4 ps on two scan inputs into tiles 6 and 7 | tile-signoff-10, top-signoff-3 |
| Worst hold slack, routed | 0 | +2.0 ps | previous top: +1.1 ps by the tiles' views, -42.0 ps in flat timing at FF | tile-signoff-10, top-signoff-3, own-checks-7 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | previous top: FAIL, 25 checks pass; slack, electrical and IR open, levels open on the tile | tile-signoff-10, top-signoff-3 |
| Phi wrap, flat through the eight tiles | one cycle | | previous top: +112.3 ps west, +68.1 ps east at SS | own-checks-7 |
| Skew over all core flops | at most 100 ps | | previous top: 120.9 ps at SS, 109.6 ps at FF (FAIL) | own-checks-7 |
| Clock groups: top flops, each tile, all tiles, memory clock pins, tile clock pins | 80, 60, 80, 20 and 20 ps | each tile 45.4 ps at SS, 59.0 ps at FF | previous top: top flops 93.7 and 87.4 ps (FAIL), memory clock pins 47.5 and 31.8 ps (FAIL), all tiles 62.5 and 74.3 ps, tile clock pins 17.2 and 15.2 ps at SS and FF; exchanging tile pin pairs within their allowances (35.6 ps at SS, 31.0 ps at FF) | skew-groups-1 |
| Tile views against flat timing | every tile pin within 10 ps | | 38 port groups beyond at SS, 31 at FF (FAIL); outputs within 8 ps | views-2 |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4, top-signoff-2 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4, top-signoff-2 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 46,245 | tile-signoff-10, top-signoff-2 |
| Tile utilization, scan netlist on the floorplan | 62%, within 0.17 points for the outline's rounding | 61.89% (70.43% routed, not judged) | | own-checks-10 |
| Hold-buffer area | under 8% | 5.48% | previous top: 9.93% (FAIL) | own-checks-10, own-checks-7 |
| SLVT share | at most 35% | 18.44% | previous top: 13.54% | own-checks-10, own-checks-7 |
| Bench | bit-exact frames in every run | pass | 10 of 10 runs | tile-signoff-10, top-bench-4 |
| Coverage | 90% of lines and branches | pass | 99.4% of lines, 99.2% of branches | tile-signoff-10, top-signoff-2 |
| Mutants | 26 of 30, 14 of 20 | pass | 30 of 30, 19 of 20 | tile-signoff-10, top-signoff-2 |

Run own-checks-10 is `checks/metrics.sh tau_tile` on the tile of
tile-route-6. Runs views-1 and views-2 hold the tile views to flat timing on
the previous top (runs/tile_views.rst).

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
| tau_tile | 52.272 x 103.68 um | 5,419.6 um2 | 5,419.6 (runs tile-signoff-9 and tile-signoff-10) |
| bisque_tf | 497.232 x 205.74 um | 102,300.5 um2 | 102,300.5 (runs top-signoff-1 and top-signoff-2) |

## Status

The block is not signed off, and release 1.0 has not been made: the top has
no passing sign-off run yet.

Closed:

- The specification, interface, constraints and review documents, the
  reference model with its generated cases, the feeder cycle model, the
  integration notes (doc/integration.rst) and the pin order of both levels
  (doc/pin_order.rst, generated from the routed top of top-route-6 and the
  tile of tile-route-5).
- The RTL of both levels at full size, frozen at 39c6b0a. The bench passes
  all its runs, bit-exact against the model, with coverage above 99%.
- The tile. Rebuilt by `make tile-final tile-views` on the re-derived
  budgets (tile-route-6), it gives SIGNOFF PASS with 27 checks passing
  (tile-signoff-10): setup +0.3 ps at SS, on an exchange output against its
  786 ps budget, and hold +2.0 ps at FF. Its own checks pass: hold cells
  5.48% of its cell area, SLVT 18.44%, utilization 61.89% on the floorplan,
  scan shift through its 8 chains and four-state reset of its routed
  netlist (own-checks-10). The sign-off command judged the tile by the command
  alone, not inside `make signoff`.
- The exchange, wrap and feedthrough budgets, re-derived from the routed
  top's tile clock pins and flat timing in the specification (Clock skew
  between the levels) and reviewed, with the review's findings and fixes in
  the design review (Budgets between tiles, rows 17 to 24): exchange inputs
  680 ps and -30 ps, exchange outputs 786 ps, wrap inputs 150 ps and
  -37 ps, wrap outputs 704.5 ps and 100 ps.
- The tile's Liberty views (flow/scripts/views.tcl): each output now carries
  its earliest register launch beside its latest, and each input's checks
  carry the tile's derates, so that the top times hold against the earliest
  change (runs/tile_views.rst). `make check-views` holds every tile pin's
  view timing to flat timing.
- The project's own checks, each shown failing on a planted fault: reset
  (on the outputs that the specification lists as control outputs), scan
  shift through all 84 top chains and 8 tile chains, flat timing, skew, the
  views against flat timing, hold-buffer share, SLVT share, the tile's
  utilization on its floorplan (61.89%) and latency. Their misses stand in
  signoff/pending under keys without a colon.
- CI time. Run ci-14 (commit 6432f00) passed 10 of 10 checks in 15 min
  18 s, niced beside the tile's routing and sign-off (ci-13: 24 min 48 s
  beside the top's global route), against the aim of about 20 minutes. An
  idle machine has not been measured.
- `make handoff` writes the views of both levels for the chip's integration
  and holds them to each other (`make handoff-fault` shows the check failing),
  tested on copies of the earlier routed databases; it has not yet run on the
  databases of a clean `make signoff`.

Open (signoff/pending lists each item with its figure):

- The top. Its last complete sign-off (top-signoff-3, previous top) is
  SIGNOFF FAIL with 25 checks passing: two scan inputs into tiles 6 and 7
  miss setup by up to 30.4 ps, 10 pins exceed the 320 ps slew limit, the
  static IR drop is 2.15% on VDD and 1.79% on VSS against 1.5%, and levels
  was open on the tile. The rebuilt top (top-route-9) reached global route
  only. Its hold repair there leaves one scan input of feeder 2 at -8.7 ps,
  which repair could not mend, and the repair is now capped at 1.5% of the
  instances in buffers because it went on adding one an iteration without
  gain (top-route-7, top-route-8).
- Slew at the tile pins. The tile's views give its inputs no
  `max_transition`, so neither the top's repair nor sign-off limits the slew
  at a tile pin: in the previous top the isolation coefficients reached the
  tiles at up to 348 ps at SS (run slew-1, on the parasitics of
  top-signoff-3), while their driver place2970, a BUFx2 that feeds three
  tiles over about 170 um, read 263 ps in the flow's estimate, under its
  320 ps limit, so repair_design changed nothing. ``scan_in[74]`` reached
  tile 6 at 672 ps, which cost its setup. The same slews make the
  views' scalar input checks differ from flat timing by up to 125 ps. A
  trial with the inputs' checks as tables over the input slew and a
  `max_transition` of 300 ps (views-3) mended the setup side but made some
  hold optimistic, so it was not taken (runs/tile_views.rst). A
  `max_transition` on the view's inputs, derived from the checks' slew
  sensitivity (run slew-2), is the next step, and it needs the top rebuilt.
- The tile views against flat timing (views-2): outputs agree within 8 ps,
  but slow-driven inputs and the wrap feedthrough, whose arc has no input-slew
  index, stay beyond 10 ps.
- Skew over all core flops (120.9 ps at SS on the previous top; by clock
  group the top's own flops and the memory clock pins miss their budgets of
  the specification, Clock skew between the levels, run skew-groups-1), the top's
  hold-buffer share (9.93%) and flat timing at FF (-42.0 ps into the
  collectors) are figures of the previous top; the rebuilt top balances its
  tree levels across the clock gates and has 1,209 hold cells after the
  tree against 8,998 before, and is measured once routed.
- The static IR drop of the previous top (2.15% on VDD, 1.79% on VSS,
  against 1.5%). The rebuilt top has its M5 straps at 2.7 um, which the IR
  study put at about 1.3% (runs/top_ir.rst).
- The routed-database timing ECO is not a stage of either chain. The tile
  signs off without one, and the rebuilt top has not been routed yet.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).

The rebuilt tile's views differ from those that the rebuilt top was placed
and routed with, so `make top-final` and `make signoff` rebuild the top from
its scan stage.
