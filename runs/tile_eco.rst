Timing ECO on the routed tile
=============================

Runs tile-eco-1 to tile-eco-6, on a copy of the routed tile of run
tile-route-4 (commit 33b3b24), with the script flow/scripts/eco.tcl in its
successive forms. The copy and the script's trials ran beside the top's build
at 3 threads.

Starting point
--------------

Sign-off of the routed tile (runs tile-signoff-5 and tile-signoff-6) leaves
slack open:

- hold at FF misses on 11 endpoints: scan_in[1] to [3] into their first scan
  flops' SI by up to 14.3 ps, and 8 east exchange inputs by up to 4.1 ps;
- output setup at SS misses on 11 exchange outputs by up to 8.7 ps
  (west_tower_out[1] from its link register).

The ECO's own extraction of the routed tile (extract_layout, both corners)
gave -6.2 ps of setup and -14.8 ps of hold, against sign-off's -8.7 and
-14.3.

Tries
-----

tile-eco-1
   The resizer's repair_timing after reading the SPEF stopped with RSZ-0089:
   the session had no wire RC for the cells that repair would add. The script
   now loads the platform's wire RC before any repair.

tile-eco-2
   repair_timing inside global_route -start_incremental stopped with
   RSZ-0074 ("Failed to build tree from global routes for pin
   u_east_claim_link.link_out[16]/QN ... found route to 1 pins, expected 2"):
   the resizer estimates from the global routes, which no longer match nets
   that antenna repair and detailed routing changed. The script was rewritten
   to make its own edits: SLVT swaps for setup, delay cells for hold.

tile-eco-3
   Three faults of the script itself: a cell looked up by its escaped STA name
   came back NULL; reading a path's property after a second path search
   crashed OpenSTA (the search frees the first one's paths); and the delay
   cells, which insert_buffer names with a number appended, were then locked
   with the old cells, so that detailed placement could not legalise them
   (DPL-0033, 500 cells off the site grid). Each was fixed. With a hold margin
   of 10 ps the ECO wanted 500 delay cells; the margin is now 5 ps.

tile-eco-4
   85 cells on 8 output paths swapped to SLVT (a second round found nothing
   left to swap), 50 delay cells. Hold could not be restored at the three
   scan inputs, whose setup slack at SS in the functional mode (28 to 35 ps)
   is smaller than the slow-corner delay of the smallest delay cell (30 ps).
   The wires of the new cells' 100 nets were removed and the detailed router
   started: its first pass held the old wires of every other net as
   obstacles and reported 269,161 violations at 30% of the die, against
   1,269 in the tile's first routing. The run was stopped.

tile-eco-5
   The same edits, then every signal wire removed and the tile routed again
   from the guides: 0 violations after the router's iterations, 1 h 40 min at
   3 threads with pin access. The ECO's extraction afterwards:

   .. list-table::
      :header-rows: 1

      * - Check
        - Before
        - After
      * - Worst setup at SS
        - -6.2 ps (west_tower_out[1], output budget)
        - -25.2 ps (row_valid to u_row_input.next_index[0])
      * - Worst output setup at SS
        - -6.2 ps
        - +2.6 ps
      * - Worst hold at FF, shift mode
        - -14.8 ps (scan_in[1])
        - -13.8 ps (scan_in[2]); every exchange input +2.7 ps or more

   The output budgets and the exchange inputs now hold, but two row inputs
   miss setup. The delay cell put before u_row_input.next_index[0]/D found its
   legal site far from the flop, with every old cell locked, and drove
   5.7 fF with a slew of 99 ps: 76.8 ps at SS in place of about 30.

tile-eco-6
   As tile-eco-5, with each delay cell inserted at its load's location
   before legalising (the farthest then stood 12.5 um from its load). Worst
   setup -18.5 ps (row_first to u_row_input.in_crossing/D, where an HB2xp67
   went in against an estimated 45 ps at SS and 50.1 ps of setup slack),
   -1.7 ps at input_index[1]; output budgets +1.4 ps or more; hold -13.2 ps,
   only at the three scan inputs, every exchange input +1.4 ps or more. The
   fixed table of delay-cell delays is too coarse where setup is tight: the
   cell's delay at SS with its real load has to be timed before it is kept.

Finding
-------

The ECO script mends the output budgets by SLVT swaps and the exchange hold by
delay cells, but it does not yet time a delay cell with its real load before
keeping it, and a whole new detailed route of the tile takes as long as the
first one. It is not part of
the flow's chain; flow/scripts/eco.tcl and ``make tile-eco`` run it on the
tile's routed database, and the tile's final stage still reads the detailed
route.

The scan-input hold misses need more than a cell on the routed tile: the
functional mode times scan_in against 700 ps of input delay at 941 ps, while
the shift mode runs at 5 ns, and the first scan flops are clocked 62 ps after
the tile's mean at FF. Either the functional scan budget or the first flops'
clocks have to change.
