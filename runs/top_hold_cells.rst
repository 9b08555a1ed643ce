The top's hold cells by cause
=============================

Runs cts-try-3 and cts-try-4, with ``make hold-cells`` (flow/hold_cells.tcl)
on the tree-stage databases of top-cts-10, cts-try-3 and cts-try-4 and on
the global route of top-route-11. The hold-cell share is that of
checks/metrics.tcl on the same databases (hold cells over the top's
standard-cell area).

Where the hold cells stand
--------------------------

The report follows each hold cell through logic to the first register,
memory or tile pin that it reaches, and for each scan input with hold cells
finds the launching register and the clock gate above each of the two
registers (the first cell up the clock net that is not a buffer or an
inverter; "root" for the ungated registers). On top-cts-10:

.. code-block:: text

   Hold cells of bisque_tf at cts, by the pin that each one serves
   data input, feeder register of a tower input         2261 cells   1271 pins
   scan input, other feeder register                     505 cells    488 pins
   scan input, feeder entry register                    2703 cells   2700 pins
   data input, other feeder register                     995 cells    960 pins
   data input, collector register                        731 cells    731 pins
   scan input, other register                            101 cells    101 pins
   tile input                                              4 cells      4 pins
   data input, other register                             96 cells     96 pins
   memory input                                            8 cells      8 pins
   total                                                7404 cells of 7404 named hold*
   scan inputs with hold cells, launched from a scan port     19
   scan inputs with hold cells, launched from another gate   3228
   scan inputs with hold cells, launched from the same gate     42

The 42 "same gate" steps are between ungated registers. The same report
counts every step of the chains in their order after the tree
(scan_chains_cts.txt) by the gates of its two registers:

.. code-block:: text

   chain steps within one clock gate                      6313,      0 with hold cells
   chain steps between two ungated registers              4232,     42 with hold cells
   chain steps from an ungated register into a gate        256,    137 with hold cells
   chain steps from a gate to an ungated register          254,    201 with hold cells
   chain steps from one gate into another                 4910,   2890 with hold cells
   chains 111535 um from register to register, longest step 178.1 um

A step between gates shares no clock buffer below the trunk, so the 5%
derates count over most of the insertion delay (about 300 ps at FF). The
chains of top-cts-10 were grouped by clock leaf in runs of 48 registers,
and the feeders' eight entry gates each have their registers interleaved
with the others', so the chains stepped between gates 5,420 times.

The other causes, not changed here:

- Tower inputs (2,261 cells on 1,271 word and low-half registers, about two
  each). Their minimum input delay is 0 ps from the reference register's
  early clock arrival, and the registers capture at their late arrival.
- Feeder row data (883 of the 960 "other feeder register" pins): each
  read_row register drives its row_data register through one inverter;
  read_row sits under the feeder's read gate and row_data on the ungated
  tree, so every pair steps between trees, and 883 of the 1,024 pairs need
  hold cells.
- Collector registers (731): the tiles' candidate outputs into the
  collector, the path of the flat hold miss in signoff/pending.

Scan order by clock gate
------------------------

Each chain is a strip about 4 um tall along the feeder band, running east
from its first register and back west to its last. Two orders were tried on
the placement of top-place-7, each with a tree stage at 3 threads (not the
flow's 12, so the trees are not bit-for-bit those that ``make`` builds):

- cts-try-3: all the middle registers of a chain grouped by gate, the gates
  visited from the latest mean clock arrival to the earliest, the nearest
  register next within a gate.
- cts-try-4 (commit d45d6c4): the middle registers keep the half of the
  stitched order they lie in, each gated group goes whole to the half that
  holds most of it, the groups of each half are visited in that half's
  direction along x (the ungated registers in groups of 15 um of x), and
  the nearest register comes next within a group.

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - top-cts-10
     - cts-try-3
     - cts-try-4
   * - Steps between gates
     - 5,420
     - 1,078
     - 1,227
   * - Chain length, register to register (longest step)
     - 111.5 mm (178.1 um)
     - 157.8 mm (479.8 um)
     - 59.1 mm (114.2 um)
   * - Steps from one gate into another (with hold cells)
     - 4,910 (2,890)
     - 1,028 (457)
     - 877 (700)
   * - Steps between a gate and an ungated register (with hold cells)
     - 510 (338)
     - 50 (15)
     - 350 (270)
   * - Steps between ungated registers (with hold cells)
     - 4,232 (42)
     - 4,462 (221)
     - 4,312 (209)
   * - Nets repaired for slew (buffers)
     - 14 (19)
     - 361 (880)
     - 8 (9)
   * - Hold misses before repair
     - 7,081
     - 4,586
     - 5,172
   * - Hold cells (of them on scan inputs)
     - 7,404 (3,309)
     - 4,917 (738)
     - 5,389 (1,244)
   * - Hold-cell share of cell area
     - 7.10%
     - 4.71%
     - 5.27%
   * - Cells, cell area
     - 58,626, 10,650.1 um2
     - 57,000, 10,648.7 um2
     - 56,601, 10,442.5 um2
   * - Setup / hold after repair
     - +4.4 / +0.2 ps
     - +4.6 / +1.0 ps
     - +4.5 / +1.5 ps

The figures come from each run's log, checks/metrics.tcl and
``make hold-cells`` on its database. cts-try-3 cut the most hold cells, but
its chains jumped across the band where a gate's registers sat at both
ends, and the slew repair's 880 buffers ate the area that the hold cells
saved. cts-try-4 keeps the steps short and the cell area 208 um2 below
top-cts-10's, and is the top's tree stage from commit d45d6c4 on. Its order
takes the gates of a column by their place along x, not by their clock
arrival, and eight in ten of its steps from one gate into another need hold
cells, against 44% in cts-try-3, which took the later gate first: ordering
the gates of each column from the latest to the earliest arrival was tried
next (cts-try-5: the chains ordered after the gates' delays are laid, and
the groups of each 30 um column from the latest mean arrival at SS to the
earliest). It took 5,316 hold cells (5.20% of cell area), and 666 of its 884
steps from one gate into another still needed them: once the gates are
aligned, their order by arrival gains little, and the chains grew to
64.2 mm. The order of cts-try-4 stays. It has not been routed in detail.

Global route of cts-try-4
-------------------------

The global route stage of the flow (flow/scripts/route.tcl) on the database
of cts-try-4, at 3 threads (route-try-4), beside top-route-11, which
started from the tree of top-cts-10:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-11
     - route-try-4
   * - Overflow
     - 0
     - 0
   * - Routed demand (GRT-0096)
     - 982,488
     - 880,845
   * - Setup before / after repair
     - -93.7 / -6.8 ps
     - -150.9 / -3.8 ps
   * - Hold before / after repair
     - -48.9 / -7.6 ps
     - -28.5 / +7.8 ps
   * - Hold buffers added, and how the repair ended
     - 2,041, at its cap of 3% (RSZ-0060), stalled from about 750
     - 1,799, every endpoint at its 10 ps margin
   * - Hold cells in all, share of cell area
     - 9,445, 8.37%
     - 7,188, 6.44%
   * - Of them on scan inputs
     - 4,306
     - 2,035
   * - Cells, cell area
     - 60,699, 10,804.2 um2
     - 58,416, 10,576.6 um2

The one setup miss left after repair is a scan input into tile 6
(scan_in[75] to u_tile_6/scan_in[7], -3.8 ps), the class of the scan inputs
that run 400 um from the west edge into the east tiles.

``make hold-cells HOLD_STAGE=global_route`` on route-try-4:

.. code-block:: text

   data input, feeder register of a tower input         2520 cells   1379 pins
   scan input, feeder entry register                    1081 cells   1042 pins
   data input, other feeder register                    1611 cells   1294 pins
   scan input, other feeder register                     645 cells    603 pins
   data input, collector register                        870 cells    775 pins
   tile input                                              6 cells      6 pins
   data input, other register                            136 cells    132 pins
   scan input, other register                            309 cells    306 pins
   memory input                                           10 cells     10 pins
   total                                                7188 cells of 7188 named hold*
   chain steps within one clock gate                     10426,    376 with hold cells
   chain steps between two ungated registers              4312,    484 with hold cells
   chain steps from an ungated register into a gate        176,    144 with hold cells
   chain steps from a gate to an ungated register          174,    139 with hold cells
   chain steps from one gate into another                  877,    789 with hold cells

At global route, top-route-11 (top-cts-10's tree) carried 9,445 hold cells,
4,306 of them on scan inputs (4,096 launched from another gate).
