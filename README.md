# Bisque-TF

Bisque-TF is the tau-lepton finder of one eta slice of a Level-1 calorimeter
trigger ASIC. It takes sixteen tower streams, finds and isolates tau
candidates in eight identical hardened tiles (`tau_tile`), calibrates them
in two table lanes and sends the six highest of each bunch crossing as one
frame. It is built in ASAP7 for a 1.0625 GHz core clock (941 ps), with an
APB3 slave on its own clock for set-up and 12 SRAM macros (eight
`fakeram_256x128` alignment buffers and four `fakeram7_256x32` calibration
tables).

![Placed bisque_tf](doc/images/bisque_tf_placed.png)

The picture shows the placed top (497.232 x 205.74 um) from the run
top-place-2 in runs/README.rst: the eight tiles in phi order along the north
edge, each alignment buffer under its tile with the feeder logic west of it,
the four calibration tables at the east end, the tower pins on the south
edge, APB and scan on the west and the frame output on the east. `make
pictures` writes it and the placed tile (doc/images/tau_tile_placed.png),
and `make pictures-routed` the routed levels. The routed tile of run
tile-route-2 is in doc/images/tau_tile_routed.png.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function, crossing framing, pipeline and schedule, floorplan, clocking, sizes and margins |
| doc/interface.rst | Ports, stream contract, registers, resets and every collision of requests |
| doc/constraints.rst | Clocks, modes, port budgets and exceptions of both levels |
| doc/design_review.rst | Findings of the plan's review, their fixes and the tests that cover them |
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
| `make ci` | The test command. Model checks, generated cases, function runs of both levels (bench and mutants), the tile through global placement with the floorplan and scan check, the top's synthesis and the early sign-off of both levels. `.ci/run` calls it. |
| `make tile-place`, `make top-place` | Synthesis, scan swap, floorplan, grid, pins and placement of a level |
| `make check-floorplan` | Both placed levels held to the floorplan and scan targets |
| `make wrap-timing` | Both phi-wrap directions timed flat through the eight placed tiles |
| `make tile-final`, `make top-final` | Clock tree, routing, fill, final database and GDS of a level; `make tile-views` writes the tile's LEF and one Liberty file a corner from its routed database |
| `make signoff` | Both levels to GDS, `signoff run` on the tile (beside the top's build) and then the top, and `make own-checks`, outside CI; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make own-checks` | The project's own checks: four-state reset simulation, scan shift through every chain, flat timing, skew over all core flops, hold-buffer area, SLVT share, utilization and latency (`make check-selftest` shows each failing on a planted fault) |

Each flow stage saves a database under `build/LEVEL/` and reruns only when
the content of its inputs changes. Every tool run uses 8 threads, which the
Makefile pins, because results repeat exactly only at a fixed thread count.
`build/` may be a link to a cache folder.

## Targets and results

The run behind each figure is named in the last column and listed, with its
commit, in runs/README.rst. The figures come from the flow at commits b018497
to bc1fb95 on the RTL of cd9a677. CI last passed on commit 6612962 (run
ci-5). Later commits change only runs/, the README, the Makefile's
help text and the top's tree script, whose tap search became one procedure
(a scratch run picked the same taps); CI runs none of the tree stage. Timing is at SS with 5% OCV and 28 ps of setup uncertainty (ideal
clocks at placement), and hold at FF.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.5 ps | +4.2 ps | tile-place-2, top-place-2 |
| Worst setup slack, after the tree | 0 | -19.0 ps | -1.7 ps | tile-cts-2, top-cts-3 |
| Worst setup slack, routed | 0 | -29.7 ps | not routed | tile-signoff-4 |
| Worst hold slack, routed | 0 | -90.1 ps (exchange inputs) | not routed; -91.6 ps after the tree | tile-signoff-4, top-cts-3 |
| Sign-off verdict | SIGNOFF PASS | OPEN: 25 checks pass, slack open | not run | tile-signoff-4 |
| Phi wrap, flat through the eight tiles | one cycle | | +207.6 ps west, +210.4 ps east, placed with ideal clocks | own-checks-2 |
| Skew over all core flops | at most 100 ps | 42.8 to 50.2 ps in each tile | 188.6 ps over both levels | own-checks (first pass) |
| Top flops and tile clock pins, before repair | 50 ps | | tile pins at one arrival; top flops 95 ps from 1% to 99% | top-cts-htree |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,373 | 46,521 | tile-place-2, top-synth-2 |
| Tile utilization | 62% | 63% placed, 70.2% routed | | tile-place-2, own-checks-2 |
| Hold-buffer area | under 8% | 5.3% | 8.01% after the tree | own-checks-2 |
| SLVT share | at most 35% | 18.3% | 13.2% after the tree | own-checks-2 |
| Worst setup slack, global route | 0 | -23.2 ps | -18.6 ps (scan outputs of tiles 6 and 7) | tile-route-2, top-route-3 |
| Global-route overflow | 0 | 0 | 0 | tile-route-2, top-route-3 |
| Routing violations | 0 | 0 | 19,693 after the first of the router's iterations, not finished | tile-route-2, top-route-2 |
| Bench | bit-exact frames in every run | | 10 of 10 runs | top-bench-4 |
| Coverage | 90% of lines and branches | pass | pass | tile-signoff-4, ci-5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 30 of 30, 19 of 20 | tile-signoff-4, top-mutants-3 |

Run own-checks-2 is `checks/metrics.sh` on the routed tile of run
tile-route-2 and on the top after its tree (top-cts-3), and the flat timing
script on both placed levels.

## RTL freeze

The RTL is frozen at commit cd9a677, the last commit that changed rtl/. The
first pass to GDS called for no RTL change: the exchange hold, the skew and
the port buffers are matters of the clock trees, the budgets and the flow.
Any later change to rtl/ needs a reason from a report, a review or a failing
test, named in its commit.

| Level | Outline | Area | Sign-off's die_area_um2 |
|---|---|---|---|
| tau_tile | 52.272 x 103.68 um | 5,419.6 um2 | 5,419.56 (run tile-signoff-4) |
| bisque_tf | 497.232 x 205.74 um | 102,300.5 um2 | not yet reported: the top has no sign-off run |

## Status

Closed:

- The specification, interface, constraints and review documents, the
  reference model with its generated cases, and the feeder cycle model, which
  loses no row with the RTL's skid at any phase.
- The RTL of both levels at full size (eight tiles at `LANES` = 8, twelve
  macros). The bench passes all ten runs, bit-exact against the model, with
  coverage above 90%. The mutation runs pass, and each surviving mutant was
  shown by reasoning and a random comparison to make no difference at the
  ports for legal inputs.
- The tile, rebuilt from its RTL to GDS by `make signoff`, with a buffer on
  every switching port. Its sign-off (run tile-signoff-4) is OPEN with 25
  checks passing, among them placement, grid, routing, DRC (on the 36 of 66
  windows that the command drew), LVS by tracing, equivalence, gate
  simulation, crossings, electrical, power and IR. Only slack is open, and
  runs/signoff.csv holds the run's figures.
- The top placed with no routing overflow and +4.2 ps of setup, its eight
  tile clock pins on one balanced tree at one arrival, and its scan chains
  reordered by clock leaf after the tree.
- The project's own checks, each shown failing on a planted fault. The reset
  simulation, the scan shift through every chain and the latency pass
  (runs/own_checks.rst).

Open (signoff/pending lists every open sign-off item of the tile with its
figure):

- The top has no routed database, GDS or sign-off run. Its detailed route
  (run top-route-2, 62,000 cells) ended its first iteration with 19,693
  violations after 69 minutes at 8 threads and was stopped, because the
  remaining iterations and the top's sign-off did not fit in this pass. The
  top's die_area_um2, power, IR drop from the bumps, DRC and LVS are
  therefore not measured, and `make signoff` has not yet run to its end.
- The tile's exchange inputs miss hold by up to 90.1 ps at FF against the
  -70 ps input budget, which is about 20 ps short of what the routed tile
  needs, and 17 exchange outputs miss their output budget at SS by up to
  29.7 ps. Scratch runs of the tile's tree closed both at the clock-tree
  stage with a -35 ps input minimum, which the top's balanced tile tree
  allows, and clock chains of their own for the link registers; that change
  is not in the flow yet (runs/exchange_hold.rst).
- Skew. The top's register tree spreads its flops by about 95 ps (1% to
  99%) before repair, against the top's 50 ps share: the tree builder puts
  the 93 clock gates on a tree of their own, and the leaves of the
  south-west corner trail along the die's edge up to 506 ps
  (runs/top_clock_tree.rst). The tiles' trees exceed their 30 ps share.
- The top's hold repair stops at its buffer limit (11,695 hold cells, -91.6 ps left at FF), with the
  tower inputs of the west streams and scan shift paths between branches
  left. Its hold buffers take 8.01% of the cell area after the tree.
- The tile is at 70.2% utilization after the tree and hold repair, against
  62% planned.
- Four of the tile's `scan_out` bits are unknown after reset, because their
  chains end on registers without a reset.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).
