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
