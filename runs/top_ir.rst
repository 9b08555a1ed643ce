Static IR drop of the top
=========================

Run top-ir-whatif. Commit 39c6b0a, scratch script outside the repository, on a
copy of the routed top of run top-route-4 (commit 27819fe).

Starting point
--------------

Sign-off run top-signoff-1 measured a worst static drop of 13.7 mV (1.96%) on
VDD and 12.4 mV (1.76%) on VSS against 1.5%, fed at the bump points of
signoff/bisque_tf.bumps.toml. Its instance voltages
(ir/VDD.voltage.csv of that run) were binned in 20 um squares:

- Most of the die drops 4 to 10 mV. Only 326 of 816,523 cell pins drop
  more than 10 mV, and 189 more than 10.5 mV (1.5%).
- The worst points sit at single large cells, the first-level clock
  buffers (clkbuf_4_3__f_clk_regs at 209.4, 42.4 um) and the memories' clock
  feed (macro_clock_feed_1). Their neighbours a few microns away drop 3 to
  5 mV less.

What-if
-------

OpenROAD's analyze_power_grid on VDD, with bumps of 16 um on an 86 x 43 um
grid (the project's checkerboard seen from one net), default activity and the
typical corner. The absolute figures differ from sign-off's, which reads its
own activity and the exact bump points; the comparison between the rows is the
result. Each row halves the resistance of one group of layers and vias.

.. list-table::
   :header-rows: 1

   * - Layers halved
     - Worst drop (mV)
     - Change
   * - none
     - 14.3
     -
   * - M1, M2, V1 (cell rails)
     - 12.7
     - -1.6
   * - V2 to V5, M5, M6 (rails to the M5 and M6 straps)
     - 11.6
     - -2.7
   * - V6 to V8, M7 to M9 (upper mesh)
     - 12.7
     - -1.6

Finding
-------

No single group carries the drop. The stack from the rails to the M5 and M6
straps, whose crossings have one cut per via level, is the largest share. Halving
the M5 and M6 pitch and doubling the M7 to M9 widths together would take the
worst point down by about 4 mV by these figures, to about 1.4% at sign-off.
Both cost routing tracks on M5 and M6, which the top's signal routing uses.
Not yet tried in the flow.
