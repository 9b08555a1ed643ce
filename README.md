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

The picture shows the routed top (497.232 x 205.74 um) of run top-signoff-9
in runs/README.rst, drawn from its final database with the timing ECO: the
eight tiles in phi order along the north edge, each alignment buffer under
its tile with the feeder logic west of it, the four calibration tables at
the east end, the tower pins on the south edge, APB and scan on the west and
the frame output on the east. `make pictures-routed` writes it and the
routed tile (doc/images/tau_tile_routed.png, run tile-route-9) from the
final databases, and `make pictures` the placed levels
(doc/images/bisque_tf_placed.png of run top-place-2 and
doc/images/tau_tile_placed.png).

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
flow/scripts/eco.tcl on its routed database (`make top-eco`): SLVT swaps on
the paths near a setup miss, stronger drivers for pins near the slew limit,
and a delay cell before each endpoint near a hold miss at FF or SS, timed on
the ECO's own extraction. flow/scripts/eco_apply.tcl applies the edits to a
fresh read of the routed database. On the top it removes every signal wire
and routes the whole top again on its global-route guides, because the
partial route of the first ECOs stopped on DRT-1231 (top-eco-14); on the
tile it routes again only the nets of new and resized cells and of the cells
within 1 um of them. `make tile-eco` runs the same scripts on the routed
tile. The tile signs off without it, so it is not part of the tile's chain
(runs/tile_eco.rst).

## Targets and results

The run behind each figure is named in the last column and listed, with its
commit, in runs/README.rst. Timing is at SS with 5% OCV and 28 ps of setup
uncertainty (ideal clocks at placement), and hold at FF.

Both levels were built from an empty build folder at commit 60b0ac4 up to
the routed top (tile-route-9, top-route-15). At commit 3f60b1c, whose ECO
places its delay cells and buffers at the tile pins, `make signoff
SIGNOFF_FLAGS=--record` rebuilt the top's ECO and final stages on that
routed top (the earlier stages' inputs were unchanged, so their stamps
held), signed off both levels, recorded them in runs/signoff.csv
(tile-signoff-17, top-signoff-9) and ran the own checks inside the same
make run (own-checks-14). runs/top_closure.rst tells the story (Delay cells
and buffers at the tile pins, Sign-off with the buffered delay cells). Both
levels are on the RTL of 39c6b0a.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.3 ps | +11.7 ps | tile-route-9, top-place-9 |
| Worst setup slack, after the tree | 0 | +8.1 ps | +9.6 ps | tile-route-9, top-cts-15 |
| Worst hold slack, after the tree | 0 | +2.6 ps, 1,315 hold cells | -2.1 ps, 6,329 hold cells | tile-route-9, top-cts-15 |
| Worst setup slack, global route | 0 | +7.2 ps after repair (-5.4 ps before), hold +4.4 ps | +3.1 ps after repair (-41.8 ps before), hold -3.4 ps with 2,013 hold buffers at the repair's cap | tile-route-9, top-route-15 |
| Global-route overflow | 0 | 0 | 0 | tile-route-9, top-route-15 |
| Routing violations | 0 | 0 | 0 after seven passes (66 min at 12 threads), and 0 again after the ECO's full route (seven passes, 70 min) | tile-route-9, top-route-15, top-eco-18 |
| Worst setup slack, routed | 0 | +1.6 ps | +30.3 ps | tile-signoff-17, top-signoff-9 |
| Worst hold slack, routed | 0 | +1.2 ps | +3.8 ps at FF with the ECO's 1,139 delay cells; flat timing +2.5 ps in both modes | tile-signoff-17, top-signoff-9, own-checks-14 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | SIGNOFF FAIL, 27 checks pass; IR open; electrical failed only on the pending row for slew, which covered nothing once every tile input met its limit, and is removed (electrical and slack then pass, signoff-electrical-1) | tile-signoff-17, top-signoff-9 |
| Phi wrap, flat through the eight tiles | one cycle | | +167.9 ps west, +164.5 ps east at SS; every exchange path meets hold at FF (+69.6 ps) | own-checks-14 |
| Skew over all core flops | at most 100 ps | | 107.9 ps at SS (FAIL), 94.4 ps at FF | own-checks-14 |
| Clock groups: top flops, each tile, all tiles, memory clock pins, tile clock pins | 80, 60, 80, 20 and 20 ps | each tile 45.5 ps at SS, 58.0 ps at FF | top flops 73.1 ps at SS and 67.9 ps at FF, memory clock pins 35.3 and 26.1 ps (FAIL), all tiles 54.2 and 65.5 ps, tile clock pins 8.2 and 7.1 ps | own-checks-14 |
| Tile views against flat timing | every tile pin within 10 ps | | 24 port groups beyond at SS and 18 at FF (FAIL), all at the wrap, the end tiles' neighbour inputs and one scan output, by up to 29.7 ps on the wrap outputs | own-checks-13 |
| Static IR drop | at most 1.5% | pass | 1.5104% on VDD (FAIL), VSS passes | tile-signoff-17, top-signoff-9 |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4, top-signoff-9 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4, own-checks-14 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 46,245 | tile-signoff-17, top-signoff-9 |
| Tile utilization, scan netlist on the floorplan | 62%, within 0.17 points for the outline's rounding | 61.89% (70.43% routed, not judged) | | own-checks-14 |
| Hold-buffer area | under 8% | 5.48% | 7.95% with the ECO's delay cells | own-checks-14 |
| SLVT share | at most 35% | 18.44% | 13.83% | own-checks-14 |
| Power at the workload's activity | | 2.97 mW | 67.53 mW for the block, each tile counted at 2.97 mW | tile-signoff-17, top-signoff-9 |
| Bench | bit-exact frames in every run | pass | 10 of 10 runs; pass in top-signoff-9 | tile-signoff-17, top-bench-4, top-signoff-9 |
| Coverage | 90% of lines and branches | pass | 99.4% of lines, 99.2% of branches; pass in top-signoff-9 | tile-signoff-17, top-signoff-2, top-signoff-9 |
| Mutants | 26 of 30, 14 of 20 | pass | 30 of 30, 19 of 20 (2 more of the first draw equivalent); pass in top-signoff-9 | tile-signoff-17, top-signoff-9 |

CI run ci-23 (58f3b87) passed 10 of 10 checks in 8 minutes.

## RTL freeze

The RTL is frozen at commit 9d6581a, the last commit that changed rtl/. The
first pass to GDS called for one RTL change, from the RTL check of the top's
first sign-off run (top-signoff-1): the row queues stored the lowest address
bit of each row, which is the stream's parity, a constant. Synthesis removed
those registers, the check found no partner for the odd streams' ones, and
the address bit 0 of the eight alignment buffers could not be proved equal to
the RTL. The queues no longer store that bit (rtl/top/stream_input.sv). The
exchange hold, the skew and the port buffers are matters of the clock trees,
the budgets and the flow. Any later change to rtl/ needs a reason from a
report, a review or a failing test, named in its commit.

After the freeze at 39c6b0a, five function faults of the top were mended,
each with a bench case that failed on the old RTL and passes now
(runs/function_mends.rst). Each commit names the rule that the fault broke:

| Commit | Fault | Rule | Bench case (run) |
|---|---|---|---|
| d764fd0 | A read began after RUN was cleared | Bisque-TF interface, Configuration timing, `RUN` | clear_run_trials (run_clear) |
| ab3b0e8, 9d6581a | At PHASE 0 a row completed at the crossing start was read stale | Bisque-TF interface, Crossing alignment | late_rows_at_phase0 (phase_sweep), clear_run_trials (run_clear) |
| f4c4453 | A table write answered with PSLVERR in a core reset was written | Bisque-TF interface, Resets | test_core_reset_table_write (core_reset) |
| 85e5dd0 | `cand_data` held a frame word for one cycle at a core reset | Bisque-TF interface, Frame | test_core_reset_frame_start (core_reset) |
| 6cb9981 | An ignored stream-0 marker left `ERROR_WORDS[0]` clear | Bisque-TF specification, Lost and displaced markers | test_ignored_markers (markers) |

Both levels were then built again from an empty build folder with these
mends and with the tile's wrap buffers at their pins.

| Level | Outline | Area | Sign-off's die_area_um2 |
|---|---|---|---|
| tau_tile | 52.272 x 103.68 um | 5,419.6 um2 | 5,419.6 (runs tile-signoff-9 and tile-signoff-10) |
| bisque_tf | 497.232 x 205.74 um | 102,300.5 um2 | 102,300.5 (runs top-signoff-1 and top-signoff-2) |

## Status

At commit 3595d35 both levels were built again from an empty build folder,
with the five function mends (RTL freeze above) and the tile's wrap
feedthrough buffers at their input pins (runs/wrap_inputs.rst). The tile of
that build gives SIGNOFF PASS with 27 checks: setup +6.4 ps at SS, hold
+3.1 ps at FF, 2.96 mW (tile-signoff-18). The top of that build was routed
(top-route-16, 0 violations) and its ECO routed again to 0 violations
(top-eco-19); its sign-off run and the own checks of that build had not
ended when this paragraph was written. The rest of this section and the
table above describe the previous build (flow of 3f60b1c, RTL of 39c6b0a).

The block is not signed off. The tile gives SIGNOFF PASS (tile-signoff-17).
The top gives SIGNOFF FAIL (top-signoff-9): 27 checks pass, among them DRC,
routing, LVS, slew and timing at every corner, the bench, coverage and
mutants; the static IR drop on VDD stays open in signoff/pending, 0.0104
points over its limit. The electrical check failed only because the pending
row for slew covered nothing once every tile input met its limit; that row
is removed, and a run of the electrical and slack checks alone then passed
both (signoff-electrical-1). Two own checks miss, skew over all core flops
and the tile views against flat timing. The figures of this README come
from the runs named in its table: the flow of commit 3f60b1c on the routed
top of 60b0ac4's flow (whose content up to the routed top 3f60b1c keeps), and
the own checks inside the same `make signoff` run.

Closed:

- The specification, interface, constraints and review documents, the
  reference model with its generated cases, the feeder cycle model and the
  integration notes (doc/integration.rst). The pin order
  (doc/pin_order.rst) was generated from the final databases of
  tile-route-9 and top-signoff-9 (pin-order-4).
- The RTL of both levels at full size, frozen at 39c6b0a. The bench passes
  all its runs, bit-exact against the model, with coverage above 99%.
- The tile. Built from an empty build folder (tile-route-9), it gives
  SIGNOFF PASS with 27 checks (tile-signoff-17): setup +1.6 ps at SS and hold
  +1.2 ps at FF, 2.97 mW. Its own checks pass: hold cells 5.48% of its cell
  area, SLVT 18.44%, utilization 61.89% on the floorplan, scan shift through
  its 8 chains and four-state reset of its netlist (own-checks-14).
- Timing of the top. Setup +30.3 ps at SS and hold +3.8 ps at FF at sign-off
  (top-signoff-9), and flat timing across the top and its eight tiles passes
  in both modes at both corners, hold +2.5 ps at FF (own-checks-14). The
  timing ECO is a stage of the top's chain (`make top-eco`). It adds delay
  cells at 10 ps of hold margin, each at the pin that it serves and, at a
  tile input, behind a BUFx4f, and routes the whole top again on its guides,
  because the partial route of its earlier form stopped on DRT-1231
  (top-eco-14, top-eco-18).
- Slew at the tile inputs. Every tile input meets its 60 ps at every corner
  (top-signoff-9), against seven over in top-signoff-7: the ECO's delay
  cells had gone to the tiles' origins and driven up to 17 um of wire, and
  three pins lay within 0.9 ps of the limit (runs/top_closure.rst, Delay
  cells and buffers at the tile pins).
- The exchange, wrap and feedthrough budgets, re-derived in the
  specification (Clock skew between the levels) and reviewed (design
  review, Budgets between tiles, rows 17 to 24). Flat timing of the routed
  top with the routed tile meets both wraps at SS (+167.9 ps west, +164.5 ps
  east) and every exchange path's hold at FF (+69.6 ps at least), the
  condition on which review row 16 closes (own-checks-14).
- The top's hold cells take 7.95% of its cell area with the ECO's delay
  cells, its own flops spread over 73.1 ps at SS within their 80 ps, SLVT is
  13.83% and the latency 56 cycles (own-checks-14).
- Scan shift through all 84 chains of the top (21,504 bits) and four-state
  reset of the RTL and both netlists (own-checks-14).
- The tile's Liberty views (flow/scripts/views.tcl), each written in a
  session of its own corner. Each input check carries the tile's derates and
  is a table over the slews at the data pin and at the clock pin. Each output
  carries its earliest register launch beside its latest, and the wrap its
  feedthrough, as tables over the related pin's slew and the load
  (runs/tile_views.rst). Each data input has a `max_transition` of 60 ps, so
  that the top's repair and sign-off hold the slew at the tile pins.
- The project's own checks, each shown failing on a planted fault, the
  metrics check's count of the ECO's delay cells among them
  (metrics-eco-holds). Their misses stand in signoff/pending under keys
  without a colon.
- The hand-off views of both levels. `make handoff` wrote them from the
  final databases of top-signoff-9 and tile-route-9, and
  flow/check_handoff.py passed both levels: the same pins in LEF, Liberty
  and netlists (707 for the tile, 1,347 for the top with its M8 and M9
  supply pins), each LEF's size equal to its die, and each GDS top cell named
  as its level. `make handoff-fault` showed the check failing on each
  planted fault (handoff-3).
- `make signoff` in one command, with the own checks inside it, four at a
  time (`make signoff SIGNOFF_FLAGS=--record` at 3f60b1c). It ran on a build
  folder that held the routed top of 60b0ac4, not on an emptied one.
- CI. Run ci-23 (commit 58f3b87) passed 10 of 10 checks in 8 minutes from a
  clean clone with an empty HOME.

Open (signoff/pending lists each item with its figure, cause and the
attempts made):

- Static IR drop of the top: 1.5104% on VDD against 1.5%, at the clock
  buffer clkbuf_4_3__f_clk_regs, midway between two VDD straps on M5
  (top-signoff-9; 1.5096% in top-signoff-7). Three attempts: M5 straps at
  half the pitch, the large clock buffers spread along their rows, and
  centred on the straps, which cost 4 ps of hold at the tree stage and was
  taken back (top-cts-14).
- Skew over all core flops: 107.9 ps at SS against 100 ps (94.4 ps at FF),
  because the top's leaves arrive 45.1 ps after the tiles' on average, and
  the memory clock pins spread over 35.3 ps at SS against 20 ps
  (own-checks-14). The ECO's full route of every net, clock nets among them,
  moved the top flops' spread from 71.0 to 73.1 ps.
- The tile views against flat timing: 24 port groups beyond 10 ps at SS and
  18 at FF (own-checks-14), the same groups as in own-checks-13, at the
  wrap, at the neighbour inputs of the end tiles and at one scan output. The
  wrap's cause is traced (views-9): 32 of the 54 wrap inputs reach their
  first cell over 7 to 11 fF of wire inside the tile, which the view gives
  as a lumped pin capacitance, so the top times the previous tile's output
  at a load that flat timing sees partly shielded by the wire's resistance.
  The fix, the feedthrough's first buffer at each wrap input pin, changes the
  tile from its placement on and so both levels, and has not been built.
  The scan output u_tile_1/scan_out[2] (13.8 ps) is not explained.
- The last `make signoff` ran on a build folder that held the routed top; a
  run from an emptied build folder at 3f60b1c has not been made. The build
  from empty to the top's sign-off took about four hours on this machine
  (60b0ac4), and the ECO's full route adds 70 minutes to it.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).

## Releases

Release 1.1 is commit bf2fdbe and release 1.0 commit d60cb49. Both
describe the block at the RTL of 39c6b0a, before the five function mends
and the tile's wrap buffers, and neither was signed off at the top. The
current commit is not a release. A release contains:

- The RTL of both levels (rtl/), the testbench (tb/), the reference model
  and its generated cases (model/, tests/).
- The constraints of both levels by mode (constraints/), the flow scripts
  (flow/) and the sign-off configuration and open items (signoff/).
- The specification, interface, constraints, design review, pin order and
  integration notes (doc/), and the run records (runs/).
- The hand-off views, which are build products and not committed: `make
  handoff` writes GDS, abstract LEF, Liberty and SPEF of each corner,
  netlists with and without supply pins, and SDC files of both modes for
  both levels into build/handoff/, and flow/check_handoff.py holds them to
  each other.
