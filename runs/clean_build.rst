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
