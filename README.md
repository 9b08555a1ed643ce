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

The picture shows the routed top (497.232 x 205.74 um) of run top-route-4 in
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
commit, in runs/README.rst. The tile's figures come from the tile rebuilt
with the exchange fix (commits a6fa470 to 33b3b24, runs tile-cts-3 to
tile-signoff-5). The top's figures come from `make signoff` at commit
27819fe, which built the top on the tile of run tile-route-2, before that
fix and before the top's re-fed tree of a4a8cca. Both are on the RTL of
cd9a677. CI last passed on commit 8a8dda7 (run ci-6). Later commits change only
runs/, doc/images, signoff/pending, this README and an entry in
signoff/bisque_tf.toml that allows three unread APB inputs for the
structure check, which CI does not run. Timing is at SS
with 5% OCV and 28 ps of setup uncertainty (ideal clocks at placement), and
hold at FF.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.5 ps | +4.2 ps | tile-place-3, top-place-2 |
| Worst setup slack, after the tree | 0 | -4.2 ps | -1.7 ps | tile-cts-3, top-cts-4 |
| Worst hold slack, after the tree | 0 | +3.3 ps | -91.6 ps (hold repair at its buffer limit) | tile-cts-3, top-cts-4 |
| Worst setup slack, global route | 0 | -9.8 ps | -18.3 ps (scan outputs of tile 7) | tile-route-4, top-route-4 |
| Global-route overflow | 0 | 0 | 0 | tile-route-4, top-route-4 |
| Routing violations | 0 | 0 | 0 (20,303 after the first of seven iterations) | tile-route-4, top-route-4 |
| Worst setup slack, routed | 0 | -8.7 ps (exchange output budget) | -67.6 ps on one scan output (scan_out[77], output budget); every register path meets setup | tile-signoff-5, top-signoff-1 |
| Worst hold slack, routed | 0 | -14.3 ps (scan inputs; exchange inputs -4.1 ps) | -105.7 ps (2,587 endpoints, scan and tower inputs) | tile-signoff-5, top-signoff-1 |
| Sign-off verdict | SIGNOFF PASS | OPEN: 25 checks pass, slack open | FAIL: 21 checks pass (DRC on 210 of 1,050 windows); structure, electrical, slack, clocks, rtl, macros and IR fail; levels open on the tile | tile-signoff-5, top-signoff-1 |
| Phi wrap, flat through the eight tiles | one cycle | | +207.6 ps west, +210.4 ps east, placed with ideal clocks | own-checks-2 |
| Skew over all core flops | at most 100 ps | 42.8 to 50.2 ps in each tile of tile-route-2 | 188.6 ps over both levels (first pass); the port registers of the routed top spread 90.4 ps from the mean at SS | own-checks (first pass), top-signoff-1 |
| Top flops and tile clock pins, before repair | 50 ps | | tile pins at one arrival; top flops 95 ps from 1% to 99%, 83 ps with the re-fed tree | top-cts-htree, top-cts-refeed |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 46,521 | tile-signoff-5, top-synth-2 |
| Tile utilization | 62% | 70.73% routed | | own-checks-3 |
| Hold-buffer area | under 8% | 5.87% | 8.00% routed (FAIL) | own-checks-3, own-checks-4 |
| SLVT share | at most 35% | 18.39% | 13.28% routed | own-checks-3, own-checks-4 |
| Bench | bit-exact frames in every run | | 10 of 10 runs | top-bench-4 |
| Coverage | 90% of lines and branches | pass | pass | tile-signoff-5, ci-6 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 30 of 30, 19 of 20 | tile-signoff-5, top-mutants-3 |

Run own-checks-3 is `checks/metrics.sh` on the routed tile of run
tile-route-4. Run own-checks-4 is the same script on the routed top of run top-route-4 (utilization 65.88% with tiles and macros).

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
| tau_tile | 52.272 x 103.68 um | 5,419.6 um2 | 5,419.6 (run tile-signoff-5) |
| bisque_tf | 497.232 x 205.74 um | 102,300.5 um2 | 102,301 (run top-signoff-1) |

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
- The tile with the exchange fix, rebuilt from its RTL to GDS: its link
  registers have clock chains of their own, and the exchange inputs are
  hold-fixed for 35 ps between the tiles' mean clocks. Its sign-off (run
  tile-signoff-5) is OPEN with 25 checks passing, among them placement,
  grid, routing, DRC, LVS by tracing, equivalence, gate simulation,
  crossings, electrical, power and IR. Only slack is open, by 14.3 ps of
  hold and 8.7 ps of output setup (runs/exchange_hold.rst).
- The top, taken to GDS by `make signoff` at commit 27819fe on the tile of
  run tile-route-2. Its global route had no overflow, and its detailed route
  ended with 0 violations after seven iterations (run top-route-4). In its
  first sign-off run (top-signoff-1) lock, placement, grid, size, design,
  bench, equivalence, coverage, crossings, parasitics, LVS, corners, power, gate
  simulation, exceptions, constraints, SDC, routing, DRC (on the 210 of 1,050
  windows that the command drew), mutants and goals pass.
- The project's own checks, each shown failing on a planted fault. The reset
  simulation, the scan shift through every chain and the latency pass
  (runs/own_checks.rst).

Open (signoff/pending lists every open sign-off item of both levels with
its figure):

- The top's sign-off (run top-signoff-1, 87 minutes at 8 threads) is
  SIGNOFF FAIL, and runs/signoff.csv holds its figures. Every miss stands
  in signoff/pending with its figure. Hold misses by up to
  105.7 ps at FF on 2,587 endpoints, because the tree stage stopped hold
  repair at its buffer limit, and 211 port registers stand up to 90.4 ps
  from the mean clock, against 47 ps. Both come from the tree that the
  re-feed of commit a4a8cca changes. One scan output misses its output
  budget by 67.6 ps. Slew exceeds 320 ps on 33 pins at SS, the static IR
  drop from the bumps is 1.96% on VDD and 1.76% on VSS against 1.5%, the
  RTL check leaves the address bit 0 of the eight alignment buffers
  unproved, and the tile's abstract in the top's database differs from the
  routed tile's by 0.036 um at the north edge. Three unread APB
  inputs also failed the structure check. They are now listed as allowed,
  with their reason, in the top's configuration, and the structure check
  alone then passed (run top-structure-1).
- The own checks at the end of `make signoff` were stopped at landing,
  after the reset check had passed on the RTL and the tile's netlist. The
  top's reset, the scan shift, flat timing with built trees and skew have
  not run on the routed levels, and own-checks-4 measured only the top's
  hold buffers (8.00%, FAIL), SLVT share and utilization.
- The tile misses hold at FF by 14.3 ps on three scan inputs and by up to
  4.1 ps on eight east exchange inputs, and 11 exchange outputs miss their
  output budget at SS by up to 8.7 ps. The -35 ps budget relies on the
  top's tile tree holding neighbouring tiles' mean clocks within 15 ps after
  routing, which has not been shown, because the top has not yet been built
  with this tile.
- The top's tree stage now re-feeds its late leaves and repairs hold with
  delay cells (commit a4a8cca). A scratch run of that stage closed hold with
  7,314 delay cells (6.91% of cell area) against 11,695 buffers at the
  repair limit, but it has not been routed or signed off
  (runs/top_clock_tree.rst). The gated flops still spread over about 80 ps
  before repair, against the top's 50 ps share, because the tree builder
  gives the 93 clock gates a tree of their own. The tiles' trees exceed their
  30 ps share.
- The tile is at 70.73% utilization after routing, against 62% planned.
- Four of the tile's `scan_out` bits are unknown after reset, because their
  chains end on registers without a reset.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).
