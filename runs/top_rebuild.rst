Top rebuilt on the tile of tile-route-5
=======================================

Runs top-place-4 to top-route-9 rebuild the top from synthesis on the tile of
tile-route-5, with the flow of the merged next pass (M5 straps at 2.7 um,
repair_design after setup repair at global route, scan runs ordered by clock
arrival) and the corrected tile views of runs/tile_views.rst. The stages ran
at 12 threads beside the tile's sign-off and CI.

Placement and clock tree
------------------------

The pin stage first stopped: the denser M5 straps covered the 0.4 um window
of ``rst_n`` on the south edge ("1 pins do not fit between 246.416 and
246.816"). The window now spans 1.4 um, more than half a strap pitch.

The previous top's own flops spread over 93.7 ps at SS (own-checks-7), the
gated feeder entry registers latest. The tree builder now balances the levels
of gated and free branches (``-balance_levels``). The tree stage of
top-cts-7 and top-cts-8 then needed 1,209 hold cells, against 8,998 in
top-cts-6.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-6
     - top-cts-8
   * - Setup / hold after repair
     - +3.1 / -7.7 ps
     - +3.0 / +2.4 ps
   * - Hold cells added by the tree stage
     - 8,998
     - 1,209
   * - Root delay stages
     - 5
     - 3
   * - Tile clock pins against the wanted arrival
     - 228.5 to 230.9 ps, 239.1 ps wanted
     - 228.6 to 231.0 ps, 221.7 ps wanted

With three stages of root delay the tile pins lie 10 ps after the wanted
arrival, and with four 10 ps before it. The stage keeps three.

Hold repair at global route
---------------------------

Global routing had no overflow in any of the three runs. The hold repair
after it did not converge:

.. code-block:: text

   top-route-7   310 iterations, 439 buffers, TNS -12.274 ps ... 1,850 iterations, 1,917 buffers, TNS -12.274 ps
   top-route-8   360 iterations, 538 buffers, TNS  -8.684 ps ... 1,070 iterations, 1,239 buffers, TNS -9.938 ps
                 (with -max_iterations 500)
   top-route-9   RSZ-0060 Max buffer count reached, 986 hold buffers (with -max_buffer_percent 1.5)

After about 500 buffers the worst endpoint stays at
``u_feeder_2/u_even.count[3]$_SDFFE_PP0P_/SI`` (-8.7 ps against the 10 ps
margin, so +1.3 ps of real slack), and the repair goes on adding one buffer
an iteration with no gain. top-route-7 and top-route-8 were stopped, and
``-max_iterations`` proved to have no effect on hold repair. The top's
routing settings now cap the repair at 1.5% of the instances in buffers.
Why the repair adds buffers that do not change the endpoint has not been
traced. The endpoint is the scan input where a chain crosses from feeder 1 to
feeder 2, read on the global-route database of top-route-9 at FF:

.. code-block:: text

   283.6  u_feeder_1/u_even.g_entry[2].stored[134]$_DFF_P_/CLK
   331.8  .../QN (SDFHx1_ASAP7_75t_L)
   367.0  hold12423/Y (BUFx2_ASAP7_75t_R)
   370.0  u_feeder_2/u_even.count[3]$_SDFFE_PP0P_/SI          data arrival
   372.2  u_feeder_2/u_even.count[3]$_SDFFE_PP0P_/CLK         capture clock
          -8.7 ps of hold; setup slack of the same path at SS 677.6 ps

The capture clock arrives 89 ps after the launch clock, because the two
feeders' entry registers hang on different gated branches. A delay cell
inserted at that pin by ``insert_buffer -load_pins`` would mend it, and the
branch skew is the cause to remove.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-6
     - top-route-9
   * - Setup before / after repair
     - -58.7 ps after repair
     - -63.9 / +0.1 ps
   * - Hold after repair
     - +1.7 ps
     - -8.7 ps
   * - Hold cells added at global route
     - 2,144
     - 986
   * - Cell area after global route
     - not recorded
     - 10,593 um2

Detailed routing of top-route-9 was stopped after track assignment, so that
the tile could be rebuilt on the new budgets, and the rebuilt top has no
routed, signed-off or own-check figures yet.
