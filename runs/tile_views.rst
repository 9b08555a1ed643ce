Tile views against flat timing
==============================

Runs views-1 and views-2 time the routed top of top-route-6 twice at each
corner, flat with the routed tile of tile-route-4 in all eight instances and
with the tile's Liberty view (``make check-views``, checks/flat_sta.sh
``pins``). For every tile pin they write the earliest and latest arrival at
an output and the setup and hold slack of an input, and
flow/compare_abstracts.py holds each view figure to the flat one within
10 ps. Both ran on scratch copies of the tile's views, at 2 threads beside
the top's build.

Cause
-----

Flat timing at FF of own-checks-7 read -42.0 ps of hold from the tiles'
candidate outputs into the collector registers, which the top's sign-off
passed. Three faults of the views were found:

- write_timing_model gives an output one arc, from its latest register
  path. At FF ``cand_data[103]`` of the routed tile changes 192 ps after the
  tile's clock pin at the earliest and 284 ps at the latest, and the top
  checked hold against the later figure.
- write_timing_model leaves the level's derates out. The top derates the
  model's delay arcs but not its setup and hold arcs, so the inputs' checks
  read about 10 ps better than flat timing.
- The first form of the fix added the earliest arc at every ``direction :
  output`` line, which a bus group has too, so every bus got a bus-wide arc
  with the earliest delays of the pin before it (``cand_valid`` read 193 ps
  where its own earliest launch is 250 ps).

Fix
---

flow/scripts/views.tcl now adds to each clock-to-output arc a second arc with
the earliest register launch at each load index of the table, told apart by
an SDF condition (OpenSTA merges two plain arcs between the same pins, and a
``when`` condition disables the plain one). Setup takes the later arc and
hold the earlier. Each input's setup and hold constraints grow by the slack
that the tile's derates take from it, timed from the clock port with and
without them. Bus groups are skipped. With the corrected fast view the top of
top-route-6 reads -45.1 ps of hold into ``u_collect_7.east_pair[52]`` from
tile 7, against -42.0 ps flat and +44.4 ps with the old view.

Results
-------

The figures are view less flat, least, median and most over the pins of a
group, in ps. The view errs optimistic where it reads an earliest arrival
later, a latest arrival earlier or a slack larger than flat timing. In
views-1 the slow view had no earliest arcs and the fast view had them with
the bus fault.

.. list-table::
   :header-rows: 1

   * - Group and figure
     - views-1, SS
     - views-2, SS
     - views-1, FF
     - views-2, FF
   * - cand_data, earliest arrival
     - +66.2 / +114.3 / +154.0
     - -7.1 / -5.3 / -1.6
     - -3.8 / -2.9 / -1.0
     - -3.8 / -2.9 / -1.0
   * - cand_valid, earliest arrival
     - +39.3 / +46.3 / +61.6
     - -7.6 / -6.0 / -3.1
     - -57.3 / -53.0 / -46.8
     - -4.4 / -3.5 / -1.8
   * - west_tower_in, setup slack
     - +14.1 / +16.8 / +90.3
     - -1.1 / +0.9 / +75.1
     - +4.5 / +9.7 / +44.1
     - -4.2 / +0.8 / +35.2
   * - row_data, setup slack
     - +15.4 / +29.9 / +57.6
     - +0.3 / +9.5 / +38.1
     - +9.2 / +15.7 / +23.4
     - -0.2 / +2.8 / +11.2
   * - row_data, hold slack
     - -4.0 / +16.3 / +25.0
     - -24.4 / -3.6 / +4.3
     - +3.2 / +12.3 / +16.6
     - -9.6 / -0.1 / +3.1
   * - cfg_iso_k0, hold slack
     - -103.6 / -84.3 / -64.8
     - -125.5 / -104.3 / -86.1
     - -63.1 / -53.9 / +0.8
     - -77.0 / -67.1 / -13.1
   * - wrap_east_out, latest arrival
     - -96.9 / -17.8 / +21.8
     - -96.9 / -17.8 / +21.8
     - -60.7 / -2.6 / +15.7
     - -60.7 / -2.6 / +15.7
   * - Groups beyond 10 ps
     - 52
     - 38
     - 36
     - 31

The data, candidate and exchange outputs now agree within 8 ps at both
corners, and the medians of the inputs' checks within 10 ps. check-views
still fails, and the remaining misses are listed in signoff/pending under
``views``:

- The inputs' checks are scalars, with no index for the input slew. Where the
  top drives a tile pin slowly, flat timing reads the tile's inside slower
  than the view: the ``cfg_iso`` coefficients (up to 373 ps of slew at SS in
  top-signoff-3), ``row_first``, ``row_valid`` and ``rst_n``, the scan inputs
  and a tail of the exchange inputs. The view errs pessimistic on their hold
  by up to 125 ps and optimistic on their setup by up to 108 ps.
- The wrap feedthrough's arc has a table of the output load only, so the
  difference grows along the eight tiles, up to 97 ps at tile 7 at SS. The
  wrap is judged by flat timing (check-flat-timing).

Input-slew tables (views-3)
---------------------------

Run slew-2 timed every input of the routed tile from the clock port at input
slews of 0 to 150 ps: at SS setup loses 7.1 ps (median) at 25 ps of slew and
22.4 ps at 100 ps, and hold gains 6.9 and 18.1 ps. A trial of views.tcl wrote
each input's setup and hold arcs as tables over the input's slew (0 to
300 ps) and gave the inputs a ``max_transition`` of 300 ps. On the previous
top at SS (views-3) it brought the isolation coefficients' setup from +54.4 to
-7.9 ps (median, view less flat) and their hold from -104.3 to -53.9 ps, but
it made the hold of ``row_data`` optimistic by 11.3 ps (median, was -3.6 ps)
and that of the scan inputs, which the previous top drives at up to 672 ps,
beyond the table, by 39.0 ps. A view that errs optimistic on hold is worse than
the scalar one, so the trial was not taken into the flow, and why the flat
netlist gains less hold from the same slew than the tile's own session has
not been traced. The slew is not the difference: at SS ``u_tile_7/row_data[111]``
arrives at 47.0 ps in both the flat session (at its load ``hold3735/A``) and
the session with the trial view, whose hold slack there reads 240.0 ps
against 227.6 ps flat, and setup 487.7 ps against 495.3 ps.

Not run: the comparison on the routed top of this rebuild, which needs the
top's final database.
