Bisque-TF runs
==============

Each row is one run of the flow or of the sign-off command, with the commit
whose files it ran on. Timing is at the slow corner (SS) with 5% OCV and
28 ps of setup uncertainty, and hold at the fast corner (FF), both after the
stage named. Before the clock tree, hold is not judged. Overflow is that of
global routing. Area is the standard-cell area without macros. A record
follows the table for each run that decided something, failed ones too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lanes-4
     - c6f3040, scratch copy with LANES = 4
     - tau_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,848
     - lanes.rst
   * - tile-synth
     - cd9a677
     - tau_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,931
     - lanes.rst
   * - tile-place
     - cd9a677 RTL, flow of 8db67ae
     - tau_tile
     - detailed placement
     - -3.6
     - -3.6
     - 
     - 0
     - 
     - 3,255
     - 
   * - top-synth
     - 18d26e9
     - bisque_tf
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,276
     - 
   * - top-bench-1
     - cd9a677 before the testbench change
     - bisque_tf
     - bench, 13 of 14 items
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_displaced_marker.rst
   * - top-bench-2
     - cd9a677
     - bisque_tf
     - bench, 14 of 14 items
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_displaced_marker.rst
   * - feeder-cycle
     - cd9a677
     - model
     - 43,350,000 feeder runs, no row lost
     - 
     - 
     - 
     - 
     - 
     - 
     - feeder_cycle.rst
   * - top-mutants-1
     - 67cd588
     - bisque_tf
     - mutants, four survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants_baseline.rst
   * - tile-cts
     - RTL cd9a677, first clock-tree stage
     - tau_tile
     - clock tree with repair
     - -3.5
     - -7.7
     - -91.8
     - 
     - 
     - 3,636
     - tile_backend.rst
   * - tile-route
     - as tile-cts
     - tau_tile
     - detailed route, 0 violations
     - -13.6 (global route)
     - -15.5
     - -92.3
     - 0
     - 0
     - 3,655
     - tile_backend.rst
   * - tile-signoff-1
     - as tile-cts
     - tau_tile
     - full sign-off, FAIL
     - -17.0
     - 
     - -98.8
     - 
     - 
     - 3,655
     - tile_backend.rst
   * - tile-hold-e2
     - scratch copy of the clock-tree stage
     - tau_tile
     - clock tree, receive flops on RVT chains, SLVT hold cells
     - -16.0
     - -39.9
     - -24.3
     - 
     - 
     - 
     - exchange_hold.rst
   * - top-place
     - 18d26e9, tile views from tile-route
     - bisque_tf
     - detailed placement
     - +43.8
     - 0
     - 
     - 0
     - 
     - 8,868
     - 
   * - wrap-placed
     - as top-place
     - both
     - flat timing of the phi wrap, ideal clocks
     - +204.2
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-bench-3
     - 71f5fef
     - bisque_tf
     - bench, 14 of 14 items, 19.8 s of simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-mutants-2
     - 71f5fef
     - bisque_tf
     - mutants PASS, 30 of 30 (all), 18 of 20 (control)
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants_baseline.rst
   * - ci-1
     - bbf4341
     - both
     - CI in a clean clone, 9 of 10 checks in 25 minutes; the floorplan fault step failed and was fixed in 034b520
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-mutants-3
     - c386e98
     - bisque_tf
     - mutants PASS, 30 of 30 (all), 19 of 20 (control)
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants_baseline.rst
   * - top-bench-4
     - 69111e4
     - bisque_tf
     - bench, 14 of 14 items, 25.0 s of simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-mutants-3
     - 69111e4
     - tau_tile
     - mutants PASS, 30 of 30 (all), 17 of 20 (control)
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants_baseline.rst
   * - own-checks
     - 6976e15 scripts, data of tile-signoff-1 and top-cts
     - both
     - reset, scan, flat timing, skew, metrics
     - -38.0 (flat, SS)
     - 
     - -195.6 (flat, FF)
     - 
     - 
     - 
     - own_checks.rst
   * - top-cts
     - 63f3a53
     - bisque_tf
     - clock tree, hold repair at its buffer limit
     - -8.4
     - -13.8
     - -127.1
     - 
     - 
     - 10,671
     - 
   * - top-global-route
     - 63f3a53
     - bisque_tf
     - global route with setup repair
     - +3.1
     - 0
     - -140.3
     - 0
     - 
     - 
     - 
   * - ci-2
     - d762489
     - both
     - CI in a clean clone with an empty HOME, 10 of 10 checks in 20 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-signoff-2
     - d762489, data of tile-signoff-1
     - tau_tile
     - full sign-off, OPEN: 24 checks pass, slack, electrical and record open
     - -17.0
     - 
     - -98.8
     - 
     - 0
     - 3,655
     - tile_backend.rst
   * - top-early-place
     - d762489, data of top-place
     - bisque_tf
     - early sign-off on the placed top with the tile's views: lock, taps, sdc, constrained and exceptions pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-route-1
     - 63f3a53
     - bisque_tf
     - detailed route, stopped unfinished; 18,384 violations after iteration 0 (the tile had 6,404)
     - 
     - 
     - 
     - 
     - 18,384
     - 
     - 
   * - tile-port-buffers
     - scratch copy of the placement stage
     - tau_tile
     - clock tree, with a buffer on every switching port
     - -9.4
     - -13.9
     - -81.8
     - 
     - 
     - 
     - port_buffers.rst
   * - ci-3
     - 8d7d359
     - both
     - CI in a clean clone with an empty HOME, 10 of 10 checks in 26 minutes beside a top routing run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-place-2
     - b018497
     - tau_tile
     - detailed placement, a buffer on every switching port
     - -0.5
     - -0.5
     -
     - 0
     -
     - 3,263
     -
   * - tile-cts-2
     - b018497
     - tau_tile
     - clock tree with repair
     - -19.0
     - -35.1
     - -81.2
     -
     -
     - 3,640
     -
   * - tile-route-2
     - b018497
     - tau_tile
     - detailed route, 0 violations
     - -23.2 (global route)
     - -39.9
     - -87.4
     - 0
     - 0
     -
     -
   * - tile-signoff-3
     - b018497, data of tile-route-2
     - tau_tile
     - full sign-off, FAIL: 24 checks pass, slack fails, electrical failed only on its stale pending row
     - -29.7
     -
     - -90.1
     -
     - 0
     - 3,656
     -
   * - top-synth-2
     - b018497
     - bisque_tf
     - synthesis, 46,521 cells
     -
     -
     -
     -
     -
     -
     -
   * - top-place-2
     - b018497, tile views from tile-cts-2
     - bisque_tf
     - detailed placement, a buffer on every switching port
     - +4.2
     - 0
     -
     - 0
     -
     - 8,844
     -
   * - top-cts-base
     - scratch copy of the tree stage of 63f3a53 on top-place-2
     - bisque_tf
     - tree only, no repair
     - -90.3
     -
     - -136.4
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-v1
     - as top-cts-base, with -balance_levels and smaller sink clusters
     - bisque_tf
     - tree only, no repair
     - -91.3
     -
     - -117.2
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-htree
     - scratch copy of the tree stage of d40b224 on top-place-2
     - bisque_tf
     - tree only, balanced tile tree
     - -10.3
     -
     - -134.9
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-2
     - d40b224, tile views from tile-route-2
     - bisque_tf
     - clock tree, hold repair at its buffer limit
     - -1.8
     - -1.8
     - -112.7
     -
     -
     - 10,649
     - top_clock_tree.rst
   * - tile-signoff-4
     - eeb0af4, data of tile-route-2, in make signoff
     - tau_tile
     - full sign-off, OPEN: 25 checks pass, slack open; figures written to runs/signoff.csv
     - -29.7
     -
     - -90.1
     -
     - 0
     - 3,656
     - tile_backend.rst
   * - top-route-2
     - d40b224, data of top-cts-2, in make signoff
     - bisque_tf
     - global route with repair, then detailed route stopped at the start of iteration 1 (19,693 violations after iteration 0, 69 minutes)
     - -28.1 (global route)
     - -84.6
     - -141.0
     - 0
     - 19,693
     - 10,651
     -
   * - top-cts-reorder
     - scratch copy of the tree stage on top-place-2, one tour over a chain's leaves
     - bisque_tf
     - tree only, no repair
     - -286.1
     -
     - -132.4
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-reorder2
     - as top-cts-reorder, leaves ranked by their place in the chain
     - bisque_tf
     - tree only, no repair
     - -263.5
     -
     - -132.4
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-reorder3
     - as top-cts-reorder, runs of 48 registers
     - bisque_tf
     - tree only, no repair
     - -10.3
     -
     - -132.8
     -
     -
     -
     - top_clock_tree.rst
   * - ci-4
     - 00e8725
     - both
     - CI in a clean clone with an empty HOME, 10 of 10 checks in 23 minutes beside the top's global route
     -
     -
     -
     -
     -
     -
     -
   * - top-cts-3
     - bc1fb95, tile views from tile-route-2
     - bisque_tf
     - clock tree with chains reordered by clock leaf, hold repair at its buffer limit (11,695 hold cells)
     - -1.7
     - -1.7
     - -91.6
     -
     -
     - 10,650
     - top_clock_tree.rst
   * - own-checks-2
     - bc1fb95 scripts, data of tile-route-2, top-place-2, tile-place-2 and top-cts-3
     - both
     - flat timing (placed, ideal clocks) and metrics
     - +20.2 (flat, SS)
     -
     - -15.1 (flat, FF)
     -
     -
     -
     - own_checks.rst
   * - top-route-3
     - bc1fb95, data of top-cts-3
     - bisque_tf
     - global route with setup repair; detailed route not run
     - -18.6
     - -64.7
     - -132.2
     - 0
     -
     -
     - top_clock_tree.rst
   * - ci-5
     - 6612962
     - both
     - CI in a clean clone with an empty HOME, 10 of 10 checks in 21 minutes
     -
     -
     -
     -
     -
     -
     -
   * - top-cts-refeed
     - scratch copy of the tree stage of 27819fe on top-place-2, late leaves re-fed
     - bisque_tf
     - tree only, no repair
     - -17.5
     -
     - -87.3
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-balance
     - as top-cts-refeed, clock gates re-fed too
     - bisque_tf
     - tree only, no repair
     - -12.8
     -
     - -80.5
     -
     -
     -
     - top_clock_tree.rst
   * - top-cts-refeed-repair
     - as top-cts-refeed, with the stage's repairs
     - bisque_tf
     - clock tree, hold repair at its buffer limit (11,698 hold cells)
     - -1.3
     - -1.6
     - -38.4
     -
     -
     - 10,656
     - top_clock_tree.rst
   * - top-cts-refeed-hb
     - scratch copy of the tree stage as committed after 27819fe, delay cells for hold
     - bisque_tf
     - clock tree, hold closed with 7,314 delay cells
     - -2.1
     - -2.1
     - -0.7
     -
     -
     - 10,797
     - top_clock_tree.rst
   * - tile-cts-3
     - 9e90e50
     - tau_tile
     - clock tree with the link clock chains and the -35 ps exchange input minimum; exchange hold +4.1 ps at FF and +51.0 ps at SS
     - -4.2
     - -11.0
     - +3.3
     -
     -
     - 3,665
     - exchange_hold.rst
   * - tile-route-3
     - 9e90e50
     - tau_tile
     - detailed route, 0 violations; the final report and views lost the chain nets' parasitics (STA-1652), so the tile was built again
     - -19.8 (global route)
     - -27.3
     - -9.0
     - 0
     - 0
     - 3,681
     - exchange_hold.rst
   * - tile-route-4
     - 33b3b24
     - tau_tile
     - detailed route, 0 violations, 71% utilization
     - -9.8 (global route)
     - -25.7
     - -9.2
     - 0
     - 0
     - 3,682
     - exchange_hold.rst
   * - tile-signoff-5
     - 33b3b24, data of tile-route-4
     - tau_tile
     - full sign-off, OPEN: 25 checks pass, slack open (8 exchange inputs miss hold by up to 4.1 ps at FF); figures written to runs/signoff.csv
     - -8.7
     -
     - -14.3
     -
     - 0
     - 3,682
     - exchange_hold.rst
   * - tile-place-3
     - 9e90e50
     - tau_tile
     - placement of the tile built for tile-cts-3, 19,248 cells
     - -0.5
     - -0.5
     -
     -
     -
     - 3,263
     - exchange_hold.rst
   * - own-checks-3
     - 8a8dda7 scripts, data of tile-route-4
     - tau_tile
     - ``checks/metrics.sh`` on the routed tile: hold buffers 5.87%, SLVT 18.39%, utilization 70.73% (FAIL)
     -
     -
     -
     -
     -
     - 3,682
     - own_checks.rst
   * - tile-signoff-4a
     - 27819fe, data of tile-route-2
     - tau_tile
     - full sign-off again inside ``make signoff``, beside the top's build; OPEN with the figures of tile-signoff-4
     - -29.7
     -
     - -90.1
     -
     - 0
     - 3,656
     - tile_backend.rst
   * - top-cts-4
     - 27819fe, tile views from tile-route-2, in ``make signoff``
     - bisque_tf
     - clock tree as top-cts-3, hold repair at its buffer limit (11,695 hold cells)
     - -1.7
     - -1.7
     - -91.6
     -
     -
     - 10,650
     - top_clock_tree.rst
   * - top-route-4
     - 27819fe, data of top-cts-4, in ``make signoff``
     - bisque_tf
     - global route with setup repair, then detailed route to 0 violations in seven iterations (3 h 16 min)
     - -18.3 (global route)
     - -63.0
     - -132.0
     - 0
     - 0
     - 10,652
     - top_clock_tree.rst
   * - ci-6
     - 8a8dda7
     - both
     - CI in a clean clone with an empty HOME, 10 of 10 checks in 22 minutes beside the top's detailed route
     -
     -
     -
     -
     -
     -
     -
   * - top-signoff-1
     - 27819fe, data of top-route-4 and tile-route-2, in ``make signoff``
     - bisque_tf
     - full sign-off, FAIL: 21 checks pass (DRC on 210 of 1,050 windows), structure, electrical, slack, clocks, rtl, macros and IR fail; figures written to runs/signoff.csv
     - -67.6
     -
     - -105.7
     -
     - pass, 210 of 1,050 windows
     - 10,652
     - top_clock_tree.rst
   * - own-checks-4
     - 27819fe scripts, data of top-route-4
     - bisque_tf
     - ``checks/metrics.sh`` on the routed top: hold buffers 8.00% (FAIL), SLVT 13.28%, utilization 65.88%
     -
     -
     -
     -
     -
     - 10,652
     - own_checks.rst
   * - top-structure-1
     - signoff/bisque_tf.toml with the unread APB inputs allowed, data of top-route-4
     - bisque_tf
     - ``signoff run --only structure``: PASS, 7 of 7 items
     -
     -
     -
     -
     -
     -
     -
   * - tile-signoff-6
     - 39c6b0a, data of tile-route-4 with the abstract of 39c6b0a, in ``make signoff``
     - tau_tile
     - full sign-off beside the top's build: OPEN, 25 checks pass, slack open with the figures of tile-signoff-5
     - -8.7
     -
     - -14.3
     -
     - 0
     - 3,682
     - exchange_hold.rst
   * - top-place-3
     - 39c6b0a, early tile views from tile-cts-3, in ``make signoff``
     - bisque_tf
     - placement with a tie cell for each tied-high input (32), 46,668 cells, 15,985 flops
     - +3.8
     - 0
     -
     -
     -
     - 8,814
     -
   * - top-cts-5
     - 39c6b0a, tile views from tile-route-4, in ``make signoff``
     - bisque_tf
     - re-fed tree (28 late leaves on 10 feeds), hold repair with delay cells: 4,417 cells, one pass over 10,002 endpoints, hold left at the alignment buffers' write data and at the scan inputs of tile 0
     - +1.1
     -
     - -35.6
     -
     -
     - 10,808
     - top_clock_tree.rst
   * - top-ir-whatif
     - 39c6b0a, scratch script, data of top-route-4
     - bisque_tf
     - static IR drop of VDD with one group of layers at half resistance, for each group
     -
     -
     -
     -
     -
     -
     - top_ir.rst
   * - ci-7
     - 39c6b0a
     - both
     - CI in a clean checkout with an empty HOME, 10 of 10 checks in 35 minutes beside the top's detailed route and the tile's ECO (the mutants of the top took 34 of them)
     -
     -
     -
     -
     -
     -
     -
   * - tile-eco-1
     - 39c6b0a with flow/scripts/eco.tcl, copy of tile-route-4
     - tau_tile
     - resizer repair on the extracted tile: stopped, RSZ-0089 (no wire RC loaded)
     - -6.2 (before)
     - -17.0
     - -14.8 (before)
     -
     -
     - 3,682
     - tile_eco.rst
   * - tile-eco-2
     - as tile-eco-1
     - tau_tile
     - resizer repair inside incremental global routing: stopped, RSZ-0074 (global routes do not match the routed nets)
     -
     -
     -
     -
     -
     -
     - tile_eco.rst
   * - tile-eco-3
     - as tile-eco-1, own edits
     - tau_tile
     - SLVT swaps and delay cells: three script faults, then DPL-0033 with 500 delay cells at a 10 ps margin
     -
     -
     -
     -
     -
     -
     - tile_eco.rst
   * - tile-eco-4
     - as tile-eco-1, own edits, 5 ps margins
     - tau_tile
     - 85 SLVT swaps, 50 delay cells; detailed route of the new cells' nets with the old wires left: 269,161 violations at 30%, stopped
     -
     -
     -
     -
     -
     -
     - tile_eco.rst
   * - tile-eco-5
     - as tile-eco-4, every signal wire removed
     - tau_tile
     - 85 SLVT swaps, 50 delay cells, detailed route of the whole tile to 0 violations (1 h 40 min at 3 threads); output budgets and exchange hold met, two row inputs miss setup
     - -25.2
     - -38.8
     - -13.8
     -
     - 0
     -
     - tile_eco.rst
   * - own-checks-5
     - 39c6b0a, synthesised netlists of tile-synth and top-place-3's synthesis
     - both
     - ``make -f checks/checks.mk check-reset``: PASS on the RTL (4,938 samples), the tile's netlist (1,206) and the top's netlist (4,938)
     -
     -
     -
     -
     -
     -
     - own_checks.rst
   * - top-route-5
     - 39c6b0a, data of top-cts-5, in ``make signoff``
     - bisque_tf
     - global route with setup repair (no overflow), then detailed route to 0 violations in seven iterations (21,286 after the first), 2 h 30 min at 12 threads
     - -112.8 (global route)
     - -254.1
     - -38.1
     - 0
     - 0
     - 10,807
     - top_clock_tree.rst
   * - top-signoff-2
     - 39c6b0a, data of top-route-5 and tile-route-4, in ``make signoff``
     - bisque_tf
     - full sign-off (58 minutes at 12 jobs), FAIL: 22 checks pass; rtl, macros and clocks fail only on pending rows under which nothing fails any more; slack, electrical, IR and levels open; figures written to runs/signoff.csv
     - -50.8
     -
     - -47.5
     -
     - pass, 210 of 1,050 windows
     - 10,808
     - top_clock_tree.rst
   * - tile-eco-6
     - 7c8dcb6 script with delay cells placed at their loads, copy of tile-route-4
     - tau_tile
     - 85 SLVT swaps, 50 delay cells (farthest 12.5 um from its load), whole-tile detailed route to 0 violations; output budgets and exchange hold met, row_first to in_crossing misses setup
     - -18.5
     - -20.2
     - -13.2
     -
     - 0
     -
     - tile_eco.rst
   * - own-checks-6
     - 39c6b0a scripts, data of tile-route-4 and top-route-5
     - both
     - scan shift PASS (84 and 8 chains); flat timing FAIL (setup -58.1 ps at the scan outputs, hold -33.0 ps at FF; exchange hold +74.3 ps or more, wraps +90.7 ps or more); skew 154.3 ps FAIL; tile utilization 70.73% FAIL; top hold cells 9.72% FAIL; SLVT 18.39% and 13.79%; latency 56 cycles
     - -58.1 (flat)
     - -127.6
     - -33.0 (flat)
     -
     -
     -
     - own_checks.rst
   * - top-cts-6
     - 3ecdd6a, tile views from tile-route-4
     - bisque_tf
     - clock tree with the tile tree fed from the port, a root delay of 5 stages for the top's tree, memory feeds timed after laying; hold repair inserted 8,998 cells over 8,993 endpoints
     - +3.1
     - 0.0
     - -7.7
     -
     -
     - 10,669
     - top_clock_tree.rst
   * - top-ir-whatif-2
     - 3ecdd6a, scratch copy of the routed top of top-route-5
     - bisque_tf
     - grid rebuilt by pdngen with one setting changed, OpenROAD's drop analysis on VDD: 1.92% as routed, 1.02% with the M5 pitch halved
     -
     -
     -
     -
     -
     -
     - top_ir.rst
   * - ci-8
     - 5f42b2e
     - both
     - CI in a clean checkout with an empty HOME, 10 of 10 checks in 24 minutes beside the top's tree stage
     -
     -
     -
     -
     -
     -
     -
   * - ci-9
     - 11a21fd (branch next-pass)
     - both
     - CI in a clean checkout with an empty HOME, 10 of 10 checks in 19 minutes
     -
     -
     -
     -
     -
     -
     -
   * - tile-next-1
     - 11a21fd (branch next-pass), scratch build in a worktree beside the top's route
     - tau_tile
     - rebuilt to the final database with the scan inputs held back to 100 ps, 10 ps margins of setup and hold repair and design repair after setup repair: 0 routing violations; setup -30.6 ps at row_valid (five hold cells on its path) and -28.3 ps at west_tower_out[3]; hold -5.5 ps; not signed off
     - -30.6 (final stage)
     - -147.0
     - -5.5
     - 0
     - 0
     - 3,768
     -
   * - ci-10
     - c13d018 (branch next-pass)
     - both
     - CI in a clean checkout with an empty HOME, 10 of 10 checks in 36 minutes beside the top's detailed route
     -
     -
     -
     -
     -
     -
     -
   * - top-route-6
     - 3ecdd6a, data of top-cts-6
     - bisque_tf
     - global route with setup and then hold repair (2,144 hold cells over 2,100 endpoints, no overflow), detailed route to 0 violations in seven iterations (20,910 after the first), 2 h 17 min at 12 threads; the final stage's own extraction read -31.4 ps of setup on two scan inputs into tiles 6 and 7 and +1.1 ps of hold
     - -58.7 (global route)
     - -109.6
     - +1.7
     - 0
     - 0
     - 10,825
     - top_clock_tree.rst
   * - top-signoff-3
     - 3ecdd6a, data of top-route-6, signoff run --record
     - bisque_tf
     - SIGNOFF FAIL, 25 checks pass (DRC on 210 of 1,050 windows); slack fails on two scan inputs into tiles 6 and 7 (-30.4 ps at SS) and on the pending rows for hold and output setup, which no longer cover anything; slew 10 pins at SS (373.5 ps); IR 2.15% VDD and 1.79% VSS; levels open on the tile; 60 minutes at 12 jobs
     - -30.4
     - -52.7
     - +1.1
     -
     - 0 judged
     - 10,827
     - top_clock_tree.rst
   * - own-checks-7
     - 3ecdd6a, data of tile-route-4 and top-route-6
     - both
     - reset PASS (RTL, tile, top); scan shift PASS (84 top chains, 21,504 bits; 8 tile chains); skew 120.9 ps at SS and 109.6 ps at FF FAIL; top hold cells 9.93% FAIL; tile utilization 70.73% FAIL; SLVT 18.39% and 13.54%; latency 56 cycles; flat timing in the functional mode: at SS registers +43.8 ps setup and -14.0 ps hold, ports -124.3 ps, wraps +112.3 and +68.1 ps, exchange hold +132.9 ps or more; at FF hold -42.0 ps (TNS -8,682 ps) from the tiles' candidate outputs into the collector registers, which sign-off passes; its shift sessions had not ended when this was written
     - -124.3 (flat, ports)
     - -661.6
     - -14.0 (flat, SS)
     -
     -
     -
     - top_clock_tree.rst
   * - ci-11
     - c3ec5b5 (branch next-pass)
     - both
     - CI in a clean checkout with an empty HOME, 10 of 10 checks in 54 minutes beside the top's sign-off
     -
     -
     -
     -
     -
     -
     -
   * - ci-12
     - 08d5f0a
     - both
     - CI, 10 of 10 checks in 20 minutes; the top's function run at 3 jobs ended last, after 1,177 s
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - own-checks-8
     - c6aed66, data of tile-route-4
     - tau_tile
     - metrics PASS: utilization 61.89% on the floorplan (70.73% routed, reported), hold cells 5.87%, SLVT 18.39%; reset PASS on the RTL (4,536 samples) and the tile's synthesised and routed netlists (804 each), scan_out no longer sampled; selftest 6 of 10 cases, each failing as expected
     -
     -
     -
     -
     -
     - 3,682
     - own_checks.rst
   * - tile-route-5
     - 933743a (the tile's flow files of c3ec5b5), in a worktree at nice 19, 8 threads
     - tau_tile
     - synthesis to the final database and views: placed -0.5, after the tree +5.7 (hold -16.7 before repair), global route -17.4 (TNS -69.7, hold +4.0 after repair), detailed route 0 violations in 1 h 30 min, final +2.2 and hold -5.3 by the flow's own extraction
     - +2.2 (final)
     - 0.0
     - -5.3
     - 0
     - 0
     - 3,686
     -
   * - tile-signoff-7
     - 8aedf85, data of tile-route-5
     - tau_tile
     - full sign-off, 3 jobs beside the top's placement: OPEN, 26 checks pass; slack open on 1 exchange output (west_tower_out[3], 0.4 ps short of its 803 ps budget) and 8 east exchange inputs (east_claim_in[16], 3.5 ps of hold at FF); the scan inputs hold, their 100 ps held back by the top
     - -0.4
     - -0.4
     - -3.5
     -
     -
     - 3,686
     -
   * - top-place-4
     - 06a32b0, early tile views of tile-route-5
     - bisque_tf
     - synthesis to placement with the M5 straps at 2.7 um and the reset pin window widened (the first try stopped in the pin stage: the straps covered the 0.4 um window), ideal clocks
     - +18.0
     - 0.0
     -
     -
     -
     - 8,814
     - top_rebuild.rst
   * - top-cts-7
     - 49f7e6a, tile views of tile-route-5 from 06a32b0
     - bisque_tf
     - clock tree with -balance_levels and the scan runs ordered by clock arrival: 1,209 hold cells (8,998 in top-cts-6), three root delay stages, tile pins 228.6 to 231.0 ps against 221.7 ps wanted; the views then in use gave every bus of the tile a bus-wide clock arc with the earliest delays of the pin before it (pessimistic hold)
     - +3.0
     - 0.0
     - +2.4
     -
     -
     - 10,525
     - top_rebuild.rst
   * - top-route-7
     - 49f7e6a
     - bisque_tf
     - global route, stopped in hold repair: no overflow, setup repaired to +0.1 ps; hold repair (2,233 endpoints) reached -8.7 ps of TNS by iteration 300 and then held -12.3 ps while it added a buffer an iteration, 1,917 buffers by iteration 1,850
     - +0.1 (in repair)
     -
     - -7.9 (in repair)
     - 0
     -
     -
     - top_rebuild.rst
   * - top-pins-1
     - 3ecdd6a, data of top-route-6, scratch OpenSTA session (branch budgets)
     - bisque_tf
     - clock arrival at the eight tile clock pins at SS and FF with the 5% derate, with the tile views then in the build folder: at SS tiles 0 to 3 at 218.4 to 220.3 ps and tiles 4 to 7 at 203.0 to 204.6 ps (mid-points), 15.6 ps apart between the groups; at FF 14.0 ps apart; the early arrivals of tiles 5 to 7 agree with top-signoff-3's reports within 0.1 ps
     -
     -
     -
     -
     -
     -
     -
   * - tile-budgets-1
     - 2b1435a (branch budgets)
     - tau_tile
     - ``signoff run --only lock,design``: PARTIAL, design 14 of 14 items; lock not applicable; the SDCs are not read by these checks
     -
     -
     -
     -
     -
     -
     -
   * - tile-budgets-2
     - 2b1435a (branch budgets), placed database of the tile's build folder after global placement
     - tau_tile
     - ``signoff run --early``: PARTIAL, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3 and placement 2 of 2 items in both modes, with ideal clocks and no parasitics; slack not judged
     -
     -
     -
     -
     -
     -
     -
   * - tile-budgets-3
     - 0fa057b (branch budgets), the rebuilt tile's database and SS and FF parasitics from its later sign-off in the build folder, scratch OpenSTA session with this branch's func.sdc
     - tau_tile
     - exchange and wrap ports only: at SS output setup +16.6 ps (west_tower_out[3]), exchange input setup +15.5 ps, feedthrough +10.3 ps (49.7 of 60 ps), exchange hold +45.8 ps; at FF exchange hold +11.5 ps (east_claim_in[16]) and output hold +31.4 ps; the reference register takes one arrival in the input and the output checks alike, early in hold (141.8 ps at FF, 217.1 ps at SS) and late in setup (164.8 ps at FF, 255.2 ps at SS)
     -
     -
     -
     -
     -
     -
     -
   * - tile-budgets-4
     - 1dfde27 (branch budgets), placed database of the tile's build folder after global placement
     - tau_tile
     - ``signoff run --early`` with the exchange input minimum at -30 ps and the feedthrough at 58.5 ps: PARTIAL, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3 and placement 2 of 2 items in both modes, with ideal clocks and no parasitics; slack not judged. A scratch configuration 10 ps tighter on both figures fails sdc on the SDC's values as read, [-0.03, 0.68] ns at the exchange inputs and [0.1, 0.7045] ns at the wrap outputs; 1 ps and 0.1 ps tighter still pass
     -
     -
     -
     -
     -
     -
     -
   * - views-1
     - 94ec469 with scratch views of tile-route-4 (slow without earliest arcs, fast with the bus fault)
     - bisque_tf with tau_tile
     - check-views on top-route-6: FAIL, 52 port groups beyond 10 ps at SS and 36 at FF; cand_data's earliest arrival 114 ps late in the view at SS, cand_valid's 53 ps early at FF, the inputs' checks about 10 ps optimistic
     -
     -
     -
     -
     -
     -
     - tile_views.rst
   * - views-2
     - 2dc1b4c views.tcl with scratch views of tile-route-4
     - bisque_tf with tau_tile
     - check-views on top-route-6: FAIL, 38 groups at SS and 31 at FF; outputs within 8 ps, the inputs' medians within 10 ps; slow-driven inputs (cfg_iso, row_first, row_valid, rst_n, scan_in) and the wrap feedthrough beyond
     -
     -
     -
     -
     -
     -
     - tile_views.rst
   * - tile-signoff-8
     - de4aa66, data of tile-route-5 (built under the former budgets), judged against the new budgets
     - tau_tile
     - full sign-off, 3 jobs beside the top's tree and global route: SIGNOFF FAIL, 26 checks pass; slack fails only on its two pending rows, under which nothing fails any more (exchange inputs hold by +1.5 ps at FF against -30 ps, outputs +8.8 ps at SS against 786 ps); the rows are removed
     - +8.8
     - 0.0
     - +0.3
     -
     -
     - 3,686
     -
   * - top-cts-8
     - 2dc1b4c, tile views of tile-route-5 with the earliest arcs and derated checks
     - bisque_tf
     - clock tree again on the corrected views: the same 1,209 hold cells and slacks as top-cts-7; the tile's scan inputs 7 and 6 keep 13.9 and 18.6 ps of setup (24.9 and 29.4 ps with the former views)
     - +3.0
     - 0.0
     - +2.4
     -
     -
     - 10,525
     - top_rebuild.rst
   * - top-route-8
     - 2dc1b4c
     - bisque_tf
     - global route, stopped in hold repair: -max_iterations 500 did not end the repair, whose TNS stayed at -8.7 ps (one scan input of feeder 2) from about 540 buffers on; 1,239 buffers by iteration 1,070
     -
     -
     - -8.7 (in repair)
     - 0
     -
     -
     - top_rebuild.rst
   * - own-checks-9
     - 4df20de, metrics on the tile of tile-route-5
     - tau_tile
     - checks/metrics.sh tau_tile: PASS; hold cells 5.87% of cell area, SLVT 19.39% of cells, utilization 61.89% on the floorplan (70.81% routed, not judged)
     -
     -
     -
     -
     -
     - 3,686
     -
   * - skew-groups-1
     - 10d51f3, copies of the final netlists and SPEFs of tile-route-4 and top-route-6, one corner at a time at 2 threads
     - both
     - own skew check by clock group: FAIL at SS and FF; top flops 93.7 and 87.4 ps (80), memory clock pins 47.5 and 31.8 ps (20), all core flops 120.9 and 109.6 ps (100); each tile 45.4 and 59.0 ps (60), all tiles 62.5 and 74.3 ps (80), tile clock pins 17.2 and 15.2 ps (20) pass; tile pin pairs within the allowances, worst 35.6 ps at SS and 31.0 ps at FF between tiles 7 and 0; selftest cases skew-budget and skew-allowance fail as expected
     -
     -
     -
     -
     -
     -
     - own_checks.rst
   * - tile-signoff-9
     - 4df20de, data of tile-route-5 (built under the former budgets), judged against the new budgets
     - tau_tile
     - full sign-off, 3 jobs beside the top's global route: SIGNOFF PASS, 27 checks pass (DRC on 36 of the die's 66 windows); setup +8.8 ps at SS (exchange outputs against 786 ps), hold +0.3 ps at FF, exchange inputs +1.5 ps against -30 ps
     - +8.8
     - 0.0
     - +0.3
     -
     - 0
     - 3,686
     -
   * - top-route-9
     - 9ec3af9 (hold repair capped at 1.5% buffers), run by the stage commands without make's tile chain
     - bisque_tf
     - global route: no overflow; before repair -63.9 ps (TNS -543.1), hold -22.0 ps; after repair setup +0.1 ps, hold -8.7 ps (one scan input of feeder 2 that repair could not mend), 986 hold buffers until the cap (RSZ-0060); detailed routing was stopped after track assignment to rebuild the tile on the new budgets
     - +0.1
     - 0.0
     - -8.7
     - 0
     -
     - 10,593
     - top_rebuild.rst
   * - ci-13
     - 9ea9428, clean clone, empty HOME
     - both
     - CI (.ci/run): 10 of 10 checks pass in 24 min 48 s, niced beside the top's global route (12 threads) and the tile's sign-off (3 jobs); an earlier start of the same commit was stopped when the tile placement it ran was killed by mistake
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - slew-1
     - 94ec469, routed top of top-route-6 with its sign-off parasitics (SS), scratch OpenROAD session
     - bisque_tf
     - slew of the cfg_iso net of place2970: driver 263 ps (rise) in the flow's placement estimate and 291 ps with the SPEF, against the BUFx2's 320 ps limit; its three tile pins 318 to 407 ps by the estimate and 317 to 348 ps by the SPEF, with no limit, because the tile's view gives its inputs no max_transition
     -
     -
     -
     -
     -
     -
     -
   * - slew-2
     - 653a7b0, routed tile of tile-route-5 with its view parasitics, scratch OpenROAD session at SS and FF
     - tau_tile
     - slack of every input from the clock port with the tile's derates, at input slews of 0, 25, 50, 75, 100 and 150 ps: at SS setup loses 7.1 ps (median, 9.6 ps at most) at 25 ps, 22.4 ps (31.7) at 100 ps and 29.8 ps (42.5) at 150 ps, and hold gains 6.9, 18.1 and 22.6 ps (median); at FF setup loses 6.0, 16.9 and 22.6 ps (median)
     -
     -
     -
     -
     -
     -
     - tile_views.rst
   * - views-3
     - trial of views.tcl with input-slew tables (not committed), scratch views of tile-route-4
     - bisque_tf with tau_tile
     - check-views on top-route-6 at SS: FAIL, 32 groups beyond 10 ps (38 in views-2); cfg_iso setup -7.9 and hold -53.9 ps (median; +54.4 and -104.3 in views-2), but row_data hold +11.3 ps optimistic (-3.6 in views-2) and scan_in hold +39.0 ps beyond the table; the trial was not taken
     -
     -
     -
     -
     -
     -
     - tile_views.rst
   * - tile-route-6
     - 64b03f6 (the new budgets; synthesis to pins unchanged from tile-route-5)
     - tau_tile
     - synthesis to the final database on the re-derived budgets, 8 threads: placed -0.3, after the tree +8.1 and hold +2.6 (1,315 hold cells), global route -5.4 before and +7.2 after repair (hold +4.4, 84 hold cells), no overflow, detailed route 0 violations in 30 min, final +2.8 and hold +0.3 by the flow's own extraction
     - +2.8 (final)
     - 0.0
     - +0.3
     - 0
     - 0
     - 3,666
     -
   * - own-checks-10
     - 64b03f6, metrics on the tile of tile-route-6
     - tau_tile
     - checks/metrics.sh tau_tile: PASS; hold cells 5.48% of cell area, SLVT 18.44% of cells, utilization 61.89% on the floorplan (70.43% routed, not judged); scan shift of the routed netlist PASS (8 chains, 2,048 bits); four-state reset of the routed netlist PASS (804 output samples)
     -
     -
     -
     -
     -
     - 3,666
     -
   * - ci-14
     - 6432f00, clean clone, empty HOME
     - both
     - CI (.ci/run): 10 of 10 checks pass in 15 min 18 s, niced beside the tile's detailed route and views (8 threads) and its sign-off (6 jobs)
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - tile-signoff-10
     - b591c71, data of tile-route-6
     - tau_tile
     - full sign-off, 6 jobs: SIGNOFF PASS, 27 checks pass (DRC on the drawn windows, LVS by tracing); setup +0.3 ps at SS (east_tower_out[1] against its 786 ps budget), hold +2.0 ps at FF; power 2.97 mW
     - +0.3
     - 0.0
     - +2.0
     -
     - 0
     - 3,666
     -
   * - tile-route-7
     - 57bde55 from an empty build folder; its stages' inputs are those of 7fab6ca
     - tau_tile
     - final database and views: the same global route as tile-route-6 (+7.2 ps after repair, -5.4 ps before, hold +4.4 ps), detailed route in 30 min at 8 threads, views with the 60 ps input slew limit (320 ps on the wrap inputs)
     - +7.2
     - 0.0
     - +4.4
     - 0
     - 0
     - 3,666
     - clean_build.rst
   * - top-place-5
     - 4cbb70a
     - bisque_tf
     - detailed placement with the 60 ps limit on every tile input: 59 slew nets repaired with 342 buffers; the hooks of both end tiles buffered in the feeder band, 155 to 164 ps at tile 7's wrap_west_in[48] to [50]
     - +9.3
     - 0.0
     -
     -
     -
     -
     - clean_build.rst
   * - top-place-6
     - 266fade before its views change (rows kept east of tile 7)
     - bisque_tf
     - detailed placement: 49 slew nets, 327 buffers; east hook clean, west hook detours up to 175 ps at tile 0's wrap_east_in[53]
     - +6.9
     - 0.0
     -
     -
     -
     -
     - clean_build.rst
   * - top-place-7
     - 266fade
     - bisque_tf
     - detailed placement with the wrap inputs at 320 ps: 19 slew nets, 301 buffers; every tile input at most 59.7 ps (estimated wires)
     - +11.7
     - 0.0
     -
     -
     -
     - 8,939
     - clean_build.rst
   * - ci-15
     - 266fade, clean clone, empty HOME
     - both
     - CI: 10 of 10 checks pass in 10 min 14 s, niced beside the top's placement at 12 threads
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - tile-signoff-11
     - 7fab6ca, inside make signoff, data of tile-route-7
     - tau_tile
     - full sign-off, 3 jobs beside the top's tree and global route: SIGNOFF PASS, 27 checks pass; setup +1.6 ps at SS, hold +1.2 ps at FF; power 2.97 mW
     - +1.6
     - 0.0
     - +1.2
     -
     - 0
     - 3,666
     -
   * - top-cts-9
     - 7fab6ca, inside make signoff
     - bisque_tf
     - clock tree: 4 root delay stages, tile clock pins 228.7 to 231.1 ps against 222.1 ps wanted; 6,806 hold misses (worst -82.2 ps, TNS -108.4 ns at the feeders' word registers) took 7,558 hold cells, because the ungated register tree reached its flops about 85 ps after the gated branches at FF
     - +7.3
     - 0.0
     - +2.0
     -
     -
     - 10,663
     - clean_build.rst
   * - top-route-10
     - 7fab6ca, inside make signoff
     - bisque_tf
     - global route: no overflow; before repair -78.7 ps (TNS -891.0 ps), hold -39.8 ps; after repair setup +2.8 ps, hold -26.5 ps with 1,023 hold buffers until the cap (RSZ-0060), about 20 endpoints left below 0, the worst on scan inputs from feeder 1 into feeder 0. Detailed routing left 24,659 violations after its first pass (40 min) and was stopped 28 min into the second, at 15,047, with ``make signoff``
     - +2.8
     - 0.0
     - -26.5
     - 0
     -
     - 10,739
     - clean_build.rst
   * - cts-try-1
     - 7fab6ca with the register tree's delay buffers removed, scratch copy of top-place-7
     - bisque_tf
     - clock tree trial, stopped at hold repair: root delay 6 stages, 9,441 hold misses (worst -94.6 ps, TNS -148.2 ns) against 6,806 (-82.2 ps) in top-cts-9
     -
     -
     - -94.6
     -
     -
     -
     - clean_build.rst
   * - cts-try-2
     - 1651acb, scratch copy of top-place-7
     - bisque_tf
     - clock tree with the early clock gates delayed to the ungated flops' mean (46 gates): gated groups' means 332.1 to 374.7 ps at FF (312.8 to 375.5 in top-cts-9), tile pins within 1.1 ps of the wanted arrival; 7,081 hold misses (worst -66.0 ps, TNS -88.8 ns) took 7,404 hold cells; not routed
     - +4.4
     - 0.0
     - +0.2
     -
     -
     - 10,650
     - clean_build.rst
   * - ci-16
     - b22245a, clean clone, empty HOME
     - both
     - CI: 10 of 10 checks pass in 10 min 46 s, niced beside the top's tree stage at 12 threads
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - top-cts-10
     - 0b66c4f
     - bisque_tf
     - clock tree with the early clock gates delayed: the same as cts-try-2 (7,081 hold misses, worst -66.0 ps, 7,404 hold cells; tile pins within 1.1 ps of the wanted arrival)
     - +4.4
     - 0.0
     - +0.2
     -
     -
     - 10,650
     - clean_build.rst
   * - top-route-11
     - 0b66c4f, make top-route, stopped when detailed routing began
     - bisque_tf
     - global route: no overflow; before repair -93.7 ps (TNS -318.6 ps), hold -48.9 ps; hold repair at the 3% cap (2,041 buffers, RSZ-0060) with TNS flat from about 1,600 buffers, worst hold -7.6 ps at FF after the last repairs on scan inputs of feeder 2; setup -6.8 ps at scan_in[76] into tile 7
     - -6.8
     - -6.8
     - -7.6
     - 0
     -
     - 10,804
     - clean_build.rst
   * - cts-try-3
     - 90e7ef8 with a trial scan order that was not committed (all of a chain's middle registers by gate, latest gate first), scratch copy of top-place-7 at 3 threads
     - bisque_tf
     - clock tree: 1,078 steps between gates, chains 157.8 mm with steps up to 479.8 um, 880 slew buffers in 361 nets; 4,586 hold misses took 4,917 hold cells (4.71% of cell area); not routed
     - +4.6
     - 0.0
     - +1.0
     -
     -
     - 10,649
     - top_hold_cells.rst
   * - cts-try-4
     - d45d6c4, scratch copy of top-place-7 at 3 threads
     - bisque_tf
     - clock tree with each chain ordered by gate out and back along its strip: 1,227 steps between gates, chains 59.1 mm, 9 slew buffers; 5,172 hold misses took 5,389 hold cells (5.27% of cell area, 7.10% in top-cts-10)
     - +4.5
     - 0.0
     - +1.5
     -
     -
     - 10,443
     - top_hold_cells.rst
   * - route-try-4
     - d45d6c4, scratch copy of cts-try-4 at 3 threads
     - bisque_tf
     - global route with repair, no overflow: setup -150.9 ps before repair and -3.8 ps after (scan_in[75] to u_tile_6/scan_in[7], one endpoint); hold -28.5 ps before, +7.8 ps after with 1,799 hold buffers, the repair ending at its 10 ps margin; hold cells 7,188 in all, 6.44% of cell area (9,445 and 8.37% in top-route-11); not routed in detail
     - -3.8
     - -3.8
     - +7.8
     - 0
     -
     - 10,577
     - top_hold_cells.rst
   * - cts-try-5
     - d45d6c4 with a trial change that was not committed (chains ordered after the gate delays are laid, and the groups of each 30 um column from the latest clock arrival to the earliest), scratch copy of top-place-7 at 3 threads
     - bisque_tf
     - clock tree: 1,218 steps between gates, chains 64.2 mm; 5,019 hold misses took 5,316 hold cells (5.20% of cell area, 5.27% in cts-try-4); three in four steps from one gate into another still need hold cells, so the order was not taken
     - +4.6
     - 0.0
     - +0.6
     -
     -
     - 10,435
     - top_hold_cells.rst
   * - top-route-12
     - 0b66c4f, the detailed-route stage of make top-route on the global route of top-route-11 (the stage's command run directly, since 2285fa9 changed the tree script's text only)
     - bisque_tf
     - detailed route to 0 violations in six iterations (24,413 after the first, 3,595, 2,445, 110, 6, 0), 2 h 33 min at 12 threads (2 h 41 min with pin access); then make top-eco (no SLVT swap needed) and make top-final: the final stage's own extraction reads setup +33.0 ps at SS and hold -16.2 ps at FF (u_feeder_4/read_row[44] to u_feeder_6/row_data[53]/SI; scan_in[38] into tile 2 at -13.9 ps), which the swap-only ECO does not mend
     - +33.0
     - 0.0
     - -16.2
     - 0
     - 0
     - 10,804
     - clean_build.rst
   * - top-signoff-4
     - 0b66c4f, data of top-route-12 (its final database written by the ECO stage after extraction), signoff run --record
     - bisque_tf
     - SIGNOFF FAIL, 22 checks pass; slack fails on hold only (61 of 35,434 endpoints at FF, worst -16.2 ps, u_feeder_4/read_row[44] to u_feeder_6/row_data[53]/SI; setup +35.5 ps passes, so the pending setup row covers nothing); routing (Corner_Spacing on M2 to M6, 5,923 markers, and end-of-line rules) and drc (V1.M2.EN.2 33,421, M3.S.6 2,915, M2.S.6 410 and three more rules on 210 of 1,050 windows) and lvs (9 wires missing from the GDS) fail on a database that had lost the router's patch shapes; clocks: one clock pin at 72.4 ps of slew at TT (u_feeder_1/u_odd.error_words); open: electrical (11 pins over 320 ps at SS, worst 359.2 ps) and IR (VDD 1.89%, VSS passes); 65.60 mW; 74 minutes at 12 jobs
     - +35.5
     - 0.0
     - -16.2
     -
     - fail
     - 10,806
     - clean_build.rst
   * - own-checks-11
     - 0b66c4f, make own-checks CHECK_STAGE=final on tile-route-7 and top-route-12
     - both
     - reset and scan shift pass at both levels (84 top chains, 21,504 bits); flat timing fails on hold: -23.9 ps at FF in the functional mode (TNS -301.5 ps, registers -16.2 ps), -4.2 ps at SS, -14.5 ps at FF in shift mode; the wraps meet setup at SS (+179.4 ps west, +172.7 ps east) and every exchange path meets hold at FF (+66.2 ps at least); skew over all core flops 110.9 ps at SS (fails) and 75.8 ps at FF, top flops 94.0 and 62.2 ps, memory clock pins 38.3 and 28.2 ps, tile clock pins 9.3 and 8.9 ps; views beyond 10 ps on most port groups; hold cells 8.37% of the top's cell area (fails); tile metrics and latency (56 cycles) pass
     -
     -
     - -23.9
     -
     -
     -
     - clean_build.rst
   * - eco-try-1
     - 58ca28d with a trial ECO_REROUTE=nets mode that was not committed (only the new cells' nets rerouted), scratch copy of top-route-12 at 4 threads
     - bisque_tf
     - 158 delay cells on 306 nets placed; stopped during the detailed route's pin access, once the trial was seen to keep every other net's wires from a database whose patch shapes its own extraction had dropped
     -
     -
     -
     -
     -
     -
     - clean_build.rst
   * - ci-17
     - 03c4633, clean clone, empty HOME
     - both
     - CI: 10 of 10 checks pass in 12 min, niced beside the top's final stage and sign-off
     -
     -
     -
     -
     -
     -
     - ci_time.rst
   * - top-signoff-5
     - 7094d7a, data of top-route-12 with the ECO and final stages of 8810214 (swaps applied to a fresh read of the routed database), signoff run --record
     - bisque_tf
     - SIGNOFF OPEN (not signed off), 25 checks pass, DRC (210 of 1,050 windows), routing and LVS among them; open under signoff/pending: slack on hold (61 of 35,434 endpoints at FF, worst -16.2 ps; setup +35.5 ps), electrical (11 pins over 320 ps at SS, worst 359.2 ps), clocks (one clock pin at 72.4 ps at TT) and IR (VDD 1.89%, VSS passes); 65.60 mW; about 60 minutes at 12 jobs beside CI
     - +35.5
     - 0.0
     - -16.2
     -
     - 0
     - 10,806
     - clean_build.rst
   * - ci-18
     - 2f5c4a5, clean clone, empty HOME
     - both
     - CI: 10 of 10 checks pass in 10 min on an idle machine
     -
     -
     -
     -
     -
     -
     - ci_time.rst

Records
-------

- lanes.rst: choice of ``LANES`` from the first synthesis at both values
- feeder_cycle.rst: the write skid at every stream phase and read phase
- bench_displaced_marker.rst: the testbench model after the displaced-marker change
- mutants_baseline.rst: the register file rewritten for the mutation flow,
  and the surviving mutants
- tile_backend.rst: the tile's first pass through the clock tree, routing and
  sign-off
- exchange_hold.rst: why the exchange inputs miss hold, what was tried, the
  study with the balanced tile tree, and the routed tile with its fix
- own_checks.rst: the first runs of the project's own checks, and their faults
- port_buffers.rst: a scratch trial of port buffers in the tile
- top_clock_tree.rst: the top's tree, its tile clock tree, where its hold
  misses lie and the scan order by clock leaf
- top_ir.rst: where the top's static IR drop comes from, by layer group
- tile_eco.rst: the timing ECO on the routed tile, its failed first tries and
  its result
- ci_time.rst: where the time of CI goes, and the jobs of its parallel runs
- clean_build.rst: the rebuild of both levels from an empty build folder, the
  slew limit at the tile pins, the top's hold cells by clock gate, and the
  trials of the top's tree
- signoff.csv: the figures of the last recorded sign-off run of each level,
  written by ``signoff run --record`` (``make signoff SIGNOFF_FLAGS=--record``)
- top_hold_cells.rst: where the top's hold cells stand, by the pin each
  serves and by scan step, and the scan order by clock gate (cts-try-3,
  cts-try-4)
