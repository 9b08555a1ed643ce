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

Both levels were rebuilt from an empty build folder (runs/clean_build.rst).
The tile's stages, built by `make tile-final tile-views`, match commit
7fab6ca (tile-route-7), and `make signoff SIGNOFF_FLAGS=--record` at that
commit gave the tile SIGNOFF PASS (tile-signoff-11). The same `make signoff`
built the top through its tree (top-cts-9) and global route (top-route-10),
and was stopped 28 minutes into the second pass of the top's detailed route,
which at that pace had some hours left to run, to try a new tree instead.
The top's
routed and signed-off figures therefore still come from the previous top of
commit 3ecdd6a on the tile of tile-route-4 (top-route-6, top-signoff-3,
own-checks-7), marked "previous top". Both levels are on the RTL of 39c6b0a.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.3 ps | +11.7 ps | tile-route-7, top-place-7 |
| Worst setup slack, after the tree | 0 | +8.1 ps | +7.3 ps | tile-route-7, top-cts-9 |
| Worst hold slack, after the tree | 0 | +2.6 ps, 1,315 hold cells | +2.0 ps, 7,558 hold cells (1,209 in top-cts-8) | tile-route-7, top-cts-9 |
| Worst setup slack, global route | 0 | +7.2 ps after repair (-5.4 ps before), hold +4.4 ps | +2.8 ps after repair (-78.7 ps before), hold -26.5 ps with 1,023 hold buffers at the repair's cap; with the aligned clock gates -6.8 ps and hold -7.6 ps with 2,041 (top-route-11) | tile-route-7, top-route-10, top-route-11 |
| Global-route overflow | 0 | 0 | 0 | tile-route-7, top-route-10 |
| Routing violations | 0 | 0 (30 min at 8 threads) | not routed (24,659 after the first pass, stopped); previous top: 0 after seven iterations | tile-route-7, top-route-10, top-route-6 |
| Worst setup slack, routed | 0 | +1.6 ps | previous top: -30.4 ps on two scan inputs into tiles 6 and 7 | tile-signoff-11, top-signoff-3 |
| Worst hold slack, routed | 0 | +1.2 ps | previous top: +1.1 ps by the tiles' views, -42.0 ps in flat timing at FF | tile-signoff-11, top-signoff-3, own-checks-7 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | previous top: FAIL, 25 checks pass; slack, electrical and IR open | tile-signoff-11, top-signoff-3 |
| Phi wrap, flat through the eight tiles | one cycle | | previous top: +112.3 ps west, +68.1 ps east at SS | own-checks-7 |
| Skew over all core flops | at most 100 ps | | previous top: 120.9 ps at SS, 109.6 ps at FF (FAIL) | own-checks-7 |
| Clock groups: top flops, each tile, all tiles, memory clock pins, tile clock pins | 80, 60, 80, 20 and 20 ps | each tile 45.4 ps at SS, 59.0 ps at FF | previous top: top flops 93.7 and 87.4 ps (FAIL), memory clock pins 47.5 and 31.8 ps (FAIL), all tiles 62.5 and 74.3 ps, tile clock pins 17.2 and 15.2 ps at SS and FF | skew-groups-1 |
| Tile views against flat timing | every tile pin within 10 ps | | previous top and views: 38 port groups beyond at SS, 31 at FF (FAIL) | views-2 |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4, top-signoff-2 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4, top-signoff-2 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 46,245 | tile-signoff-11, top-signoff-2 |
| Tile utilization, scan netlist on the floorplan | 62%, within 0.17 points for the outline's rounding | 61.89% (70.43% routed, not judged) | | own-checks-10 |
| Hold-buffer area | under 8% | 5.48% | previous top: 9.93% (FAIL) | own-checks-10, own-checks-7 |
| SLVT share | at most 35% | 18.44% | previous top: 13.54% | own-checks-10, own-checks-7 |
| Bench | bit-exact frames in every run | pass | 10 of 10 runs | tile-signoff-11, top-bench-4 |
| Coverage | 90% of lines and branches | pass | 99.4% of lines, 99.2% of branches | tile-signoff-11, top-signoff-2 |
| Mutants | 26 of 30, 14 of 20 | pass | 30 of 30, 19 of 20 | tile-signoff-11, top-signoff-2 |

Run own-checks-10 is `checks/metrics.sh tau_tile` on the tile of
tile-route-6, whose floorplan, placement and tree tile-route-7 repeats
exactly (the same slack and 1,315 hold cells after the tree). Runs
views-1 and views-2 hold the earlier tile views to flat timing on the
previous top (runs/tile_views.rst). CI runs ci-15 and ci-16 passed 10 of 10
checks in about 11 minutes each.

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

The block is not signed off, and release 1.0 has not been made. The tile
gives SIGNOFF PASS, but the top has no passing sign-off run, and no
`make signoff` has yet run to its end on one commit. The figures of this
README come from commit 7fab6ca (tile-signoff-11, top-cts-9, top-route-10)
and, where marked, from the previous top. Later commits delay the early clock gates in the top's
tree stage and raise its hold repair limit at global route (1651acb,
0b66c4f). With them the top reached global route with setup -6.8 ps and hold
-7.6 ps at FF (top-cts-10, top-route-11), and it has not been routed in
detail.

Closed:

- The specification, interface, constraints and review documents, the
  reference model with its generated cases, the feeder cycle model, the
  integration notes (doc/integration.rst) and the pin order of both levels
  (doc/pin_order.rst, generated from the routed top of top-route-6 and the
  tile of tile-route-5).
- The RTL of both levels at full size, frozen at 39c6b0a. The bench passes
  all its runs, bit-exact against the model, with coverage above 99%.
- The tile. Rebuilt from an empty build folder (tile-route-7), it gives
  SIGNOFF PASS with 27 checks inside `make signoff` at 7fab6ca
  (tile-signoff-11): setup +1.6 ps at SS and hold +1.2 ps at FF, 2.97 mW.
  Its own checks passed on the identical floorplan, placement and tree of
  tile-route-6 (own-checks-10): hold cells 5.48% of its cell area, SLVT
  18.44%, utilization 61.89% on the floorplan, scan shift through its 8
  chains and four-state reset of its routed netlist.
- The exchange, wrap and feedthrough budgets, re-derived in the
  specification (Clock skew between the levels) and reviewed (design
  review, Budgets between tiles, rows 17 to 24), on which the tile signs
  off.
- The tile's Liberty views (flow/scripts/views.tcl). Each output carries its
  earliest register launch beside its latest. Each input with a setup or
  hold check carries the tile's derates and a `max_transition` of 60 ps,
  and its check is the worse of an ideal slew and 60 ps, so that the top's
  repair and sign-off hold the slew at the tile pins and no slew under the
  limit is timed optimistically. The wrap inputs, which have only the
  feedthrough, keep the library's 320 ps (runs/clean_build.rst).
- The tile's hand-off views (GDS, LEF, Liberty and SPEF of each corner,
  netlists and SDC of both modes) were written from the routed tile of
  tile-route-7 by the tile's part of `make handoff`, and
  flow/check_handoff.py passed on them.
- The project's own checks, each shown failing on a planted fault. Their
  misses stand in signoff/pending under keys without a colon.
- CI. Runs ci-15 (commit 266fade) and ci-16 (commit b22245a) passed 10 of
  10 checks in 10 min 14 s and 10 min 46 s, niced beside the top's placement
  and tree stage. The later commits change only the top's tree stage and the
  records, which CI does not run.

Open (signoff/pending lists each item with its figure):

- The top's routing and sign-off. The rebuilt top reached global route with
  no overflow and setup +2.8 ps, but its hold repair stopped at its cap of
  1.5% of the instances with real misses of up to 26.5 ps at FF
  (top-route-10). Its detailed route left 24,659 violations after the first
  pass and was stopped in the second. With the aligned clock gates and a cap
  of 3% (top-route-11) global route ends at setup -6.8 ps (a scan input
  into tile 7) and hold -7.6 ps (scan inputs of feeders 0 and 2), with
  2,041 hold buffers, of which about 1,300 gained nothing at a margin of
  zero. The last sign-off of a routed top
  (top-signoff-3, previous top) is SIGNOFF FAIL on two scan inputs
  (-30.4 ps), slew at 10 pins (373.5 ps against 320 ps) and static IR drop
  (2.15% on VDD against 1.5%). At placement (top-place-7, estimated wires)
  every tile input now lies within its 60 ps slew limit and every setup
  path, the scan inputs among them, passes, and the denser M5 straps are in
  the grid, but none of the three has been measured on a routed top.
- Hold cells and skew of the top. The tree stage needed 7,558 hold cells
  (top-cts-9). Most sit on the scan inputs of the feeders' entry registers,
  where a chain steps between clock gates whose clocks differ by up to
  60 ps, and on the tower inputs, whose hold counts from the early arrival of
  the mean register against the late arrival of the word registers over an
  insertion delay of about 320 ps at FF. Delaying the early gates
  (cts-try-2) aligned them but removed only 154 hold cells. The scan order
  across gates and a shorter insertion delay are the next steps. The skew,
  hold-buffer share and flat timing figures are those of the previous top.
- The tile views against flat timing (views-2, earlier views): the views
  now take each input check at the worse end of the allowed slew, which
  errs pessimistic by up to about 20 ps on a pin that the top drives fast,
  so `make check-views` is expected to stay beyond its 10 ps tolerance. It
  has not been run on the new views.
- The top's hand-off views, `make pin-order` on the new databases and the
  release, which wait for a routed top.
- The top's timing ECO stage (`make top-eco`) has not run on a routed top.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).
