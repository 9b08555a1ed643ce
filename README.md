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

The picture shows the routed top (497.232 x 205.74 um) of run top-route-5 in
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
tile-signoff-6). The top's figures come from `make signoff
SIGNOFF_FLAGS=--record` at commit 39c6b0a (runs top-place-3 to
top-signoff-2), which built the top on that tile with the re-fed tree. Both
are on the RTL of 39c6b0a. CI last passed on commit 39c6b0a (run ci-7). Later
commits change only runs/, doc/, signoff/pending, this README, the ECO
script flow/scripts/eco.tcl and its `make tile-eco` target, which no other
target uses. Timing is at SS with 5% OCV and 28 ps of setup uncertainty
(ideal clocks at placement), and hold at FF.

| Target | Limit | tau_tile | bisque_tf | Run |
|---|---|---|---|---|
| Worst setup slack, placed | within about 5% of 941 ps (-47 ps) | -0.5 ps | +3.8 ps | tile-place-3, top-place-3 |
| Worst setup slack, after the tree | 0 | -4.2 ps | +1.1 ps | tile-cts-3, top-cts-5 |
| Worst hold slack, after the tree | 0 | +3.3 ps | -35.6 ps (one repair pass, alignment buffers' write data and tile 0's scan inputs) | tile-cts-3, top-cts-5 |
| Worst setup slack, global route | 0 | -9.8 ps | -112.8 ps (scan outputs of tile 7) | tile-route-4, top-route-5 |
| Global-route overflow | 0 | 0 | 0 | tile-route-4, top-route-5 |
| Routing violations | 0 | 0 | 0 (21,286 after the first of seven iterations) | tile-route-4, top-route-5 |
| Worst setup slack, routed | 0 | -8.7 ps (exchange output budget) | -50.8 ps on two scan outputs (scan_out[82], output budget); every register path meets setup (+0.8 ps) | tile-signoff-6, top-signoff-2 |
| Worst hold slack, routed | 0 | -14.3 ps (scan inputs; exchange inputs -4.1 ps) | -47.5 ps (354 endpoints: tile 0's scan inputs, alignment buffers' write data); SS passes | tile-signoff-6, top-signoff-2 |
| Sign-off verdict | SIGNOFF PASS | OPEN: 25 checks pass, slack open | FAIL: 22 checks pass (DRC on 210 of 1,050 windows); rtl, macros and clocks fail only on pending rows that no longer apply, now removed; slack, electrical and IR open; levels open on the tile | tile-signoff-6, top-signoff-2 |
| Phi wrap, flat through the eight tiles | one cycle | | +92.0 ps west, +90.7 ps east at SS, routed; every exchange path holds by 74.3 ps or more at FF | own-checks-6 |
| Skew over all core flops | at most 100 ps | 42.8 to 50.2 ps in each tile of tile-route-2 | 154.3 ps at SS over all 51,003 core clock pins (FAIL): the top's flops arrive at 333 to 414 ps, the tiles' at 434 to 488 ps; 130.0 ps at FF | own-checks (first pass), own-checks-6 |
| Top flops and tile clock pins, before repair | 50 ps | | tile pins at one arrival; top flops 95 ps from 1% to 99%, 83 ps with the re-fed tree; port registers within 41.6 ps of the mean after routing | top-cts-htree, top-cts-refeed, top-signoff-2 |
| Frame interval | at most 25.0 ns | | 24.995 ns | top-bench-4, top-signoff-2 |
| Latency, first read to last frame word | at most 72 cycles | | 56 cycles | top-bench-4, top-signoff-2 |
| Synthesised cells | at most 78,000 (tile), 51,000 (top) | 19,374 | 46,245 | tile-signoff-6, top-signoff-2 |
| Tile utilization | 62% | 70.73% routed | | own-checks-3 |
| Hold-buffer area | under 8% | 5.87% | 9.72% routed (FAIL): 10,294 hold cells, the delay cells among them | own-checks-3, own-checks-6 |
| SLVT share | at most 35% | 18.39% | 13.79% routed | own-checks-3, own-checks-6 |
| Bench | bit-exact frames in every run | | 10 of 10 runs | top-bench-4 |
| Coverage | 90% of lines and branches | pass | 99.4% of lines, 99.2% of branches | tile-signoff-6, top-signoff-2 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 30 of 30, 19 of 20 | tile-signoff-5, top-mutants-3, top-signoff-2 |

Run own-checks-3 is `checks/metrics.sh` on the routed tile of run
tile-route-4. Run own-checks-6 is the scan shift, flat timing, skew and
metrics checks on the routed levels of runs tile-route-4 and top-route-5.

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
- The top, taken to GDS by `make signoff` at commit 39c6b0a on that tile.
  Its global route had no overflow, and its detailed route ended with 0
  violations after seven iterations (run top-route-5). In its sign-off run
  (top-signoff-2) lock, size, design, structure, bench, equivalence,
  coverage, crossings, grid, placement, routing, parasitics, LVS, corners,
  power, gate simulation, mutants, exceptions, constraints, SDC, DRC (on the
  210 of 1,050 windows that the command drew) and goals pass. Against the
  first run (top-signoff-1), the RTL check now proves every memory input,
  the tile's abstract in the top's database equals the routed one, the port
  registers stand within 41.6 ps of the mean clock (at most 47.05), and the
  tied-high inputs no longer share one tie cell.
- The project's own checks, each shown failing on a planted fault. On the
  routed levels the four-state reset simulation (RTL, tile and top
  netlists) and the scan shift through all 84 chains of the top and 8 of the
  tile pass (runs own-checks-5 and own-checks-6).
- Flat timing of the routed top with its eight routed tiles, one session a
  corner and mode (own-checks-6): both wraps meet setup by 90.7 ps or more,
  and every exchange path between neighbouring tiles holds by 74.3 ps or more
  at FF, so the tile's -35 ps exchange budget stands in the built top.
Open (signoff/pending lists every open sign-off item of both levels with
its figure):

- The top's sign-off (top-signoff-2, 58 minutes at 12 jobs) is SIGNOFF
  FAIL. Its rtl, macros and clocks checks failed only because their pending
  rows no longer had anything to cover; those rows are now removed. Open:
  hold misses by up to 47.5 ps at FF on 354 endpoints (tile 0's scan inputs,
  then the alignment buffers' write data), because the tree stage's single
  hold-repair pass left them and the top repairs no hold after global route;
  two scan outputs from tile 7 miss their output budget by up to 50.8 ps; 8
  pins exceed the 320 ps slew limit (448.4 ps on a 204 um net to a west
  output port); the static IR drop from the bumps is 2.41% on VDD and 1.78%
  on VSS against 1.5%, worst at single large clock buffers
  (runs/top_ir.rst); levels is open because the tile is.
- The tile misses hold at FF by 14.3 ps on three scan inputs and by up to
  4.1 ps on eight east exchange inputs, and 11 exchange outputs miss their
  output budget at SS by up to 8.7 ps. A timing ECO on the routed tile
  (flow/scripts/eco.tcl, `make tile-eco`, runs/tile_eco.rst) met the output
  budgets and the exchange hold, but left a row input 18.5 ps short of
  setup, so it is not in the chain to the tile's final database. The scan
  inputs' hold cannot be met with a cell: in the functional mode their
  setup budget leaves less room than the smallest delay cell takes at SS.
- Own checks on the routed levels (own-checks-6): flat timing fails on the
  same misses as sign-off (setup -58.1 ps on the scan outputs at SS, hold
  -33.0 ps between registers at FF); skew over all core flops is 154.3 ps at
  SS against 100 ps, because the tiles' flops are clocked about 75 ps after
  the top's; the tile's utilization is 70.73% against 62%. The top's hold cells take 9.72% of its cell area
  against under 8%; the latency (56 cycles) and SLVT shares pass. The
  check-metrics target stops at the tile's failing figure, so the top's
  metrics and the latency were run by hand with the same script; that fault
  of the target is not yet fixed.
- The tile is at 70.73% utilization after routing, against 62% planned.
- Four of the tile's `scan_out` bits are unknown after reset, because their
  chains end on registers without a reset.
- One surviving mutant of the top and three of the tile, each shown to make
  no difference at the ports for any legal input by a random comparison, not
  a proof (runs/mutants_baseline.rst).
- CI (run ci-7) took 35 minutes beside the top's detailed route, against an
  aim of 20; most of it was the top's mutation run.

The RTL freeze and the outline table above stand, with the die_area_um2 of
both levels' sign-off runs.
