Bisque-TF integration
=====================

``bisque_tf`` is placed on the chip as one hard block for each eta slice of
the Level-1 calorimeter trigger. It is a rectangle of 497.232 x 205.74 um in
ASAP7, routes its signals on M1 to M7, carries its supply on M8 and M9 and is
fed from the chip's bumps on M9. It contains eight instances of the hardened
tile ``tau_tile`` and 12 fakeram SRAM macros. The core runs on ``clk`` at
1.0625 GHz (941 ps), and the APB3 slave on ``apb_pclk`` at 100 MHz. The
function, ports and registers are given in Bisque-TF specification and
Bisque-TF interface.

The figures in this guide name the run that made them, as listed in Bisque-TF
runs. The latest routed block was built from an empty build folder at
commit 60b0ac4 up to the routed top (top-route-15); at commit 3f60b1c its
timing ECO was run again (top-eco-18), and the block was signed off in
top-signoff-9 and checked in own-checks-14, on the tiles of run
tile-route-9, signed off in tile-signoff-17. The clock
arrival at TT comes from the previous top of commit 3ecdd6a (top-route-6,
top-signoff-3), as marked.

``make handoff`` writes the block's views for the chip's flow into
build/handoff/bisque_tf: GDS, an abstract LEF with the M8 and M9 supply
pins, Liberty and SPEF at the slow, typical and fast corners, the netlist
with and without supply pins, and SDC files of both modes.


Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Outline (um)
     - Count and orientation in bisque_tf
     - Run
   * - ``bisque_tf``
     - 497.232 x 205.74 (102,300.5 um2)
     - one for each eta slice
     - top-signoff-3
   * - ``tau_tile``
     - 52.272 x 103.68 (5,419.6 um2)
     - 8, R0, ``u_tile_0`` to ``u_tile_7``
     - tile-signoff-10
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8, MX, one under each tile
     -
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4, R0, at the east end
     -

The tiles stand in one row along the north edge, in phi order from tile 0 at
the west to tile 7 at the east. Tile t has its lower left corner at
x = 4.32 + 58.32 t um and y = 101.52 um, so the channels between tiles are
6.05 um wide and the wrap hooks take 4.32 um outside each end tile. The feeder
band below the tiles holds the alignment buffers and the feeder logic, and
the east end (32.4 um) holds the calibration tables, the calibration lanes,
the sorter and the frame output.

The block is described here in R0, with the tower pins on the south edge.
Its orientation on the chip is not fixed by the block. If you mirror or
rotate it, the bump positions under Supply and bumps turn with it, and each
must still land on a chip bump of the same net.

Signal pins are 0.024 x 0.2 um shapes at the edge of the outline. The
positions below are those of the routed top of top-route-6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - South
     - M5
     - ``tower_data``, ``tower_valid``, ``tower_first``
     - x = 1.26 to 444.83, streams 2t and 2t+1 under tile t
   * - South
     - M5
     - ``clk``, ``rst_n``
     - x = 248.652 and 246.636
   * - West
     - M4
     - ``apb_*``
     - y = 1.308 (``apb_pclk``) to 38.988
   * - West
     - M4
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - y = 3.66 to 100.236
   * - East
     - M4
     - ``cand_first``, ``cand_valid``, ``cand_data``
     - y = 87.708 to 100.284
   * - Whole die
     - M9
     - ``VDD``, ``VSS``
     - the M9 straps (see Supply and bumps)


Slices on the chip
------------------

The chip carries six instances of ``bisque_tf``, one for each eta slice. All
instances are the same block with the same GDS, and they have no ports toward
each other. Each instance takes the sixteen tower streams of its slice from
the link gearboxes and sends one frame a crossing on its east edge to the
merger.

Note the following when you connect the slices:

- Rows 0, 1, 10 and 11 of each crossing are the eta border rows of the
  neighbouring slices (Bisque-TF interface, Tower streams). The chip's link
  distribution must copy those rows into both slices' streams. What the
  outermost slices receive as border rows is not given in these documents.
- A seed in the slice's row 2 or row 9 that pairs across the slice boundary
  is not resolved against the neighbouring slice, so the frames of both
  slices can hold a candidate built on the same tower.
- Each instance starts its crossings from the markers of its own stream 0.
  The last word of a frame leaves 56 cycles after the buffers sample the
  first read of that crossing (top-signoff-3). The frame carries no crossing
  number, and a crossing whose slot was not written by all 16 streams sends
  no frame (``cand_valid`` stays low for its six cycles).
- Each instance has an APB3 slave with a 12-bit byte address space and
  84 scan chains.

The floorplan of the merger is the chip's, and it is not given in this
repository.


Supply and bumps
----------------

The top's grid has M1 and M2 rails, M5 and M6 straps, M7 straps 0.544 um wide
at a pitch of 10.8 um, and M8 and M9 straps over the whole die. M8 runs east
to west and M9 north to south. On both, each pitch of 21.6 um holds a VSS
and a VDD strap, 1.6 um wide and 2.0 um apart. On M9 the VSS straps are
centred at x = 4.54 + 21.6 n um and the VDD straps at x = 8.14 + 21.6 n um.
The block's supply pins are its M9 straps, and the tiles are joined from M7
to their M6 supply pins. M8 and M9 carry no signals in the block.

The chip's bumps stand on a 43.2 um grid with VDD and VSS alternating in a
checkerboard. Each bump is a 16 um pad centred over a VDD and VSS pair of M9
straps. ``flow/signoff/bump_sources.tcl`` writes the feed points that sign-off
uses into ``signoff/bisque_tf.bumps.toml``, four points on the bump's
strap, at 2 and 6 um either side of the pad centre. The IR figures below
assume a bump at every position in the next table and at no other.

.. list-table::
   :header-rows: 1

   * - Bump row centre, y (um)
     - VDD bump centres, x (um)
     - VSS bump centres, x (um)
   * - 21.6, 108.0, 194.4
     - 27.94 + 86.4 k (k = 0 to 5)
     - 71.14 + 86.4 k (k = 0 to 4)
   * - 64.8, 151.2
     - 71.14 + 86.4 k (k = 0 to 4)
     - 27.94 + 86.4 k (k = 0 to 5)

That is 55 bumps, 28 for VDD and 27 for VSS, with 112 and 108 feed points.
Under each pad the VSS strap lies 1.8 um west of the pad centre and the VDD
strap 1.8 um east of it, and a bump feeds only the strap of its net.

The static drop limit of 2% on each rail is shared as 1.5% in the top and
0.5% in the tile (the specification, IR drop and macro power). Sign-off feeds
each net at the points above, so the drop in the bumps, the package and the
chip's grid is not in these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - ``bisque_tf``, from the bumps
     - 1.89% (13.2 mV at ``macro_clock_feed_10_0``, 469.9, 60.8 um)
     - pass
     - 1.5%
     - top-signoff-4
   * - ``tau_tile``, from its M6 pins
     - pass
     - pass
     - 0.5%
     - tile-signoff-10

The top's drop misses its share at single large clock buffers (runs, Static
IR drop of the top). With the M5 straps at a pitch of 2.7 um (commit
11a21fd) the worst VDD drop fell from 2.15% (top-signoff-3) to 1.89%, and
VSS passes. M8 and M9 are unchanged by it.


Clock insertion delay
---------------------

Every port budget of the block counts from the mean clock arrival at its
registers, so the chip's clock tree must balance the ``clk`` and ``apb_pclk``
pins of each instance to these arrivals. The table gives the mean over the
top's ``clk`` registers from flat timing of the routed top of top-signoff-9
(own-checks-14), and the other figures from sign-off on the previous top
(top-route-6), from the clock pin, which the constraints drive with a
``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``clk``, mean over the top's registers
     - 471.6
     - not measured
     - 326.3
     - own-checks-14
   * - ``clk``, mean over the top's registers, previous top
     - 469.3
     - 372.3
     - 323.8
     - top-signoff-3
   * - ``apb_pclk``, mean over the top's registers, previous top
     - 137.8
     - 107.1
     - 92.3
     - top-signoff-3

Inside the block, flat timing of both levels (own-checks-14) puts the top's
``clk`` flops at 438.5 to 511.6 ps and the tiles' flops at 403.8 to 458.0 ps
at SS. The eight tile clock pins hang on a balanced tree fed straight from
the ``clk`` pin and lie within 8.2 ps of each other, and the top's register
tree starts behind a chain of ``BUFx24`` stages so that its mean meets the
tiles' (runs, Clock tree of the top). The insertion delay changes with each
build, so take the figures from the sign-off of the build that you receive.


Resets
------

Both resets are active low and may change at any time relative to their
clocks. The flops have no asynchronous reset, so each reset is synchronised
inside the block and then acts synchronously, and the clocks must run while
it is asserted. Bring the block up in this order:

1. Start ``clk`` and ``apb_pclk``, with ``scan_en`` and ``test_mode`` low.
2. Assert ``rst_n`` and ``apb_presetn`` and hold each low for at least 8
   cycles of its clock. Keep ``clk`` running during an APB reset as
   well, because the core half of the APB bridge takes ``apb_presetn``
   through a synchroniser on ``clk``.
3. Release ``rst_n``. The core leaves reset 4 ``clk`` cycles after
   ``rst_n`` is sampled high.
4. Release ``apb_presetn``. The first transfer may start in the first
   ``apb_pclk`` cycle after it rises. A transfer that reaches the core while
   the core is still in reset completes with ``apb_pslverr`` high and has no
   effect.
5. Write the registers and both calibration tables and set ``RUN`` as given
   in Bisque-TF specification, Setting up. The table contents are not reset,
   so they must be written after power-up.

A reset of one domain alone leaves the other running (Bisque-TF interface,
Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - APB domain
   * - ``rst_n`` alone
     - The pipeline is emptied, ``RUN`` is cleared and the registers return
       to their reset values. Table contents are kept and tower words are
       ignored. A frame that is leaving is cut in the first cycle of the
       reset, and no frame leaves until a crossing written after a new run
       reaches the output.
     - Keeps running. Every transfer during the core reset completes with
       ``apb_pslverr`` high and has no effect, and so does a table access
       that is waiting when the reset arrives.
   * - ``apb_presetn`` alone
     - Keeps running with its configuration.
     - ``apb_pready`` is low during the reset. A transfer in progress is
       abandoned. It has no effect unless the core carried it out before
       the APB reset reached the core, at most 4 ``clk`` cycles after
       ``apb_presetn`` falls.

After either reset the core half of the bridge waits for the request to fall
before it takes another.


Port budgets
------------

The budgets are the specification's limits (Bisque-TF constraints, Top port
budgets), counted from the mean clock arrival of the port's clock at the
block's registers. On an input, the maximum is the time that your side of the
path may take after that arrival, and the minimum of 0 ps means that your side
must not change the input before it. On an output, the maximum is the time
that your side may take from the pin to its capture register, setup included.
The block's outputs change no earlier than its mean arrival, so the hold of
your capture register, less the wire delay to it, must not exceed 0 ps with
its clock at that arrival. The budgets hold with a ``BUFx4_ASAP7_75t_R``
driving each input and 5 fF on each output. A weaker driver or a larger load
takes from your side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional max and min (ps)
     - Shift max and min (ps)
   * - ``tower_data``, ``tower_valid``, ``tower_first`` (in)
     - ``clk``
     - 425 and 0
     - 2,000 and 0
   * - ``cand_data``, ``cand_valid``, ``cand_first`` (out)
     - ``clk``
     - 470 and 0
     - 2,000 and 0
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata`` (in)
     - ``apb_pclk``
     - 4,000 and 0
     - 2,000 and 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - ``apb_pclk``
     - 4,000 and 0
     - 2,000 and 0
   * - ``scan_in``, ``scan_out``, except bit 19
     - ``clk``
     - 377 and 0
     - 2,000 and 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_pclk``
     - 4,000 and 0
     - 2,000 and 0
   * - ``rst_n``, ``apb_presetn`` (in)
     - none
     - at most 941 to the first synchroniser stage, no hold
     - the same
   * - ``scan_en``, ``test_mode`` (in)
     - none
     - held at 0
     - held at 1

``apb_paddr[1:0]`` and ``apb_penable`` are not read by the block, which the
sign-off configuration allows with a written reason.

The port timing of the previous top is given in the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Outputs against their budgets
     - met
     - top-signoff-3
   * - Hold, each corner and mode
     - met (+1.1 ps at FF)
     - top-signoff-3
   * - Setup, functional mode at SS
     - missed on two scan inputs only, ``scan_in[74]`` into tile 6 by
       30.4 ps and ``scan_in[79]`` into tile 7 by 22.3 ps
     - top-signoff-3
   * - Setup, shift mode at SS
     - met on every path, by 634.6 ps or more
     - top-signoff-3
   * - Port paths, flat timing of both levels, functional mode at SS
     - up to -124.3 ps, worst paths from scan inputs into tiles 5 and 6
     - own-checks-7

Hold ``scan_in`` at a constant in functional operation.


Scan
----

The block has 84 full-scan chains of SDFH flops, stitched in layout, each on
one clock. They shift at 200 MHz (5 ns) on both clocks while ``scan_en`` and
``test_mode`` are high. Hold ``test_mode`` high during shift and capture so
that every clock gate passes the clock. The constraints time only the
functional and shift modes, so a capture at the functional rate with
``test_mode`` high is not timed.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops a chain
   * - Top, 19
     - 0 to 18
     - ``clk``
     - 836 or 837
   * - Top, 1
     - 19
     - ``apb_pclk``
     - 86
   * - Tile t, chain k (8 in each tile, 64 in all)
     - 20 + 8 t + k
     - ``clk``
     - 548 or 549

The lengths are those of the scan shift check in own-checks-7, on the routed
netlists of top-route-6 and tile-route-4. It shifted all 84 chains and
compared 21,504 bits with no error. A load of the longest chain takes
837 cycles, 4.19 us at 200 MHz.

In functional operation ``scan_out`` follows the last flop of each chain and
carries no function. Four of each tile's chains end on registers without a
reset, so their ``scan_out`` bits are unknown after reset (runs, First runs of
the own checks).


Power
-----

Sign-off computes power at the typical corner with extracted parasitics and
the switching activity of the testbench's workload run on the final netlist. It
adds the requirements' fixed figures for the SRAM macros and, for each tile,
the power of the tile's own sign-off run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - ``tau_tile``, one instance
     - 2.97
     - tile-signoff-10
   * - Eight tiles, as counted in the top (42.63 mW of macros less the
       SRAMs' 19.2 mW)
     - 23.4
     - top-signoff-3
   * - Twelve SRAM macros (2.0 mW for each alignment buffer, 0.8 mW for each
       table)
     - 19.2
     - top-signoff-3
   * - Top's own cells (17.01 internal, 5.46 switching, 0.38 leakage)
     - 22.85
     - top-signoff-3
   * - Of the top's own cells, the clock network
     - 11.87
     - top-signoff-3
   * - ``bisque_tf`` in total
     - 65.48
     - top-signoff-3

The tile figure is that of the rebuilt tile (tile-signoff-10). The top's
figures count the tile of tile-route-4 at 2.93 mW (tile-signoff-5). The
top of top-route-12, on the tile of tile-route-7 at 2.97 mW, read 65.60 mW in
total (top-signoff-5), and the rebuilt top of top-route-14 without its ECO,
on the tile of tile-route-8 at 2.97 mW, read 67.50 mW (top-signoff-6), and
the top with its ECO, on the tile of tile-route-9 at 2.97 mW, read
67.53 mW (top-signoff-7) and reads 67.53 mW again with the ECO of
top-eco-18 (top-signoff-9).
Their breakdown is not given here.

Note that the workload run writes the 512 table entries over APB before its
traffic starts, and that sign-off averages over the whole run (38,747.7 ns,
2,537 nJ in top-signoff-3). In the log of that run the tower traffic starts
at 36,877.7 ns and the last frame is checked at 38,482.7 ns, so the traffic
takes about 1.6 us of the run. The figures above are therefore weighted
mostly by the block with its clocks running and its streams idle. The power
under sustained traffic is not yet measured.


Estimates
---------

These figures rest on estimates and not on measured views:

- The fakeram macros have typical views only. Both modes derate their cells
  by 10%, early and late, in place of the 5% of the other cells. Their
  clock-to-output of 218 ps and their 50 ps of setup and hold come from those
  views, and the timing of every path through them is an estimate.
- The SRAM power is the requirements' 19.2 mW, about 27 mA at 0.7 V. Sign-off
  reads Liberty copies of the macros without their power and adds these
  figures, so that the power is not counted twice. This is 29% of the block's
  total and all of it is counted in the top's IR share.
- The IR drop is computed at the power above, with the SRAM current from
  these estimates.
- The testbench models both macros with behavioural models written for the
  project.


Signed off and open
-------------------

The tile is signed off and the block is not. Only ``SIGNOFF PASS`` counts as
signed off. The tile has reached it, and the top has no passing run. The
figures below are those of the build from an empty build folder at commit
60b0ac4.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks passing
     - Open
   * - ``tau_tile``
     - tile-signoff-17
     - SIGNOFF PASS
     - 27, among them slack (setup +1.6 ps, hold +1.2 ps), placement, grid,
       routing, DRC, LVS, equivalence, gate simulation, crossings,
       electrical, power and IR
     - None
   * - ``bisque_tf``
     - top-signoff-9
     - FAIL
     - 27, among them electrical (slew at every pin), slack, structure, bench, equivalence, crossings, coverage,
       gate simulation, mutants, grid, placement, macros, power, LVS,
       routing, DRC, clocks, constraints, exceptions, corners, levels and
       goals
     - IR, as in the next table

The check that top-signoff-9 leaves open is listed below. Setup passes at
+30.3 ps and hold at +3.8 ps, every tile input meets its slew limit, and VSS
passes IR. Its electrical check failed only because the pending row for slew
was still listed after slew had passed; with the row removed, the electrical
and slack checks alone passed (signoff-electrical-1).

.. list-table::
   :header-rows: 1

   * - Open check
     - Result
     - Limit
   * - IR, VDD
     - 1.5104%
     - 1.5%

The project's own checks on the routed levels (own-checks-14) add the
following:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Reset, four-state simulation of RTL, tile and top
     - pass
     -
   * - Scan shift, 84 chains of the top and 8 of the tile
     - pass
     -
   * - Latency, first read to last frame word
     - 56 cycles
     - at most 72
   * - Skew over all 51,003 core clock pins
     - 107.9 ps at SS (FAIL), 94.4 ps at FF
     - 100 ps
   * - Memory clock pins
     - 35.3 ps at SS and 26.1 ps at FF (FAIL)
     - 20 ps
   * - Hold cells of the top, the ECO's delay cells included
     - 7.95% of cell area
     - under 8%
   * - Tile utilization, scan netlist on the floorplan
     - 61.89%, 70.43% routed, which is not judged
     - 62%, within 0.17 points
   * - SLVT share, tile and top
     - 18.44% and 13.83%
     - at most 35%
   * - Flat timing, functional mode
     - setup +30.3 ps at SS, hold +2.5 ps at FF
     - 0
   * - Flat timing, shift mode at FF
     - hold +2.5 ps
     - 0
   * - Wraps, flat timing at SS
     - +167.9 ps west and +164.5 ps east
     - 0
   * - Exchange paths between neighbouring tiles, flat at FF
     - hold +69.6 ps at least
     - 0

The open items of both levels, each with its figure, are listed in
``signoff/pending``.
