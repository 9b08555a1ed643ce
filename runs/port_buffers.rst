Port buffers for the tile, a scratch trial
==========================================

The tile's sign-off finds 114 ports that meet logic with no buffer. A copy of
the placement stage, run on the tile's global placement in a scratch folder,
put a buffer on every switching port before repair: ``buffer_ports`` for the
inputs and outputs, with the wrap feedthrough nets held untouched, and
``insert_buffer`` for ``scan_en`` and ``test_mode``, which are under case
analysis. A first version that also buffered the wrap ports put a second
pair of buffers on each 60 ps feedthrough and failed placement by 9.2 ps
(TNS -490.5 ps over 56 wrap endpoints), so the wrap ports are left out. They
already meet a buffer at each end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow as committed
     - With port buffers
   * - Ports meeting logic with no buffer, placed
     - 378
     - ``clk`` only
   * - WNS / TNS at placement (ps)
     - -3.6 / -3.6
     - -4.2 / -9.0
   * - WNS / TNS after the clock tree (ps)
     - -3.5 / -7.7
     - -9.4 / -13.9
   * - ``west_tower_out[0]`` after the clock tree (ps)
     - -3.5
     - -0.9
   * - Cells after the clock tree
     - 22,029
     - 22,247

The change adds 490 buffers (386 cells net, because the ``scan_en`` tree
shrinks). It fixes the electrical item but costs about 6 ps of setup after
the clock tree, because legalising the buffers at the die edge moves them
after repair and the flow does not repair again. The exchange outputs sit at
their least delay (a scan flop's clock to QN, an inverter and the port
buffer, 110 ps of budget), and the flow bars larger scan flops. The trial
ran only placement and clock tree, not routing or sign-off, and is not in
the flow.

In the flow
-----------

From commit b018497 the placement stage buffers the ports in the same way
(``flow/scripts/port_buffers.tcl``) and legalises the buffers before repair,
so repair sees them where they stay. The tile then placed at -0.5 ps (run
tile-place-2) and its sign-off passed the electrical check (run
tile-signoff-3). The exchange outputs still lose setup after the tree, now
29.7 ps on ``west_tower_out[1]`` at SS, and the exchange inputs gained about
9 ps of hold from their buffers.
