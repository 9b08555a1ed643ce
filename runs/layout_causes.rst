Causes of the top's skew and hold-cell misses, and their mends
==============================================================

Runs layout-probe-1 to layout-probe-5: OpenSTA sessions, one corner each
unless named, on the final database and SPEF of top-signoff-12 (the top of
the 3595d35 rebuild on the tile of tile-route-12), with the constraints of
e40cc5b. They changed no file of the build. They explain two of the own
checks' misses of own-checks-16 and try the size of a mend on the routed
top; no layout was built from them. The last two sections record the top
built again with the mends, from its placement to its sign-off
(top-place-12 to top-signoff-13).

Tile clock pins
---------------

The tiles' clock pins spread over 25.5 ps at SS, tiles 4 to 7 later than
tiles 0 to 3 (layout-probe-1, late arrivals at SS):

.. list-table::
   :header-rows: 1

   * - Point
     - West half
     - East half
   * - Input of the level-1 buffer (``tile_clock_1_0``, ``tile_clock_1_1``)
     - 126.1 ps
     - 147.3 ps
   * - Output of the level-1 buffer
     - 161.6 ps
     - 188.6 ps
   * - Tile clock pins
     - 218.9 to 220.6 ps
     - 244.3 to 245.7 ps

The whole split arises on the root's net, ``tile_clock_2_0_out``. The tree
places the root midway between the two level-1 buffers, 116.6 um from each,
and both branches were routed as 116.5 um of M4. The branch to the west is
one straight segment of 2,109 ohm. The branch to the east steps down to M3
and back about a dozen times, so its vias add about 765 ohm: from the SPEF,
3,168 against 2,403 ohm from the root's output, and an Elmore delay of
24.7 against 15.2 ps. The slower edge then slows the east level-1 buffer by
a further 6 ps. At the tree stage, timed on estimated wires, both halves
were at 230.9 ps.

Skew over all core flops
------------------------

The 118.1 ps of own-checks-16 runs from the earliest tile flop, 400.9 ps in
tile 1, to the latest top flop, 519.0 ps in u_feeder_6 (midway between
early and late at SS). The tiles' flops centre 53 ps (tiles 0 to 3) and
29 ps (tiles 4 to 7) before the top flops' mean of 475.3 ps, and each tile
spreads over 45 ps. With tiles 0 to 3 as late as tiles 4 to 7 the spread
would be 519.0 - 425.0 = 94.0 ps, and with the tiles' flops inside the top
flops' range, the top's own 86.1 ps. The tree aims the tile pins at the top
flops' mean less the latest clock path of the tile's view (241 ps), which
is 26 ps longer than the tile flops' mean insertion in the flat timing
(214.5 ps, midway), so even a balanced tree puts the tiles early.

Hold cells at the tower inputs
------------------------------

The tower inputs' budgets count from the register whose clock is nearest
the mean (``at_mean_arrival``). A hold check then sets that register's early
clock against the capturing register's late one, with no common-path
credit, so each tower input needs delay for 10% of the clock's insertion on
top of any lateness of its register. On tower_data[984] to
u_feeder_7/u_odd.word[24] at FF (layout-probe-2):

::

   reference  u_feeder_2/u_odd.g_entry[2].stored[101]/CLK   294.5 ps (early)
   capture    u_feeder_7/u_odd.word[24]/CLK                 376.8 ps (late)
   data       6 hold cells: 2 HB4xp67 from the tree stage, 4 BUFx2 from
              the global route stage
   hold slack +62.4 ps at FF (+55.5 ps with both corners in one session),
              +222.2 ps at SS; setup +7.8 ps at SS

At the tree stage the same path, on estimated wires with both corners and
its two HB4xp67 cells, read -17.0 ps at FF. The global route stage's repair
(15 ps margin) then added four BUFx2. What the global route's estimate read
on the path was not measured here. On the routed top the path holds about
50 ps more than the margin asks.

The same holds across the top. The hold slack at FF through each of the
top's 11,163 hold cells, with ``scan_en`` and ``test_mode`` free
(layout-probe-2):

.. list-table::
   :header-rows: 1

   * - Hold slack through the cell
     - Cells of the tree and route stages
     - ECO delay cells
   * - under 10 ps
     - 90
     - 20
   * - 10 to 30 ps
     - 3,047
     - 1,597
   * - 30 to 50 ps
     - 4,815
     - 28
   * - 50 ps or more
     - 1,566
     - 0

What-if (layout-probe-3 to layout-probe-5)
------------------------------------------

Each chain of hold cells in series was given a budget of its least hold
slack at FF less 10 ps, and its slowest cells were taken out within that
budget: 3,089 cells of 262.73 um2 (layout-probe-3). Chains on one path share
its slack, so the budgets overlap: with those cells' delays annotated to
zero on the routed parasitics, 384 endpoints fell below 0, down to
-52.7 ps (layout-probe-4, pass 0). Each later pass restored every zeroed
cell on a path with under 5 ps of hold at FF, and timed again:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells zeroed
     - Their area
     - Hold WNS at FF
     - Endpoints below 0
   * - 0
     - 3,089
     - 262.73 um2
     - -52.7 ps
     - 384
   * - 1
     - 1,656
     - 137.30 um2
     - -13.4 ps
     - 22
   * - 2
     - 1,600
     - 131.82 um2
     - +0.9 ps
     - 0
   * - 3
     - 1,594
     - 131.38 um2
     - +0.9 ps
     - 0

So 1,594 of the 11,163 hold cells add nothing that the routed top's hold at
FF needs: without them the hold cells would take 852.55 of 10,966.1 um2,
7.77%. At SS the same 1,594 cells zeroed leave hold at +8.0 ps (+17.8 ps
before), with no endpoint below 0 (layout-probe-5). A zeroed delay keeps the cell's wire and load, so
taking the cells out and routing again moves each such path by a few
picoseconds either way, which the ECO's hold repair after it would have to
meet.

Tile tree in buffer pairs (top-place-12, top-cts-17)
----------------------------------------------------

flow/bisque_tf/clock_tree.tcl now builds each branch point of the tile tree
as a pair of buffers, one for each side, so that every wire of the tree is a
net of two pins, with a buffer midway along each of the root's two 117 um
branches; and it aims the tile pins 20 ps later than the view's latest clock
path. On the tile of tile-route-14 the tree stage put the tile pins at
236.8 ps against 243.1 ps wanted once the root delay of four stages was
laid, and, after the memory feeds and the other edits of the stage, at
239.2 to 242.0 ps against 259.4 ps (estimated wires, SS). A root delay stage
moves the top's flops by about 20.7 ps, so the stage lands within about
10 ps of the aim. Before repair the tower inputs missed hold by up to
113.2 ps at FF on the stage's estimate; the stage's repair left 6,807 hold
cells of 694.66 um2 and stopped with RSZ-0064 at -14.1 ps on a memory's
write data.

Routed to 0 violations (top-route-17) and timed on its own extraction at SS,
before any ECO (layout-probe-6, midway between early and late):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-16 (one buffer a branch point)
     - top-route-17 (buffer pairs)
   * - Tile clock pins
     - 205.1 to 230.4 ps (25.3 ps)
     - 219.2 to 228.4 ps (9.2 ps)
   * - Latest top flop
     - 518.1 ps
     - 505.4 ps
   * - Memory clock pins
     - 367.6 to 421.7 ps
     - 351.2 to 401.6 ps

The halves no longer split. With each tile's flops as far from its pin as
in own-checks-16 (195.8 to 240.9 ps), the skew over all core flops would be
about 90 ps on top-route-17 against 117 ps read the same way on
top-route-16. The own check on its final database follows below. The memory
clock pins still spread over 50 ps.

The global route stage of the same top (top-route-17) shows where the
excess of the routed top comes from. Its estimate read the tower inputs
short of hold by up to 32.5 ps at FF, and 6,068 endpoints under its 15 ps
margin, and its repair added 2,025 buffers, its cap, which left 8,831 hold
cells of 842.16 um2. The margin was set from the worst path of earlier
routed tops, which read up to 11.2 ps below this estimate (Bisque-TF runs,
top-route-12); on the routed top of top-signoff-12 most of the stages' cells
lie on paths with 30 ps or more to spare, so for most paths the estimate
errs the other way, and the margin adds delay to thousands of them.

Hold cells taken out by the ECO (top-grid-2 to top-signoff-13)
---------------------------------------------------------------

The top's timing ECO (flow/scripts/eco.tcl) now takes out, on its own
extraction of the routed top, the tree and route stages' hold cells that
the routed hold does not need, before it chooses its delay cells. Each chain
of hold cells in series gets a budget of its least hold slack at either
corner in shift mode, less the ECO's 10 ps hold margin, and its slowest
cells at FF go within that budget. Their delays are annotated to zero at
both corners, and every such cell on a path that then holds under the
margin is put back, pass by pass, until none is. The delay cells are chosen
on that timing, and flow/scripts/eco_apply.tcl joins each cell's output net
to its input net before the full route. A cell stays where it drives a
port, or where another load of its input net has under 20 ps of setup
at SS.

The first two runs stopped in the new code (top-eco-23, a pin looked up by
its escaped name; top-eco-24, the SDF header). top-eco-25, on the routed
top of top-route-17 with its M8 straps (top-grid-2):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Routed top before the ECO, own extraction
     - setup -17.9 ps at SS, hold -12.5 ps at either corner in shift mode
   * - Hold cells of the tree and route stages
     - 8,831 in 7,269 chains, none kept for a port or a setup neighbour
   * - Within their chains' budgets
     - 2,628
   * - Put back by the first pass, by the second
     - 1,687, 0
   * - Taken out
     - 941 cells of 77.70 um2
   * - Delay cells added on the hold paths within 10 ps
     - 1,234 (1,645 on the previous top, top-eco-22)
   * - Full route
     - 0 violations after eight passes, 74.7 min at 12 threads
   * - Hold swaps (top-hold-swap-2)
     - none: setup +4.7 ps and hold +3.9 ps on its own extraction

On its final database, with the tile of tile-route-14:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous top (own-checks-16, top-signoff-12)
     - This top (metrics-18, skew-18, top-signoff-13)
   * - Hold cells
     - 11,163 of 983.93 um2, 8.87% of 11,097.5 um2
     - 9,124 of 836.48 um2, 7.63% of 10,959.7 um2
   * - Skew over all core flops, SS
     - 118.1 ps
     - 92.0 ps (77.6 ps at FF)
   * - Top flops, SS
     - 86.1 ps
     - 75.7 ps
   * - Tile clock pins, SS
     - 25.5 ps
     - 10.5 ps (9.4 ps at FF)
   * - Memory clock pins, SS
     - 54.3 ps
     - 50.4 ps (39.1 ps at FF)
   * - Sign-off
     - SIGNOFF PASS, setup +8.3 ps, hold +2.0 ps
     - SIGNOFF PASS, setup +4.5 ps, hold +3.9 ps

The skew over all core flops runs from u_tile_7's earliest flop (413.4 ps)
to u_feeder_3/row_data[95] (505.4 ps), within the 100 ps target. The skew
check still fails on the 12 memory clock pins, whose spread the tree's
memory feeds leave at 50.4 ps at SS against their 20 ps allowance: the
pins lead the top flops' mean by 67.2 to 117.6 ps at SS and 34.6 to 73.7 ps
at FF, and the tile tree in pairs did not change them. The spread is there
at the tree stage already. flow/bisque_tf/clock_tree.tcl hangs each memory
on the tree through a buffer chain of its own, all aimed at 402.2 ps at SS
in top-cts-17, and its log gives the pins after the last pass on estimated
wires at 375.1 ps (u_feeder_6) to 429.8 ps (u_feeder_5), 54.7 ps apart; five
of the twelve chains were laid again from an earlier pass. The chain's
stage delay is measured on one tap and applied to the tap that the next
pass picks, so the passes do not settle within the 8 ps that the stage
asks for.

Build from an empty folder (clean-signoff-1, clean-signoff-2)
-------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` began from an empty build folder at
ba571e9. The tile came out two cells larger than tile-route-14 (22,711
cells, tile-route-15), with the same global-route figures, and signed off.
The top's placement and tree repeated top-place-12 and top-cts-17, with the
memory chains landing exactly as before. At global route the hold repair
began at -39.4 ps (-32.5 ps in top-route-17) on the same tower inputs of
u_feeder_3, reached its cap again and left 10,394 hold cells of 956.71 um2,
8.64% of the cell area, against 8,831 and 7.68% in top-route-17.

The ECO (top-eco-26) swapped hold17219 to SLVT in its setup round and then
chose it for removal. eco_apply.tcl took the cell out and stopped on its
swap:

.. code-block:: text

   ECO: 1408 hold cells taken out
   ERROR: eco_swaps.txt names hold17219 or BUFx2_ASAP7_75t_SL, which the routed database lacks

A hold cell that a swap names now stays (a8b443c). ``make signoff`` then ran
again on the same folder, where every stage before the ECO was up to date
by content (clean-signoff-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage-by-stage build (top-signoff-13, own-checks-18)
     - This build (top-signoff-15, own-checks-20)
   * - Hold cells before the ECO
     - 8,831, 842.16 um2
     - 10,394, 956.71 um2
   * - Taken out by the ECO, delay cells put in
     - 941 (77.70 um2), 1,234
     - 1,406 (111.51 um2), 413
   * - Hold cells at the end
     - 9,124 of 836.48 um2, 7.63% of 10,959.7 um2
     - 9,401 of 869.29 um2, 7.91% of 10,992.2 um2
   * - Skew over all core flops, SS
     - 92.0 ps
     - 101.5 ps (88.4 ps at FF)
   * - Top flops, SS
     - 75.7 ps
     - 87.5 ps
   * - Memory clock pins, SS
     - 50.4 ps
     - 59.4 ps (47.3 ps at FF)
   * - Tile clock pins, SS
     - 10.5 ps
     - 12.0 ps
   * - Sign-off
     - SIGNOFF PASS, setup +4.5 ps, hold +3.9 ps
     - SIGNOFF PASS, setup +1.9 ps, hold +4.5 ps

The last stage read setup at -0.3 ps on its own extraction
(top-hold-swap-3), on the tower input path into u_feeder_4/u_odd.word[38]
that sign-off times at +1.9 ps. The hold cells stay under 8% and the skew
over all core flops within the 107.9 ps listed before the function mends,
but not within 100 ps. The skew over all core flops runs from u_tile_7's
earliest flop (412.3 ps) to u_feeder_3/row_data[95] (513.8 ps), the same
latest flop as before at 505.4 ps. Whether the route stage's extra hold
cells or the ECO's full route moved that flop by 8.4 ps has not been
traced.
