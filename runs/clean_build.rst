Clean rebuild with a slew limit at the tile pins
================================================

Runs tile-route-7, top-place-5 to top-place-7 and the runs after them
rebuild both levels from an empty build folder on a new machine. The tile's
flow is that of tile-route-6, and the tile came out the same: at global
route +7.2 ps of setup after repair (-5.4 ps before) and +4.4 ps of hold, as
in tile-route-6, and its detailed route took 30 minutes at 8 threads.

Slew limit at the tile pins
---------------------------

The tile's views gave its inputs no ``max_transition``, so the top's repair
never limited the slew at a tile pin, and the views' scalar input checks,
which are written for an ideal input slew, timed a slow-driven pin
optimistically for setup (runs/tile_views.rst). The views now give every
input that has a setup or hold check a limit of 60 ps, and each scalar check
is the worse of the check at an ideal slew and at 60 ps. At SS the checks
move by 22 to 32 ps for 100 ps of input slew (run slew-2), so the limit
bounds the pessimism on a fast-driven pin to about 20 ps, and no slew that
passes the limit is timed optimistically.

The first placement with the limit (top-place-5) repaired 59 nets with 342
buffers and left setup at +9.3 ps. The script of the top's timing ECO, run
on that placement with estimated wires, listed the tile inputs at their
limit. Most sat just under it, but the hooks at both end tiles did not:

.. code-block:: text

   ECO: wire8385 to SLVT for 155.1 ps at u_tile_7/wrap_west_in[48]
   ECO: wire8387 to SLVT for 164.4 ps at u_tile_7/wrap_west_in[50]

The repair had buffered the east hook from ``east_claim_out[16]`` back into
``wrap_west_in[48]`` of tile 7, but with no row beside the tile the buffers
stood in the feeder band at y = 97 um, and the wire to the pin at y = 195 um
ran about 100 um down and back. The macro stage now keeps the rows east of
the last tile, outside its halo. The next placement (top-place-6) repaired
49 nets with 327 buffers and left setup at +6.9 ps, with the east hook
clean, but the same detour appeared at the west hook, where the 4.32 um
between the die edge and tile 0 holds no row:

.. code-block:: text

   ECO: wire8326 to SLVT for 152.3 ps at u_tile_0/wrap_east_in[47]
   ECO: wire8332 to SLVT for 175.1 ps at u_tile_0/wrap_east_in[53]

The wrap inputs have no setup or hold check in the view, only the
feedthrough arc to the wrap outputs, and the wrap is judged by flat timing.
They now keep the 320 ps limit of the library cells behind them, so that the
repair leaves the hooks as direct wires, as in every earlier top. The views
of the routed tile carry 275 pins at 60 ps and 110 at 320 ps.

Timing ECO of the top
---------------------

The top's chain now runs ``top-eco`` between detailed routing and the final
stage, and the final database is built from the ECO's. The stage swaps to
SLVT the cells of every path within 5 ps of a setup miss at SS, and the
driver of every tile input within 2 ps of its slew limit. Both keep every
footprint, so no wire changes and no new route is needed. A hold miss is
reported but not mended, because a delay cell needs a new detailed route of
the top, about two hours.

Tile sign-off
-------------

Inside ``make signoff`` at commit 7fab6ca the tile's sign-off ran at 3 jobs
beside the top's tree and global route and gave SIGNOFF PASS with 27 checks
(tile-signoff-11). Detailed routing did not repeat tile-route-6 exactly: the
wire length is 111,763 um against 111,771 um, setup +1.6 ps against +0.3 ps
and hold +1.2 ps against +2.0 ps.

Clock tree and global route of the top
--------------------------------------

The tree stage (top-cts-9) chose four stages of root delay where top-cts-8
chose three, and its hold repair needed 7,558 cells against 1,209. The
worst of the 6,806 misses were tower inputs into the feeders' word
registers:

.. code-block:: text

   [INFO RSZ-0046] Found 6806 endpoints with hold violations.
           0 |  0 |    0 | 0 | +0.0% | -82.222 | -108398.852 | u_feeder_4/u_even.word[36]$_DFF_P_/D
       final |  6 | 7558 | 0 | +1.2% |   6.000 |       0.000 | u_feeder_4/row_data[124]$_DFF_P_/D

At FF the input's budget counts from the mean register clock, which the
gated low-half registers of the same feeder reach at 276.5 ps, through
``delaybuf_13`` to ``delaybuf_17`` and a clock gate. The word registers hang
on the ungated register tree, which the tree builder put behind four delay
buffers of its own (``delaybuf_38`` to ``delaybuf_41``, about 65 ps) and six
levels of BUFx24, and they see the clock at 362.0 ps. The tree builder
balances the register tree against the tree that holds the clock gates up to
the gates' clock pins, not to the registers behind them, so the gated
registers come out about 85 ps early. That spread also misses the top
flops' skew budget of 80 ps. The fix belongs in the tree stage.

One attempt at it ran on a copy of the placed top at 3 threads beside the
detailed route (run cts-try-1, not in the flow): the four delay buffers
ahead of the register tree were taken out right after the tree builder. The
root delay then grew from four stages to six to keep the tiles' lead, and
hold got worse, not better:

.. code-block:: text

   Removed 4 delay buffers ahead of the register tree
   Root delay of 6 stages
   [INFO RSZ-0046] Found 9441 endpoints with hold violations.
           0 |  0 |    0 | 0 | +0.0% | -94.629 | -148245.016 | u_feeder_3/read_row[58]$_DFF_P_/SI

The run was stopped there. The branches of top-cts-9 were then measured one
by one, at FF on the tree stage's database with estimated wires (latest
arrival at each clock pin, 5% late derate):

.. list-table::
   :header-rows: 1

   * - Clock pins of the core clock
     - Count
     - Mean arrival at FF
     - Range
   * - Behind the 93 clock gates, by gate
     - 64 to 256 a gate
     - 312.8 to 375.5 ps
     - within 10 ps in each gate
   * - Ungated
     - 4,411
     - 345.7 ps
     - 320 to 373 ps

The entry gates of feeder 7 lead at 313 ps and those of feeder 2 trail at
375 ps. The hold of a tower input counts from the early arrival of the
reference register (276.5 ps at FF), against the late arrival of its
capture register (362.0 ps), so on an insertion delay of about 320 ps the
5% derates alone take about 32 ps of the 85 ps. A tree for the top
therefore has to cut the insertion delay as well as match the gated
branches to each other.

The hold cells of top-cts-9, sorted by the pin that each chain of them ends
at, show where the rest comes from:

.. list-table::
   :header-rows: 1

   * - Where the hold cells end
     - Cells
     - Area (um2)
   * - Scan inputs of the feeders' entry registers (``g_entry``)
     - 2,359
     - 240.8
   * - Tower inputs, through their port buffers and into the word registers
     - 2,097
     - 214.0
   * - Logic ahead of the alignment buffers and row queues (``OA21``,
       ``AO21`` and others)
     - 840
     - 85.7
   * - Row data registers
     - 246
     - 25.1
   * - Other scan inputs, and mixed
     - 623
     - 63.0
   * - All cells named as hold cells
     - 6,165
     - 628.4

The database holds 6,165 cells whose names mark them as hold cells, against
the 7,558 that the repair reported, and the difference was not traced. The
scan inputs of the entry registers take the largest share. The chains
are ordered by clock leaf after the tree, but a chain still steps between
the entry registers of different gates, whose clocks differ by up to 60 ps.

A second trial (cts-try-2, on the same placement) delays every clock gate
whose registers lead the ungated flops by more than 5 ps, with a chain of
``BUFx4f`` at the gate's clock pin, sized at 15 ps a stage and then by the
measured stage delay:

.. code-block:: text

   Ungated flops at 432.0 ps, 46 clock gates earlier by more than 5 ps
     pass 0: delayed gates' flops at 422.0 to 437.9 ps
     pass 1: delayed gates' flops at 425.4 to 441.1 ps
   Root delay of 4 stages
   Tile clock pins at 228.7 to 231.1 ps, 230.5 ps wanted
   [INFO RSZ-0046] Found 7081 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7404 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - top-cts-9
     - cts-try-2
   * - Gated groups' mean arrival at FF
     - 312.8 to 375.5 ps
     - 332.1 to 374.7 ps
   * - Tile clock pins against the wanted arrival
     - 9.0 ps late
     - 0.6 ps late
   * - Worst hold / TNS before repair
     - -82.2 ps / -108.4 ns
     - -66.0 ps / -88.8 ns
   * - Hold cells
     - 7,558
     - 7,404
   * - Setup / hold after repair
     - +7.3 / +2.0 ps
     - +4.4 / +0.2 ps

The step is in the top's tree stage from commit 1651acb on. It aligns the
early gates but not the late ones (the entry gates of feeder 2 stay about
30 ps after the ungated mean), and it moves the hold cells little, because
most of them lie on the scan steps between gates and on the tower inputs.
The trial was not routed.

Global routing (top-route-10) had no overflow. Setup repair took the worst
slack from -78.7 ps to +2.8 ps, and hold repair stopped at its cap of 1.5%
of the instances (1,023 buffers, RSZ-0060) with about 20 endpoints still
below zero at FF:

.. code-block:: text

   u_feeder_1/u_even.low_half[3]$_DFF_P_/QN    u_feeder_0/u_odd.g_entry[0].stored[24]$_DFF_P_/SI   -26.48
   u_feeder_1/u_odd.g_entry[1].stored[27]$_DFF_P_/QN  u_feeder_0/u_odd.g_entry[0].stored[132]$_DFF_P_/SI  -23.36
   u_feeder_0/u_odd.low_half[33]$_DFF_P_/QN    u_feeder_0/u_odd.g_entry[0].stored[33]$_DFF_P_/D    -16.61

The cap was set after top-route-7 and top-route-8, whose repair stopped
gaining after about 500 buffers. Here the total still fell when the cap was
reached (-1,308.8 ps at 310 iterations). Detailed routing went on at first,
although the swap-only ECO cannot mend hold, so this top was expected to
miss hold at sign-off. Its first pass left 24,659 violations after about
40 minutes (18,384 in top-route-6), and the second was half done after
28 minutes, so the route was stopped there to try a new tree instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-8 / top-route-9
     - top-cts-9 / top-route-10
   * - Root delay stages
     - 3
     - 4
   * - Hold cells, tree stage
     - 1,209
     - 7,558
   * - Setup / hold after the tree
     - +3.0 / +2.4 ps
     - +7.3 / +2.0 ps
   * - Setup before / after repair, global route
     - -63.9 / +0.1 ps
     - -78.7 / +2.8 ps
   * - Hold after repair, global route
     - -8.7 ps, 986 hold buffers
     - -26.5 ps, 1,023 hold buffers
   * - Cell area after global route
     - 10,593 um2
     - 10,739 um2

Global route with the aligned gates
-----------------------------------

With the gate delays in the tree stage (top-cts-10, the same as cts-try-2)
and the hold repair's cap raised from 1.5% to 3% of the instances,
``make top-route`` ran to global route (top-route-11) and was stopped when
detailed routing began, since the route of top-route-10 had shown it to
take some hours. The repair's total fell fast up to about 750 buffers, where
every miss was already within the 10 ps margin, and slowly after that:

.. code-block:: text

        670 |  0 |  753 | 0 | +0.1% | -8.567 | -22.854 | u_feeder_0/u_even.g_entry[0].stored[39]$_DFF_P_/SI
       1730 |  0 | 1584 | 0 | +0.2% | -4.964 |  -6.436 | u_feeder_2/u_even.g_entry[3].stored[116]$_DFF_P_/SI
      final |  0 | 2041 | 0 | +0.2% | -4.964 |  -6.436 | u_feeder_2/u_even.g_entry[3].stored[116]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The buffers after about 750 gained nothing at sign-off's margin of zero, so
the cap of 3% costs about 1,300 hold cells on this tree. The setup repair
and slew repair after the hold repair then left four scan inputs of feeders
0 and 2 below zero again (worst -7.6 ps), and one scan input into tile 7 at
-6.8 ps of setup, whose check in the view is taken at the 60 ps slew limit.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-10
     - top-route-11
   * - Setup before / after repair
     - -78.7 / +2.8 ps
     - -93.7 / -6.8 ps
   * - Hold before / after repair
     - -39.8 / -26.5 ps
     - -48.9 / -7.6 ps
   * - Hold cells, tree stage and global route
     - 7,558 and 1,023
     - 7,404 and 2,041
   * - Cell area after global route
     - 10,739 um2
     - 10,804 um2

Neither top was routed in detail, so neither has a sign-off run.

Detailed route and sign-off of the top with aligned clock gates
---------------------------------------------------------------

The detailed-route stage of ``make top-route`` ran on the global route of
top-route-11 (top-route-12). Its command was run directly: commit 2285fa9,
after top-cts-10 was built, rewrote the tree script's chain procedure
without changing what it lays, so the stamp of the tree stage no longer
matched and ``make`` would have built the tree again. The ECO, final stage,
sign-off and own checks then ran from a checkout of 0b66c4f, whose files
match the stamps.

The router took six iterations and 2 h 33 min at 12 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24413.   (iteration 0, 43 min 53 s)
   [INFO DRT-0199]   Number of violations = 3595.    (iteration 1, 50 min 47 s)
   [INFO DRT-0199]   Number of violations = 2445.    (iteration 2, 32 min 56 s)
   [INFO DRT-0199]   Number of violations = 110.     (iteration 3, 19 min 52 s)
   [INFO DRT-0199]   Number of violations = 6.       (iteration 4, 5 min 0 s)
   [INFO DRT-0199]   Number of violations = 0.

Setup improved by about 40 ps from the global-route estimate (+33.0 ps by
the ECO stage's extraction), and hold at FF fell from -7.6 ps to -16.2 ps.
The swap-only ECO found nothing to swap and cannot mend hold.

Sign-off (top-signoff-4) gave SIGNOFF FAIL with 22 checks passing:

.. code-block:: text

   FAIL  slack        fail hold/func/FF: -0.016195 ns (at least 0), u_feeder_4/read_row[44]$_DFF_P_/QN
                      to u_feeder_6/row_data[53]$_DFF_P_/SI; 61 of 35434 endpoints miss, by 0.2032 ns in all
                      fail pending/setup/*: nothing fails under the pending row bisque_tf:slack:setup/*
   FAIL  routing      fail rules/Corner_Spacing/M3: 4072 ...
   FAIL  drc          fail rule/V1.M2.EN.2: 33421 of 'enclosure of V1 by M2 on one side : 5nm' ...
                      fail rule/M3.S.6: 2915 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  lvs          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   FAIL  clocks       fail slew/func/TT: 72.39 ps (at most 60), u_feeder_1/u_odd.error_words$_SDFF_PN0_/CLK
   OPEN  electrical   fail slew/func/SS: 11 pins over; worst _24839_/B 0.3592 ns (at most 0.32)
   OPEN  ir           fail drop/VDD: 1.8876 % (at most 1.5), 13.2 mV at macro_clock_feed_10_0 (469.854, 60.75)

The routed tile of the same sign-off version breaks none of the rules under
routing and drc, and the markers lie evenly over the feeder band, at
ordinary cells, not under the supply straps. The cause is the ECO stage:
flow/scripts/eco.tcl extracted the routed database to time it and then, in
its swap-only mode, wrote the database from the same session. The
extraction takes the router's patch shapes out of the database in memory
(the sign-off command's own notes on routing say so), and the final stage
and its GDS inherited a database without them. The tile's final stage
writes its database before its extraction and keeps them. From commit
8810214 the ECO writes its swaps to a list and applies them to a fresh read
of the routed database in a session of its own (flow/scripts/eco_apply.tcl).
With that ECO stage and the final stage run again on the same routed
database, sign-off (top-signoff-5) passes routing, DRC and LVS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
                      note: 147835 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN bisque_tf (not signed off): 25 passed; open: ir, slack, clocks, electrical

Slack, electrical, IR and power are the same as in top-signoff-4, and the
four open checks are covered by the rows of signoff/pending.

The hold misses (61 at FF) are of the classes that the hold cells serve
(runs/top_hold_cells.rst): read_row to row_data through one inverter across
the read gate and the ungated tree, scan steps between gates, and the scan
inputs into the tiles (scan_in[38] to u_tile_2/scan_in[2] at -13.9 ps).
The slew misses at SS are on long scan steps from SDFHx1 outputs
(u_feeder_4/u_odd.word[62]/SI at 335.3 ps) and on a few logic nets of the
APB core (_24839_/B at 359.2 ps). The IR drop of VDD fell from 2.15% to
1.89% with the denser M5 straps, and VSS now passes.

The own checks on the same routed levels (own-checks-11):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Four-state reset, RTL and both netlists
     - every sampled output known after reset
     - pass
   * - Scan shift, both levels
     - 8 tile chains, 84 top chains (21,504 bits) through their exact lengths
     - pass
   * - Flat timing, functional mode
     - setup +34.0 ps at SS; hold -4.2 ps at SS and -23.9 ps at FF (TNS -301.5 ps)
     - fail
   * - Flat timing, shift mode
     - hold -14.5 ps at FF
     - fail
   * - Wraps, flat at SS
     - setup +179.4 ps west, +172.7 ps east
     - pass
   * - Exchange paths, flat at FF
     - hold +66.2 ps at least
     - pass
   * - Skew over all 51,003 core clock pins
     - 110.9 ps at SS, 75.8 ps at FF (at most 100)
     - fail at SS
   * - Top flops; memory clock pins; tile clock pins
     - 94.0 and 62.2 ps; 38.3 and 28.2 ps; 9.3 and 8.9 ps at SS and FF
     - top flops fail at SS, memory pins fail
   * - Tile views against flat timing
     - most port groups beyond 10 ps (cfg_iso hold up to 73.2 ps pessimistic, tower and wrap inputs up to 60.9 ps optimistic on setup)
     - fail
   * - Hold cells of the top
     - 9,445 cells, 8.37% of its cell area
     - fail
   * - Tile metrics, latency
     - hold cells 5.48%, SLVT 18.44%, utilization 61.89% on the floorplan; 56 cycles
     - pass

The wrap and exchange figures are the condition on which review row 16
closes: both wraps meet setup at SS and every exchange path meets hold at
FF on the routed top with the routed tile.
