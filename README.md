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

The picture shows the routed top (497.232 x 205.74 um) of run top-signoff-15
in runs/README.rst, drawn from its final database (run pictures-8): the
eight tiles in phi order along the north edge, each alignment buffer under
its tile with the feeder logic west of it, the four calibration tables at
the east end, the tower pins on the south edge, APB and scan on the west and
the frame output on the east. `make pictures-routed` writes it and the
routed tile (doc/images/tau_tile_routed.png, run tile-route-15) from the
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
| `make ci` | The test command. Model checks, generated cases, function runs of both levels (bench and mutants), the tile through global placement with the floorplan and scan check, the top's synthesis and the early sign-off of both levels, and the one-line RTL faults that the bench must catch (`make bench-fault`). The function runs and the flow checks of each level run side by side, with their jobs sized for 15 cores. `.ci/run` calls it. |
| `make tile-place`, `make top-place` | Synthesis, scan swap, floorplan, grid, pins and placement of a level |
| `make check-floorplan` | Both placed levels held to the floorplan and scan targets |
| `make wrap-timing` | Both phi-wrap directions timed flat through the eight placed tiles |
| `make tile-final`, `make top-final` | Clock tree, routing, fill, final database and GDS of a level, with the top's timing ECO (`make top-eco`) between its routing and its final stage; `make tile-views` writes the tile's LEF and one Liberty file a corner from its routed database |
| `make bench-fault` | Plants each one-line RTL fault of tests/faults/bench_faults.txt in a copy of the sources and passes only when the named bench run fails with the expected message. It holds one fault: the tile's row queue put in at LANES = 8, which adds a cycle of latency |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF of each corner, netlists with and without supply pins, and SDC files that need no sign-off helper, for both routed levels in build/handoff/, held to each other by flow/check_handoff.py (`make handoff-fault` shows it failing on planted mismatches) |
| `make pin-order` | Writes doc/pin_order.rst, every pin of both routed levels in order along its edge |
| `make signoff` | Both levels to GDS, `signoff run` on the tile (beside the top's build) and then the top, and `make own-checks`, outside CI; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make own-checks` | The project's own checks: four-state reset simulation, scan shift through every chain, flat timing, skew over all core flops and within each clock group with the tile clock pin pairs, the tile views held to flat timing pin by pin, hold-buffer area, SLVT share, the tile's utilization on its floorplan, the tile's east, west and wrap output loads against the input pins of its views, and latency (`make check-selftest` shows each failing on a planted fault) |

Each flow stage saves a database under `build/LEVEL/` and reruns only when
the content of its inputs changes. The tile's tool runs use 8 threads and the
top's 12 (`NUM_CORES` and `TOP_CORES`), which the Makefile pins, because
results repeat exactly only at a fixed thread count. In `make signoff` the
tile's sign-off runs at 3 jobs beside the top's build. `build/` may be a
link to a cache folder. After routing, the top's chain redraws its M8
supply straps at 7.2 um (`make top-grid`, flow/scripts/upper_grid.tcl),
which needs no new wire because M8 carries no signal, and then runs the
timing ECO of flow/scripts/eco.tcl on that database (`make top-eco`): SLVT swaps on
the paths near a setup miss, stronger drivers for pins near the slew limit
(or, where the driver is the strongest of its family, its loads split among
four new buffers), and delay cells for the paths near a hold miss at FF or
SS, timed on the ECO's own extraction. Each delay cell is timed at the load
of the pin that it drives from the kit's Liberty tables, and goes to the pin
nearest the endpoint whose setup slack takes its delay with 50 ps to spare. flow/scripts/eco_apply.tcl applies the edits to a
fresh read of the routed database. On the top it removes every signal wire
and routes the whole top again on its global-route guides, because the
partial route of the first ECOs stopped on DRT-1231 (top-eco-14); on the
tile it routes again only the nets of new and resized cells and of the cells
within 1 um of them. A last stage (`make top-hold-swap`,
flow/scripts/hold_swap.tcl) moves a cell of each path within 3 ps of a hold
miss one Vt slower, keeping every wire. `make tile-eco` runs the same ECO
scripts on the routed tile. The tile signs off without it, so it is not part of the tile's chain
(runs/tile_eco.rst).

## Targets and results

The run behind each figure is named in the last column and listed, with its
commit, in runs/README.rst. Timing is at SS with 5% OCV and 28 ps of setup
uncertainty (ideal clocks at placement), and hold at FF.

Every figure below comes from `make signoff SIGNOFF_FLAGS=--record`, begun
from an empty build folder at ba571e9 (clean-signoff-1). It built the tile
(tile-route-15) and signed it off (tile-signoff-22), built the top through
detailed routing and its M8 straps (top-place-13, top-cts-18, top-route-18,
top-grid-3), and stopped in the top's ECO (top-eco-26). After the ECO's fix
at a8b443c, `make signoff SIGNOFF_FLAGS=--record` ran again on that folder
(clean-signoff-2), where every stage before the ECO was up to date by
content. It signed off the tile again (tile-signoff-23), ran the top's ECO,
hold swaps and final stage (top-eco-27, top-hold-swap-3), signed off the top
(top-signoff-15) and ran the own checks (own-checks-20). Both levels are on
the RTL of 9d6581a. runs/layout_causes.rst records the causes of the top's
skew and hold-cell figures and this build, and runs/eco_grid.rst the ECO
and straps.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.5 ps | +14.0 ps | tile-route-15, top-place-13 |
| Worst setup slack, after the tree | 0 | +2.5 ps | +1.4 ps | tile-route-15, top-cts-18 |
| Worst hold slack, after the tree | 0 | +4.1 ps, 1,113 hold buffers | -13.9 ps at u_feeder_5's memory write data (RSZ-0064), 6,829 hold cells | tile-route-15, top-cts-18 |
| Worst setup slack, global route | 0 | +2.4 ps after repair (-8.1 ps before), hold +4.9 ps | -12.3 ps after repair (-56.0 ps before), hold +1.8 ps with the hold repair at its cap | tile-route-15, top-route-18 |
| Global-route overflow | 0 | 0 | 0 | tile-route-15, top-route-18 |
| Routing violations | 0 | 0 | 0 after six passes (67.5 min at 12 threads), and 0 again after the ECO's full route (seven passes) | tile-route-15, top-route-18, top-eco-27 |
| Worst setup slack, routed | 0 | +2.9 ps | +1.9 ps (tower_data[614] to u_feeder_4) | tile-signoff-23, top-signoff-15 |
| Worst hold slack, routed | 0 | +0.7 ps | +4.5 ps at FF, with 1,406 hold cells taken out and 413 delay cells put in by the ECO, and no hold swap | tile-signoff-23, top-signoff-15 |
| Slew | Liberty's 320 ps, 60 ps at the tile inputs | pass | pass; tile inputs 52.4 ps at worst | tile-signoff-23, top-signoff-15 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | SIGNOFF PASS, 29 checks pass | tile-signoff-23, top-signoff-15 |
| Static IR drop | at most 1.5% | pass | 1.128% on VDD, 0.850% on VSS | tile-signoff-23, top-signoff-15 |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-signoff-15 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-signoff-15 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 45,889 | tile-signoff-23, top-signoff-15 |
| Power at the workload's activity | | 2.93 mW | 68.77 mW for the block, each tile counted at 2.93 mW | tile-signoff-23, top-signoff-15 |
| Bench | bit-exact frames in every run | pass | pass | tile-signoff-23, top-signoff-15 |
| Coverage | 90% of lines and branches | pass | pass (100% of lines, 99.63% of branches) | tile-signoff-23, top-signoff-15 |
| Mutants | 26 of 30, 14 of 20 | pass | pass (30 of 30, 19 of 20) | tile-signoff-23, top-signoff-15 |

CI run ci-30 (2a861f0) passed 11 of 11 checks in 10 minutes 46 seconds.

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

Both levels give SIGNOFF PASS inside `make signoff`: the tile with 27
checks (tile-signoff-23) and the top with 29 (top-signoff-15), among them
DRC, LVS, routing, IR, timing at every corner in both modes, gate-level
simulation, the bench, coverage and mutants. The build folder was begun
empty at ba571e9 and the run was completed at a8b443c after the top's ECO
stopped (see Targets and results). signoff/pending holds no item of the
sign-off command. The bench has since gained its check of the latency
figure; its bench, coverage and mutant checks were run again on that bench
in CI (function runs of both levels), but the layout checks of sign-off were
not run again with it. Two of the project's own checks still fail (skew, and
the tile views against flat timing, in own-checks-20; listed below), so the
block is not yet ready for release.

Closed:

- The specification, interface, constraints and review documents, the
  reference model with its generated cases, the feeder cycle model and the
  integration notes (doc/integration.rst). The interface states the RUN,
  PHASE[0], reset and APB transfer rules as built. The pin order
  (doc/pin_order.rst) was generated from the final databases of
  tile-route-15 and top-signoff-15 (pin-order-7); every pin stands where it
  stood in pin-order-6.
- The RTL of both levels at full size, frozen at 9d6581a, with the five
  function mends listed under RTL freeze. The bench passes all 11 runs,
  bit-exact against the model, with 100% of lines and 99.63% of branches
  covered at the top. It holds every frame to the specified latency of 56
  cycles, and `make bench-fault` shows 10 of its 11 runs failing on a tile
  with the row queue put in at LANES = 8, one cycle later (bench-fault-1,
  runs/bench_faults.rst).
- The tile, with each wrap feedthrough buffer at its input pin
  (runs/wrap_inputs.rst) and its east, west and wrap outputs timed at 5 fF,
  which covers the 6 um channel and the largest input pin that they face
  (3.81 fF at FF in tile-route-14). It gives SIGNOFF PASS with 27 checks:
  setup +2.9 ps at SS, hold +0.7 ps at FF, 2.93 mW (tile-signoff-23). The
  metrics check holds the outputs' loads in both constraint files to the
  input pins of the tile's views at every corner (own-checks-20).
- The top, with setup +1.9 ps at SS, hold +4.5 ps at FF, slew within every
  limit and a static drop of 1.128% (top-signoff-15). Its tile tree is
  built in buffer pairs, every wire a net of two pins, and its timing ECO
  takes out the hold cells of the tree and route stages that the routed top
  does not need (1,406 cells of 111.51 um2 in top-eco-27) before it puts in
  delay cells (runs/layout_causes.rst).
- The top's hold cells: 7.91% of its cell area against under 8% (869.29 of
  10,992.2 um2, 9,401 cells, own-checks-20).
- Flat timing across the hierarchy: setup +1.9 ps at SS, hold +0.7 ps at FF
  in the functional mode and +3.6 ps in shift, the wraps +188.5 ps (west)
  and +141.2 ps (east) at SS, and exchange hold +61.7 ps or more at FF
  (own-checks-20).
- Four-state reset of the RTL and both netlists, scan shift through all 84
  chains of the top (21,504 bits) and the 8 of the tile, SLVT at 18.51% of
  the top's cell area, the latency of 56 cycles, and on the tile of
  tile-route-15 SLVT at 19.10% of its cell area, its hold cells at 5.42%,
  its utilization of 61.89% on the floorplan and its output loads
  (own-checks-20).
- The project's own checks, each shown failing on a planted fault.
- `make signoff` in one command, with the own checks inside it
  (clean-signoff-1 and clean-signoff-2).
- The hand-off views, written by `make handoff` from the tile of
  tile-route-14 and the top of top-signoff-13 and held to each other by
  flow/check_handoff.py (handoff-5). They have not been written from the
  build of clean-signoff-1 and clean-signoff-2.
- CI. Run ci-30 (commit 2a861f0) passed 11 of 11 checks in 10 minutes
  46 seconds from a clean clone with an empty HOME.

Open (signoff/pending lists each item with its figure, cause and the
attempts made):

- `make signoff` has not yet run from an empty build folder to its end on
  one commit. clean-signoff-1 (ba571e9) began empty and stopped in the
  top's ECO, which took out a hold cell that it had swapped to SLVT
  (top-eco-26). clean-signoff-2 ran on after the fix (a8b443c) with every
  earlier stage up to date by content, so the figures above come from one
  build folder but from two commands.
- Skew over all core flops: 101.5 ps at SS against 100 ps (88.4 ps at FF),
  within the 107.9 ps listed before the function mends, so the skew check
  fails (own-checks-20). The top flops spread over 87.5 ps at SS and
  83.0 ps at FF against their 80 ps budget, and the 12 memory clock pins
  over 59.4 ps at SS and 47.3 ps at FF against 20 ps; the tile clock pins
  (12.0 ps) are within theirs. The memory pins' spread arises at the tree
  stage: the memories' own buffer chains, all aimed at one latency, land
  about 55 ps apart after the stage's three passes (top-cts-18, whose
  memory chains came out as in top-cts-17). The same scripts gave 92.0 ps,
  75.7 ps and 50.4 ps on the build of top-signoff-13 (own-checks-18). The
  two builds part after the tree stage, where the tile of tile-route-15
  (two cells more than tile-route-14) leads global route's hold repair to
  10,394 hold cells against 8,831. How that moves the top flops' and the
  memory pins' arrivals has not been traced.
- The tile views differ from flat timing by more than 10 ps on 11 port
  groups at SS and 6 at FF, by up to 23.4 ps (u_tile_7/wrap_east_out[0],
  earliest arrival, optimistic), all on the wrap outputs and on the inputs
  whose hold slack the wrap path sets (own-checks-20). Flat timing, which
  sign-off does not run, passes at every corner. The wrap crosses all eight
  tiles in one cycle, the views carry no earliest arc through the wrap
  feedthrough (1.74 ps a tile at SS), and the check reads a flat output at
  its driver but the view at the port, behind the tile's 10.1 fF output
  wire (7.6 to 8.8 ps), so the figures grow from tile 0 to tile 7
  (views-cause-1, runs/tile_views.rst).
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).
- flow/scripts/pdn.tcl still draws M8 at 21.6 um, and the M8 straps reach
  7.2 um only through the stage after routing, so a floorplan or power grid
  study of the top sees the old grid until that stage has run.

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
