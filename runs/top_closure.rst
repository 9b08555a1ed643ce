Closure of the rebuilt top
==========================

The top was built again from its placement of top-place-7 at commit 7b05674,
with the scan order by clock gate of d45d6c4, and routed in top-route-13. The
tree stage (top-cts-11) and the routing stage carry three fixes for the open
items of top-signoff-5, and the chain's timing ECO (commit 7af1106) mends hold
and slew on the routed database.

Clock slew at one register
--------------------------

In top-signoff-5 one register saw 72.4 ps of clock slew at TT against 60 ps:

.. code-block:: text

   slew/func/TT  72.39 ps (at most 60), u_feeder_1/u_odd.error_words$_SDFF_PN0_/CLK; 1 of 15985 pins over

Its leaf net ``clknet_leaf_22_clk_regs`` had 19 loads, one of them 101 um
from the leaf buffer. The tree builder stops splitting a branch at 15 sinks
however far apart they lie. The tree stage now moves every register or clock
gate more than 60 um from its leaf buffer to a new buffer of the same cell at
the far loads' centre, fed from the leaf buffer's input. top-cts-11 split four
leaves this way, ``clknet_leaf_22_clk_regs`` among them.

Static drop at the clock buffers
--------------------------------

The worst VDD drop of top-signoff-5 (1.89%, 13.2 mV against 1.5%) stood at
``macro_clock_feed_10_0`` and ``macro_clock_feed_9_0``. The placed top showed
why: four BUFx24 (``macro_clock_feed_8_0`` to ``10_0`` and
``clkbuf_0_u_lane_1.pipe_clk``) stood at x = 469.044 um in four rows,
two on each shared VDD rail. The port chain (``root_clock_delay_0`` to ``3``
and ``tile_clock_feed_0``) stood three rows high at x = 248.67 um and read
1.41 to 1.43%, and a BUFx24 alone read 1.25 to 1.47%. Only 13 of 917,245
pins dropped more than 1.5%, in two places:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Worst drop
     - Cells
   * - 469.9, 60.8
     - 1.89%
     - ``macro_clock_feed_9_0`` and ``10_0`` on one rail, ``8_0`` and
       ``clkbuf_0_u_lane_1.pipe_clk`` on the next
   * - 210.8, 44.6
     - 1.61%
     - ``clkbuf_4_3__f_clk_regs`` in the APB core's response logic, beside
       ``u_apb_core.response_data[30]``

A cell's current reaches the M5 straps, 2.7 um apart, through single-cut
vias, so two large buffers on one rail within a strap pitch share those
vias. The tree stage now moves each large clock buffer (BUFx12f, BUFx16f,
BUFx24) along its row, by whole strap pitches up to four either way, to the
nearest place with no other within 3.24 um along x and 0.54 um across the
rows. In top-cts-11 it moved 790 of 1,861 buffers, and 379 found no free
place. The tile tree's buffers stay.

OpenROAD's own analysis (run ir-whatif-3, analyze_power_grid on VDD with
bumps of 16 um every 43 um and default activity) did not show these hot
spots: it read 0.89% before and after the spread on the same tree, worst at
the memories. It lumps each cell's current more coarsely than sign-off, so
only sign-off can judge the fix.

Hold margin at global route
---------------------------

top-route-12 read hold 11.2 ps below the global route's last estimate
(-16.2 ps against -5.0 ps), so the top's margin at global route is now 15 ps
(flow/bisque_tf/routing.tcl). In top-route-13 the repair reached its cap of
3% of the instances with 1,991 hold buffers, and left -2.4 ps on one scan
input:

.. code-block:: text

       final |       0 |    1991 |            0 |    +0.2% |  -2.412 |  -4.336 | u_feeder_6/u_even.g_entry[2].stored[49]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Timing ECO on the routed top
----------------------------

The swap-only ECO of 8810214 mended no hold. flow/scripts/eco.tcl now also
chooses, on its own extraction, a stronger driver for every pin within 20 ps
of the 320 ps slew limit at SS and a delay cell (HB1xp67 to HB4xp67) for
every endpoint within 5 ps of a hold miss at FF or SS. Its extraction takes
the router's patch shapes out of the database in memory, so
flow/scripts/eco_apply.tcl applies the edits to a fresh read of the routed
database, legalises only the new and resized cells and routes again only
their nets.

On the routed top of top-route-12 (runs eco-try-2 and eco-try-3), the ECO
chose 158 delay cells for the 61 hold misses of top-signoff-5 and the
endpoints within 5 ps of one, and five stronger drivers for the pins over
300 ps:

.. code-block:: text

   ECO: u_apb_core.access_address\[7\]$_DFFE_PP_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_SL for 359.20 ps at _24839_/B
   ECO: HB2xp67 at u_feeder_6/row_data[53]$_DFF_P_/SI (hold -16.2 ps at FF, 5.0 ps at SS, setup 704.6 ps)
   ECO: 158 delay cells, the farthest 5.3 um from its load
   ECO: 158 new or moved cells on 306 nets to route again

The detailed route of the touched nets in eco-try-2 took 19 minutes of pin
access at 3 threads and had reached 20% of its first pass (429 violations,
21 GB) when it was stopped, to leave memory for the detailed route of
top-route-13. The router visits the whole die in its first pass even when
few nets are open, so the ECO costs about one pass of a full route.

Late clock gates
----------------

On the tree stage's database of top-cts-11 with estimated wires, the top's
flops arrive at 489.5 to 584.9 ps at SS (1st to 99.9th percentile). The late
end is feeder 2's entry gates on two leaves of the gate tree, whose clock
pins see the clock at 451 to 452 ps against 380 to 400 ps at the other gates.
top-cts-10 had the same two leaves late. Commit d7fdc60, not yet built, feeds
each clock gate whose registers arrive more than 5 ps after the ungated ones
from an earlier tree buffer, laid as for the memories. On a copy of the tree
stage of top-cts-11 (run late-gates-1) it fed 48 gates and the spread fell to
487.9 to 540.8 ps.

Global-route adjustments
------------------------

The top's detailed route is most of a clean build: 2 h 41 min in top-route-12,
with 24,413 violations after the first pass, most on M2 (eolKeepOut 4,989,
recheck 4,195, shorts 2,169). A higher adjustment on the lower layers moves
wires up and can shorten it. On the tile, as a smaller case of the same
cells, 0.6 on M2 and 0.45 on M3 (run grt-try-1) routed globally without
overflow but failed the incremental route after repair:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A milder 0.4 on M2 and 0.3 on M3 (run grt-try-2) closed the tile's global
route as well as the stock 0.25 did (setup +7.2 ps and hold +4.8 ps after
repair, against +7.2 and +4.4 ps), but the router's first pass was no
shorter:

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment M2, M3, M6
     - Violations after the first pass
     - CPU time of the first pass
   * - tile-route-7
     - 0.25, 0.25, 0.25
     - 6,116
     - 1 h 03 min
   * - grt-try-2
     - 0.4, 0.3, 0.15
     - 5,784
     - 1 h 04 min

The trial was stopped there. The adjustments stay at 0.25.

Detailed route and ECO of the rebuilt top
-----------------------------------------

top-route-13 routed in detail to 0 violations in six passes (23,102 after
the first, then 3,202, 2,032, and 4 before the last), 2 h 40 min with pin
access at 12 threads, against 24,413 after the first pass and 2 h 41 min in
top-route-12. The ECO's extraction then read:

.. code-block:: text

   Before the ECO
   worst slack max 31.0
   tns max 0.0
   worst slack min -12.7

Hold fell by 10.3 ps from the global route's last estimate (-2.4 ps), as in
top-route-12. Only one pin stood within 20 ps of the slew limit, against 11
over it in top-signoff-5, so the ECO swapped one inverter to SLVT and chose
335 delay cells:

.. code-block:: text

   ECO: u_feeder_6/_3464_ from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for 315.37 ps at u_feeder_6/_3507_/A
   ECO: 335 delay cells, the farthest 5.7 um from its load
   ECO: 335 new or moved cells on 663 nets to route again

The router's first pass over the whole die took 33 minutes at 12 threads
and left 1,477 violations where the new wires met the kept ones.
The next two passes left 1,119 and 1,118, all but four of them metal
spacing on M1 (386) and M2 (726):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1118.
   Viol/Layer          M1     M2     M3
   EOL                  0      1      0
   Metal Spacing      386    726      2
   eolKeepOut           0      3      0

The route was stopped there (run top-eco-13), as it no longer converged, so
the rebuilt top has no final database yet. The markers were not read
against the placement of the delay cells. Spacing on M1, which the router
does not draw, points at the cells' own pins beside their new neighbours, so
the legalisation of the delay cells next to locked cells is the first
suspect. The routed database of top-route-13 is kept, and the ECO stage
starts again from it.

Neighbours of the ECO's delay cells
-----------------------------------

A second try of the ECO's detailed route (run eco-exp-1) ran the script of
30546d0 by hand at 8 threads on a copy of the routed database of
top-route-13, with the same edits. Its first pass again left 1,477
violations, and the machine stopped during its second pass, so that run and
its build folder were lost before any marker report was written.

The count that stays flat over three passes matches a known limit of
OpenROAD's detailed router, described by its maintainers in the issue "New
'Incremental Routing' broke detailed routing" of the OpenROAD project: when a
database already holds routed nets, the router routes only the nets that lack
wires and leaves every routed net alone in its first three passes. A new
delay cell stands in a row that the main route had already filled, so its
pins sit among wires and vias that the router may not move, and the spacing
markers on M1 and M2 stay until the fourth pass, two hours in.

The ECO script now removes the wires of every net on a cell within 1 um of a
new or moved cell before the detailed route, so that these nets route again
on their old guides, together with the nets of the new cells, from the first
pass. The retry on DRT-1231 keeps its reach of 2 um. The ECO with this
change has not yet run.

Rebuild on a new machine
------------------------

The machine was replaced and the build folder lost, so both levels were
built again from an empty folder at 30546d0. The tile came out as in
tile-route-7 (tile-route-8), and its sign-off (tile-signoff-12) repeated the
figures of tile-signoff-11 exactly, and runs/signoff.csv did not change. The
top's placement repeated top-place-7 (+11.7 ps). The tree stage (top-cts-13)
is the first on the late-gate feed and on the views with slew and load
tables, and ended at +9.6 ps of setup and -2.1 ps of hold with 6,329 hold
buffers, against -12.1 ps, -2.9 ps and 5,741 in top-cts-11. This machine ran
the stages three to four times faster than the last one: the tile's detailed
route took 12 minutes against 30, and the top's tree stage 7 minutes against
18.

The tile's half of the hand-off (handoff-tile-1) was written by the
commands of ``make handoff`` into a folder of its own. flow/check_handoff.py
passed it, and tests/faults/handoff_fault.sh showed the check failing on
each planted fault.

ECO of the rebuilt top
----------------------

The rebuilt top (top-route-14) routed in detail to 0 violations in 62
minutes at 12 threads. The ECO's own extraction then read setup +24.5 ps
at SS and hold -9.1 ps at FF, and the ECO chose one SLVT swap, one stronger
driver and 180 delay cells (run top-eco-14):

.. code-block:: text

   ECO: place6895 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL for 78.31 ps at u_tile_7/scan_in[6]
   ECO: WARNING: no stronger cell than tau_tile for u_tile_7, 60.69 ps at u_tile_7/east_tower_in[0]
   ECO: 181 new or moved cells on 361 nets to route again
   ECO: wires of 5296 nets next to the new cells removed

With the neighbours' wires removed, the router's passes fell as in a
full route, from 13,572 violations after the first to 1,730 after the
second, against 1,477, 1,119 and 1,118 in top-eco-13. Early in the third
pass the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_feeder_4/u_even.g_entry\[0\].stored\[126\]$_DFF_P_/SI does not have access point

The script's retry removed the wires of 5,618 more nets within 2 um of the
new cells and routed again. That route fell from 18,234 to 3,154 violations
and stopped at the start of its third pass on the same pin, so the stage
failed and the top has no ECO database. The flop stands at (263.9, 9.45 um)
near the south edge. No new cell abuts it, and the nearest delay cell is
4 um away, six rows below. Its scan input's net was among those whose wires
were removed. Pin access ran at the start of each route without an error,
and why the pin loses its access point in the third pass was not found. The
OpenROAD issue "DRT: [ERROR
DRT-1231] Pin _22197_/B does not have access point" reports the same
failure in a full route, and has not been read yet for its fix.

Sign-off of the routed top without the ECO
------------------------------------------

To judge the rebuilt top while the ECO is open, the final stage was run by
hand on the routed database of top-route-14 (``flow/scripts/final.tcl``
without ``ROUTED``, so with neither the ECO's swaps nor its delay cells),
and the sign-off command and the own checks were run on it (top-signoff-6,
own-checks-12). This database is not the chain's product, and its hold
misses are those the ECO was to mend.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5, own-checks-11 (top-route-12)
     - top-signoff-6, own-checks-12 (top-route-14, no ECO)
   * - Setup at SS
     - +35.5 ps
     - +26.4 ps
   * - Hold at FF
     - -16.2 ps, 61 endpoints
     - -9.1 ps, 32 endpoints
   * - Pins over 320 ps of slew at SS
     - 11
     - 0
   * - Tile inputs over their 60 ps limit at SS
     - 0
     - 3 (worst 78.3 ps)
   * - Clock pins over 60 ps of slew at TT
     - 1 (72.4 ps)
     - 0
   * - Static drop on VDD
     - 1.89%
     - 1.52%
   * - Flat hold at FF, functional and shift
     - -23.9 and -14.5 ps
     - -9.1 and -0.5 ps
   * - Skew over all core flops at SS and FF
     - 110.9 and 75.8 ps
     - 113.1 and 98.9 ps
   * - Top flops' spread at SS
     - 94.0 ps
     - 77.5 ps
   * - Memory clock pins' spread at SS
     - 38.3 ps
     - 37.2 ps
   * - Top hold cells' share of cell area
     - 8.37%
     - 7.39%
   * - Power
     - 65.60 mW
     - 67.50 mW

The rebuilt top mends the long scan steps and the APB nets of the slew row,
the clock pin's slew, the top flops' spread and the hold cells' share. The
sign-off command therefore fails its clocks check, because the pending row
for the clock pin's slew now covers nothing. That row is removed. Its record
check fails as well, because runs/signoff.csv still holds the figures of
top-signoff-5, and this run was not recorded, since its database is not the
chain's product. The flat timing of own-checks-12 ran with the views check's
new flat reference, which takes the port budgets from the top's own
registers. Skew over all flops still fails at SS, because the top's leaves
arrive 48 ps after the tiles' on average (471.4 against 423.2 ps).

Second rebuild, with the full-route ECO
---------------------------------------

The machine was replaced again, so both levels were built once more from an
empty build folder, with three changes aimed at the open items of
top-signoff-6. The top's ECO now removes every signal wire and routes the
whole top again on its global-route guides, since its partial route stopped
twice on DRT-1231, and it keeps 10 ps of hold margin for the reroute's
drift. The top's slew repair after global route aims 25% below each limit,
because three tile inputs came out of routing up to 1.3 times their 60 ps.
The third change centred the large clock buffers on the M5 straps.

The tile came out as in tile-route-8 (tile-route-9), and its sign-off
(tile-signoff-14) repeated the figures of tile-signoff-12.

Clock buffers on the straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst point of top-signoff-6 (1.52% on VDD at 210.33, 44.55 um) lies
1.34 um east of one VDD strap on M5 and 1.36 um west of the next, so midway
along the M1 and M2 rails between them. The trial (top-cts-14) moved each
large clock buffer of the top's tree, before the spreading step, so that its
centre stood on the nearest pair of M5 straps. The stage was judged at its
end and not taken further:

.. code-block:: text

   top-cts-15  Large clock buffers: 9 kept, 1939 others, 836 moved, 391 with no free place
   top-cts-14  Large clock buffers: 9 kept, 1939 others, 1435 moved, 503 with no free place

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - top-cts-15 (as top-cts-13)
     - top-cts-14 (centred)
   * - Setup at SS
     - +9.6 ps
     - +8.3 ps
   * - Hold at FF
     - -2.1 ps
     - -6.1 ps
   * - Hold buffers
     - 6,329
     - 6,316

On straps a pitch of 2.7 um apart, buffers that stood more than 3.24 um
apart along a row came to stand 2.7 um apart once centred, so the spreading
step moved them by whole pitches, and more of them found no free place.
The global route of the centred tree then left a feeder's data input 15.0 ps
short of hold after 700 hold buffers without progress, against -2.9 ps on
the tree without it, so the change was taken back and the route restarted
from the tree of top-cts-15. The drop at this buffer stays open. Its effect
on the drop itself was not measured, because the trial stopped before
routing.

Route and ECO of the second rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the tree of top-cts-15, global route with the slew repair's 25% margin
ended at +3.1 ps of setup and -3.4 ps of hold, with 2,013 hold buffers at the
repair's cap and no overflow, and detailed route reached 0 violations in
seven passes (top-route-15). The ECO's extraction read setup +29.1 ps and
hold -9.1 ps. With its hold margin of 10 ps the ECO chose 1,139 delay cells,
most for endpoints between 5 and 10 ps of slack, and then routed the whole
top again on its guides (top-eco-15):

.. code-block:: text

   ECO: 0 swaps and 1139 delay cells for flow/scripts/eco_apply.tcl
   ECO: 1139 new or moved cells on 2260 nets to route again
   ECO: wires of all 62301 routed nets removed, to route again on their guides
   ECO: detailed route left 0 violations

The full route took 65 minutes at 12 threads, as long as the route stage,
and passed through the third pass without DRT-1231.

Sign-off of the second rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from the tree stage on (after
``make -j2 top-route`` had built both levels from an empty build folder up to
the top's placement) and recorded both levels (tile-signoff-15,
top-signoff-7). The tile gives SIGNOFF PASS with the figures of
tile-signoff-12. The top gives SIGNOFF FAIL with 26 checks passing. Hold now
passes at every corner, so the pending row for it covered nothing, and the
slack check failed on that alone. The row is removed. The own checks ran by
hand beside the sign-off run on the same databases (own-checks-13), and the
run of ``make signoff`` was stopped before its own copy of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6, own-checks-12 (no ECO)
     - top-signoff-7, own-checks-13
   * - Setup at SS (sign-off)
     - +26.4 ps
     - +32.6 ps
   * - Hold at FF (sign-off)
     - -9.1 ps, 32 endpoints
     - +0.7 ps
   * - Flat hold at FF, functional and shift
     - -9.1 and -0.5 ps
     - +0.7 and +2.5 ps
   * - Tile inputs over 60 ps at SS
     - 3 (worst 78.3 ps)
     - 7 (worst 173.5 ps)
   * - Static drop on VDD
     - 1.52%
     - 1.51%
   * - Skew over all core flops at SS and FF
     - 113.1 and 98.9 ps
     - 104.9 and 91.2 ps
   * - Memory clock pins' spread at SS
     - 37.2 ps
     - 36.3 ps
   * - Top hold cells' share of cell area
     - 7.39% (ECO cells not counted)
     - 7.95% (ECO cells counted)
   * - Power
     - 67.50 mW
     - 67.53 mW

Four of the seven slew misses are new, and the ECO made them. It placed an
HB1xp67 delay cell at four tile scan inputs whose hold was under its 10 ps
margin (one of them missed by 1.1 ps), and an HB1xp67 cannot drive a tile
pin within 60 ps:

.. code-block:: text

   u_tile_1/scan_in[2]        0.060000    0.173452   -0.113452 (VIOLATED)
   u_tile_2/scan_in[3]        0.060000    0.131702   -0.071702 (VIOLATED)
   u_tile_1/scan_in[3]        0.060000    0.125112   -0.065112 (VIOLATED)
   u_tile_2/scan_in[1]        0.060000    0.098547   -0.038547 (VIOLATED)
   u_tile_7/scan_in[6]        0.060000    0.060871   -0.000871 (VIOLATED)
   u_tile_7/east_tower_in[0]  0.060000    0.060685   -0.000685 (VIOLATED)
   u_tile_3/test_mode         0.060000    0.060050   -0.000050 (VIOLATED)

The ECO chooses a delay cell by hold and setup only. At a tile input it
must also meet the pin's slew limit, for example with a buffer between the
delay cell and the pin, or with the delay cell placed ahead of the driving
buffer. That change has not been made or run. The 25% slew margin brought
u_tile_7/scan_in[6] from 78.3 to 60.9 ps, and the other two remaining pins
lie within 0.7 ps of the limit. u_tile_7/east_tower_in[0] is driven by the
tile's own output with no cell between, which the ECO cannot strengthen.

The hold buffers' share of the top's cell area now counts the ECO's delay
cells (eco_hold_*), which the metrics check had left out. With them it is
7.95%, against at most 8%.

Hand-off views of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the views of both levels from the final databases of
this build (handoff-2), beside the top's sign-off run, which slowed the top's
Liberty views to 6 to 17 minutes a corner. flow/check_handoff.py passed both:

.. code-block:: text

   PASS  LEF SIZE (497.232, 205.74) against the die (497.232, 205.74)
   PASS  database against LEF: 1347 pins
   PASS  LEF supply pins VDD on M8 M9, VSS on M8 M9
   PASS  database against bisque_tf_slow.lib: 1345 pins
   PASS  database against bisque_tf_pg.v: 1347 pins
   PASS  GDS top cell bisque_tf
   check_handoff: bisque_tf PASS

``make handoff-fault`` then showed the check failing on each planted fault in
a copy of the tile's views.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The views check with the flat reference of a570842 gave its first recorded
result on routed levels (own-checks-13). It left 24 port groups beyond 10 ps at SS
and 18 at FF, against 31 and 25 in views-8 on the older levels:

.. code-block:: text

   FAIL wrap_east_out arrival_min_fall: 304 pins beyond 10 ps, u_tile_6/wrap_east_out[29] +29.7 ps (optimistic)
   FAIL wrap_east_in slack_min: 256 pins beyond 10 ps, u_tile_0/wrap_east_in[29] +25.5 ps (optimistic)
   FAIL east_tower_in slack_max: 11 pins beyond 10 ps, u_tile_7/east_tower_in[29] -24.2 ps (pessimistic)
   FAIL scan_out arrival_max_rise: 2 pins beyond 10 ps, u_tile_1/scan_out[2] +13.8 ps (pessimistic)

The groups of the enable registers' inputs and of the scan inputs are gone.
What remains lies at the wrap, which has only its feedthrough in the views,
at the neighbour inputs of the end tiles, which the wrap's hooks feed, and
at one scan output. Why the views and flat timing differ there by up to
30 ps has not been traced in this build.

Cause of the wrap's difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrap's difference grows along the row. At SS the view reads the falling
arrival at u_tile_k/wrap_east_out[29] later than flat timing by 2.9 ps more
at each tile from tile 0 to tile 6 for the latest arrival (9.6 to 27.0 ps),
and by 3.1 ps more for the earliest (10.9 to 29.7 ps). Tile 7's output, which
feeds its own hook, differs by about as much as tile 6's.

The reports of own-checks-13 were read against the input capacitances of the
tile's slow view (run views-9, a short script over
build/checks/flat/pins.func.slow.rpt, its .view.rpt and
tau_tile_slow.lib). For each bit of the eastbound wrap, the view's excess
over flat timing from tile 1 to tile 6, a tile at a time, follows the
capacitance of that bit's wrap_east_in pin, with a correlation of 0.96:

.. code-block:: text

   wrap_east_in pin capacitance   bits   view less flat, a tile (ps)
   0.71 to 0.78 fF                22     0.07 to 0.44
   7.33 to 9.96 fF                31     0.92 to 1.99
   11.43 fF (bit 29)               1     2.79

Thirty-two of the 54 wrap inputs reach their first cell over 7 to 11 fF of
wire inside the tile. The view gives that wire as a lumped pin capacitance,
and the top times the previous tile's output arc at that load. Flat timing
sees the wire's resistance, which shields part of its capacitance from the
driver, so the same stage is faster there. The view is thus pessimistic for
setup and optimistic for hold along the wrap, and the neighbour inputs of the
end tiles, which the wrap's hooks feed, inherit the sum.

The fix lies in the tile: put the feedthrough's first buffer at each wrap
input pin (the buffers that port_buffers.tcl leaves alone on the wrap nets),
so that every wrap input shows under 1 fF, as the other 22 do. It changes the
tile's placement and its views, and so both levels from the tile's placement
on, which did not fit this build. The flat wraps keep their margins
(+167.9 and +179.4 ps of setup, exchange hold at least +69.7 ps), so sign-off
and flat timing are not at risk; the views, which the chip's integration
reads, are. The scan output u_tile_1/scan_out[2] (13.8 ps) is not explained
by this.

Delay cells and buffers at the tile pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four scan inputs over their slew limit in top-signoff-7 had one cause in
flow/scripts/eco_apply.tcl: each delay cell went to its load's location, and
a tile's location is its origin, its south-west corner. The legaliser kept
every cell within 4.5 um of that point, so the HB1xp67 cells at the tiles'
scan inputs drove up to 17 um of wire to pins on the tiles' south edges
(u_tile_1/scan_in[2]: cell at 62.4 um, pin at 79.5 um). The ECO now puts
each new cell at the shape of the pin that it drives. It also looks at tile
inputs within 6 ps of their limit, not 2 ps, because the full route moved
those slews by up to 3 ps after the ECO had read them (u_tile_3/test_mode
went from below 58 ps to 60.05 ps). A driver within 20 um goes to SLVT;
farther away, or where the driver is a tile's own output, a BUFx4f in SLVT
goes in at the pin where setup leaves 20 ps for it.

The first run of this form (top-eco-16) was stopped ten minutes into its
detailed route, because the legaliser reported a cell moved 59.3 um. A
scratch run of the apply step up to legalising (eco-probe-1) named it: the
buffer for u_tile_0/west_tower_in[29], which tile 0's own west wrap output
drives, found no row west of tile 0 and landed in the feeder band. A buffer
that legalising puts more than 10 um from its pin is now taken back, and the
same probe then reached the end of global route. top-eco-17 placed 1,139
delay cells and four buffers, every one within 4.3 um of its pins, and
routed the top again to 0 violations in seven passes (65 minutes).

Sign-off of that database (top-signoff-8, make signoff at 5034b93) left one
tile input over its limit, where top-signoff-7 had seven:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_tile_1/scan_in[2] 0.088 ns (at most 0.06)
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 1.5089 % (at most 1.5), 10.6 mV at clkbuf_4_3__f_clk_regs (210.33, 44.55)
   SIGNOFF OPEN bisque_tf (not signed off): 27 passed; open: ir, electrical

Setup read +35.6 ps and hold +5.7 ps. The delay cell at u_tile_1/scan_in[2]
sat at its pin and still gave 88.0 ps: the delay cells' output stage is slow
by design, while the other three scan inputs behind delay cells passed. A delay cell now never drives a tile input itself: a BUFx4f
in SLVT goes between it and the pin, and its delay is taken from the setup
room first (commit 3f60b1c). The own checks that this make run had started
were stopped for the next ECO.

Sign-off with the buffered delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at 3f60b1c rebuilt the top's ECO and
final stages on the routed top of top-route-15 (the earlier stages' inputs
were unchanged, so their stamps held) and recorded both levels
(tile-signoff-17, top-signoff-9). The ECO placed the same 1,139 delay cells
and eight buffers, four of them between a delay cell and its scan input, and
routed the top again to 0 violations (top-eco-18). Every tile input now
meets its slew limit at every corner, and the electrical check failed only
on the pending row for slew, which covered nothing and is removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row bisque_tf:electrical:slew/*: remove the row
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 1.5104 % (at most 1.5), 10.6 mV at clkbuf_4_3__f_clk_regs (210.33, 44.55)
   SIGNOFF FAIL bisque_tf (not signed off): 27 passed; failed: electrical; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-7
     - top-signoff-8
     - top-signoff-9
   * - Tile inputs over their slew limit at SS
     - 7 (worst 173.5 ps)
     - 1 (88.0 ps)
     - 0
   * - Setup at SS
     - +32.6 ps
     - +35.6 ps
     - +30.3 ps
   * - Hold at FF
     - +0.7 ps
     - +5.7 ps
     - +3.8 ps
   * - Static drop on VDD
     - 1.5096%
     - 1.5089%
     - 1.5104%
   * - Power
     - 67.53 mW
     - 67.52 mW
     - 67.53 mW
   * - Wire
     - 520,568 um
     - 520,312 um
     - 520,259 um

Each full route of the ECO moves setup and hold by a few picoseconds, as the
table shows. The drop on VDD stays at the same clock buffer within 0.001
points, so it is set by the grid and the tree, not by the ECO.

The same make run then ran the own checks, four at a time, on these
databases (own-checks-14). Reset, scan shift, flat timing and the metrics
pass; skew and the views miss:

.. code-block:: text

   PASS flat-timing: setup and hold slack at least 0 ps on every path, wrap and exchange (func shift; slow fast)
   FAIL flat-skew: slow skew over all core flops 107.9 ps over 100 ps; slow memory clock pins 35.3 ps over 20 ps; fast memory clock pins 26.1 ps over 20 ps
   PASS metrics: bisque_tf: every figure within its limit
   PASS scan: level top: 84 chains shifted 21504 bits through their exact lengths

Flat timing reads setup +30.3 ps at SS and hold +2.5 ps at FF in both modes,
the wraps +167.9 ps west and +164.5 ps east, and the exchange paths' hold
+69.6 ps at least. The skew over all core flops rose from 104.9 to 107.9 ps
at SS: the ECO routes every net again, the clock nets among them, and the
top flops' spread went from 71.0 to 73.1 ps, its latest flop
(u_feeder_0/u_even.slot[4]) from 508.5 to 511.6 ps. The views check left
the same 24 port groups at SS and 18 at FF as own-checks-13. The
hand-off views were written again from these databases and pass
flow/check_handoff.py (handoff-3).
