First runs of the own checks
============================

The scripts in checks/ were run on the data that existed before the top was
routed: both synthesised netlists, the tile's placed, clock-tree and routed
netlists, the top's placed and clock-tree databases with estimated
parasitics, and the bench log of the workload run. None of the top's figures
below comes from a routed top.

.. list-table::
   :header-rows: 1

   * - Check
     - Ran on
     - Result
   * - Reset, four-state (Icarus)
     - RTL, tile synth.v, top synth.v with the tile's
     - PASS: 4,938 top and 1,206 tile samples, none unknown
   * - Scan shift
     - tile place.v, clock-tree and final.v; top place.v with the tile's
     - PASS: 8 tile chains of 548 and 549 flops, 84 top chains (19 of 836
       and 837 on clk, 86 flops on apb_pclk, and the 64 tile chains),
       21,504 bits compared
   * - Flat timing
     - placed top and tile, ideal clocks
     - FAIL: hold -7.7 ps (SS) and -14.7 ps (FF) at the memories' write
       data before hold repair; setup +16.1 ps; wrap +198 ps
   * - Flat timing
     - top clock-tree database with the routed tile
     - FAIL: wrap setup at SS +69.0 ps west and +34.3 ps east; exchange
       hold at FF down to -34.1 ps (tiles 3 to 4), -27.0 ps (6 to 7) and
       -18.8 ps (5 to 6); top hold -195.6 ps on ``tower_data`` paths
   * - Skew over all core flops
     - top clock-tree database with the routed tile
     - FAIL: 186.4 ps at SS and 188.6 ps at FF against 100 ps; the top's own
       flops span 183 ps, each tile 42.8 ps (SS) and 50.2 ps (FF)
   * - Metrics
     - tile final.odb
     - FAIL: utilization 70.2% (62% planned, 70% ceiling); hold buffers
       5.6% of cell area; SLVT 18.0% of cells
   * - Metrics
     - top cts.odb
     - PASS: hold buffers 7.9%, SLVT 13.5%, utilization 65.9% with tiles
       and macros
   * - Latency
     - workload bench log
     - PASS: 56 cycles

Flat timing shows the exchange far less short than the tile's own sign-off
(-34 ps against -99 ps), because it takes the real arrival of each
neighbour's clock in place of the -70 ps budget. The worst pairs are those
whose tile clock pins the top's tree puts furthest apart.

On the stitched tile netlist four of the eight ``scan_out`` bits stay unknown
after reset, because their chains end on data registers without a reset. The
reset check passes on synth.v, where ``scan_out`` is tied low. The top leaves
``apb_penable`` and ``apb_paddr[1:0]`` unconnected, which the interface
allows for the address bits.

``checks/selftest.sh`` plants one fault for each check (a missing netlist, a
cut reset in each level, a cut chain link, an unparsed chain list line, a
2,000 ps slack margin, a 0 ps skew limit, a 1% SLVT limit, and a bench log
without its latency line) and requires each to fail for its own reason. All
nine did.

Second pass
-----------

Run own-checks-2 took the scripts of commit bc1fb95 to this pass's data: the
metrics of the routed tile (tile-route-2) and of the top after its tree,
and flat timing on both placed levels (tile-place-2, top-place-2) with ideal
clocks. Neither the skew check nor flat timing with built trees ran, because
the top has no routed netlist in this pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Ran on
     - Result
   * - Flat timing, ideal clocks
     - placed top and tile
     - FAIL: hold -15.1 ps (func) and -6.0 ps (shift) at FF before hold
       repair; setup +20.2 ps; wrap +207.6 ps west and +210.4 ps east at
       SS; exchange hold +98.7 ps at SS and +45.9 ps at FF with no hold cell
   * - Metrics
     - tile final.odb
     - FAIL: utilization 70.24%; hold buffers 5.34% of cell area; SLVT
       18.25% of cells
   * - Metrics
     - top cts.odb (top-cts-3)
     - FAIL: hold buffers 8.01% of cell area (11,695 cells); SLVT 13.18%
       of cells; utilization 65.9% with tiles and macros

With ideal clocks and no hold cell, the exchange between neighbouring tiles
holds by 45.9 ps at FF in flat timing. Now that the top clocks every tile pin
at one arrival, the 50 ps that the tile's -70 ps input budget keeps for
skew between tile clock pins is mostly unused, which is where the tile's own
exchange hold could be closed.

Third pass
----------

Run own-checks-3 ran ``checks/metrics.sh`` of commit 8a8dda7 on the routed
tile of run tile-route-4, the tile with the exchange fix. Its other checks
wait for a top built with that tile.

.. list-table::
   :header-rows: 1

   * - Check
     - Ran on
     - Result
   * - Metrics
     - tile final.odb (tile-route-4)
     - FAIL: utilization 70.73%; hold buffers 5.87% of cell area (2,962
       cells); SLVT 18.39% of cells

Against own-checks-2, the tile's hold buffers rose from 5.34% to 5.87% of
cell area and its utilization from 70.24% to 70.73%.

Run own-checks-4 ran the same script of commit 27819fe on the routed top of
run top-route-4, beside its sign-off. Its hold buffers take 8.00% of the cell
area (11,695 cells, FAIL against under 8%), SLVT cells 13.28% of cells, and
the core is 65.88% used with tiles and macros. The reset, scan, flat timing
and skew checks of the routed levels had not run when this was written.

Routed levels of commit 39c6b0a
-------------------------------

Run own-checks-5 is ``make -f checks/checks.mk check-reset`` at commit
39c6b0a: PASS on the RTL (4,938 control output samples known after reset),
the tile's synthesised netlist (1,206) and the top's (4,938). ``make
signoff`` ran the same check again after the top's sign-off, with the same
result, and was then stopped, because run own-checks-6 already ran the rest
beside the top's sign-off.

Run own-checks-6 is ``make -f checks/checks.mk -k check-scan
check-flat-timing check-skew check-metrics CHECK_STAGE=final`` at commit
39c6b0a, on the routed tile of tile-route-4 and the routed top of
top-route-5, each with its own final extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS: the tile's 8 chains shifted 2,048 bits, the top's 84 chains
       (20 of its own and 8 in each tile) 21,504 bits, through their exact
       lengths
   * - Flat timing, func at SS
     - FAIL: setup -58.1 ps at the scan outputs (TNS -127.6 ps); between
       registers +0.8 ps; wraps +92.0 ps west and +90.7 ps east; every
       exchange path +571.6 ps or more
   * - Flat timing, func at FF
     - FAIL: hold -33.0 ps between registers (TNS -5,967.5 ps); every
       exchange path +74.3 ps or more; wraps +249.1 ps or more
   * - Flat timing, shift
     - FAIL at FF with the same hold as func; setup and hold at SS pass
       (+647.5 and +17.6 ps)
   * - Skew over all core flops
     - FAIL: 154.3 ps at SS over 51,003 clock pins (top 333.2 to 414.4 ps,
       81.2 ps among its 15,899 pins; each tile 45.4 ps, 434.4 to 487.5 ps),
       130.0 ps at FF
   * - Metrics, tile
     - FAIL: utilization 70.73%; hold buffers 5.87% of cell area; SLVT
       18.39% of cells
   * - Metrics, top
     - FAIL: hold buffers 9.72% of cell area (10,294 cells, delay cells
       among them); SLVT 13.79% of cells; utilization 66.03% with tiles and
       macros
   * - Latency
     - PASS: 56 cycles (at most 72), from the bench log of top-signoff-2

``make -k`` does not run a recipe's later lines after one fails, so the
top's metrics and the latency, which follow the tile's failing metrics in
one recipe, were run by hand with the same script and settings.

The flat analysis shows the exchange budget of the tile (-35 ps at its
inputs) to be safe in the built top, with 74 ps to spare at FF. The skew
over both levels comes from the tiles' flops standing about 75 ps after the
top's: the top's tree does not take out the tiles' own insertion delay in
full. The cause in the tree stage has not been traced.

Utilization on the floorplan and the reset outputs
--------------------------------------------------

Run own-checks-8 ran the metrics and reset checks of commit c6aed66 on the
tile of run tile-route-4: its floorplan and routed databases, and its
synthesised and routed netlists. The top was not measured, because its
database was being rebuilt.

The metrics check had judged the routed utilization, which adds taps, port
buffers, the clock tree and the hold and repair cells, against a ceiling of
70% that no document sets. It now judges the scan-inserted cells over the core
of the tile's floorplan database against 62% within the 0.17 points of the
outline's rounding (Bisque-TF specification, Tile outline), and reports the
routed figure beside it.

::

  metrics: tau_tile: routed utilization 70.73% of 5252.3 um2 with taps, memories and blocks, 70.10% of standard cells alone (not judged)
  metrics: tau_tile: floorplan utilization 61.89% of 5252.3 um2 from build/tau_tile/floorplan.odb (62% with 0.17% either way)
  PASS metrics: tau_tile: every figure within its limit

The reset check had sampled ``scan_out``, which in functional mode shows the
last register of each chain. Four of the tile's chains end on data registers
without a reset, so the check failed on the routed netlist for a reason that
the reset policy allows (``X: scan_out = Xf``, bits 7 to 4). It now samples
the outputs that the specification lists (Bisque-TF specification, Resets).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (own-checks-8)
   * - Tile utilization
     - FAIL: 70.73% routed, against at most 70%
     - PASS: 61.89% on the floorplan; 70.73% routed, reported
   * - Hold buffers and SLVT, tile
     - 5.87% and 18.39%
     - 5.87% and 18.39%
   * - Reset, RTL
     - PASS: 4,938 samples
     - PASS: 4,536 samples
   * - Reset, tile synthesised netlist
     - PASS: 1,206 samples
     - PASS: 804 samples
   * - Reset, tile routed netlist
     - FAIL: 402 of 1,206 samples unknown, all on ``scan_out``
     - PASS: 804 samples

The figures before come from runs own-checks-3 and own-checks-5, except on the
routed tile netlist, where own-checks-8 first ran the testbench of commit
8aedf85.

The selftest ran 6 of its 10 cases through ``make check-selftest
SELFTEST_CASES=...``, and each failed as expected. The new case lays a copy
of the floorplan 20 rows lower and fails at 65.33%. The cases that need the
top's netlists or the top's bench log (reset-unreset-top, timing-margin,
skew-limit and metrics-latency) were not run, and neither were the top's
metrics and the top level of the reset check.

Clock groups
------------

Run skew-groups-1 is the own skew check of commit 10d51f3 (``checks/flat_sta.sh
skew``, one corner at a time, at 2 threads) on copies of the routed tile of
tile-route-4 and the routed top of top-route-6, each with its final
extraction, the same data as own-checks-7.

The check had judged only the skew over all core flops, so its failure did
not say which part of the clock had to change, and nothing held the tile
clock pins to the allowances of the exchange and wrap budgets (Bisque-TF
design review, row 21). It now reports the spread of each group against its
budget (Bisque-TF specification, Clock skew between the levels), the arrival
at each tile clock pin, and the skew of every neighbour pair and of tiles 0
and 7 in both directions, less the common-path credit at the last clock
buffer that the two pins share.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - SS
     - FF
   * - Top's flops (15,899)
     - 80 ps
     - 93.7 ps, 428.5 to 522.2 ps (FAIL)
     - 87.4 ps, 295.3 to 382.7 ps (FAIL)
   * - Flops of each tile (4,388)
     - 60 ps
     - 45.4 ps
     - 59.0 ps
   * - Flops of all tiles (35,104)
     - 80 ps
     - 62.5 ps, 401.3 to 463.8 ps
     - 74.3 ps, 273.0 to 347.4 ps
   * - Memory clock pins (12)
     - 20 ps
     - 47.5 ps, 355.6 to 403.2 ps (FAIL)
     - 31.8 ps, 256.1 to 288.0 ps (FAIL)
   * - Tile clock pins (8)
     - 20 ps
     - 17.2 ps, 205.1 to 222.3 ps
     - 15.2 ps, 152.1 to 167.3 ps
   * - All core flops (51,003)
     - 100 ps
     - 120.9 ps (FAIL)
     - 109.6 ps (FAIL)
   * - Worst tile pin pair, tiles 7 and 0
     - 42 ps at SS, 37 ps at FF
     - 35.6 ps
     - 31.0 ps
   * - Tiles 3 and 4
     - 42 ps at SS, 37 ps at FF
     - 34.0 ps
     - 30.0 ps

Before this run the check gave only the total and the spreads of the top and
of each tile (own-checks-7 at SS, the same figures). At FF only the total
had been kept.

::

  SKEW top 15899 pins 93.7 ps, arrival 428.5 to 522.2 ps, mean 469.3 ps
  SKEW memories 12 pins 47.5 ps, arrival 355.6 to 403.2 ps, mean 380.4 ps
  PAIR 7 0 credit 14.3 forward 1.2 back 35.6 ps, common point tile_clock_2_0/Y
  Memory clock pins lead the top flops' mean by 66.1 to 113.7 ps
  FAIL flat-skew: slow skew over all core flops 120.9 ps over 100 ps; slow memory clock pins 47.5 ps over 20 ps; slow top flops 93.7 ps over 80 ps

The tiles keep their budgets at both corners. The top misses in two ways: its
own flops spread beyond 80 ps, and the centre of its window lies 42.8 ps at
SS and 28.8 ps at FF after the tiles', against the 20 ps that the budgets
leave. The latest top flop (``u_registers.delay[1]``) is clocked 99.9 ps at
SS and 85.3 ps at FF after tile 7's mean, beyond the 70 ps that the tile's
port budgets carry toward the top's registers. The hold that flat timing
misses at FF from the tiles' candidate outputs into the collector registers
(own-checks-7) is on the kind of path that such an offset shortens.

The memory clock pins lead the top flops' mean by 66.1 to 113.7 ps at SS and
35.8 to 67.7 ps at FF, where the tree stage of top-cts-6 had laid them for
60 ps at SS. The EM table of lane 0 (``u_lane_0.u_em_table.u_macro``) is the
earliest at both corners and the alignment buffer of feeder 2 the latest.
The feeds are laid and timed with placement parasitics at SS only, so
routing and the other corner are not seen. The check reports the lead but
does not judge it.

The pin pairs pass. A pair figure from tile A to tile B is A's late arrival
less B's early arrival less the credit, which is the setup skew of a path
from A to B and the hold skew of a path from B to A. The check takes each
pin at the tile's own loads of the clock net. There the late arrival reads
4.1 to 4.7 ps later than in the views of top-pins-1 and the early arrival
within 0.5 ps, so the pairs read about 4 ps more skew than that run. Why the
late arrival differs was not traced. The pairs keep 6.4 ps at SS and 6.0 ps
at FF of the 10 ps that the allowances add for a rebuild.

The selftest cases skew-budget (tile clock pins held to 1 ps) and
skew-allowance (a pair allowance of 1 ps at FF) were run at FF, and each
failed for its own reason. The other selftest cases and the flat timing
task were not run.
