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

Slew tables (views-4 to views-8)
--------------------------------

Run views-4 repeated ``make check-views`` at commit 7b05674 on the routed top
of top-route-12 with the routed tile of tile-route-7 and read the figures of
own-checks-11 again: 35 port groups beyond 10 ps at SS and 31 at FF. The
paths of the failing groups were then read with ``report_checks`` in the
flat session and in the view session of the top, and in a session of the
tile alone that swept the slews at its ports. Runs views-5 and views-6 timed
the top with trial views only and compared them with the flat tables of
views-4, which do not depend on the views.

Cause
~~~~~

Three faults of the views were found, and a fourth that hid one of them:

- The top drives the tile's clock pin at 39 to 51 ps of slew at FF, and the
  model took every check and clock arc at an ideal slew there. In flat timing
  ``u_tile_0/delaybuf_8_clk`` takes 20.0 ps at 48.9 ps of input slew, against
  13.4 ps in the tile's own session. In the tile session, 40 ps of slew at
  the clock port lowers the hold slack of every input by about 6 ps, raises
  its setup slack by as much and delays the outputs by about 5 ps.
- Each setup check was taken at 60 ps of data slew, while the top drives
  most data pins much faster (``row_data`` at about 8 ps). With the clock
  slew, this made the setup of ``row_data`` 15.8 ps pessimistic (median, FF).
- The wrap feedthrough's arc had no input slew. Flat timing takes 27.2 ps per
  tile on the falling edge of ``wrap_east_out[15]`` (the BUFx3 at 28.5 ps of
  input slew, and 6.9 ps of wire), where the view took 20 to 22 ps.
- The latest clock-to-output arc of write_timing_model reads about 6 ps later
  than the arrival in the model's own session (``cand_data[103]`` at FF and
  5.76 fF: 276.9 ps in the model, 270.8 ps in the session). This offset
  happened to cancel the missing clock slew on the outputs.

The optimistic hold of ``row_data`` in the trial of views-3, which indexed
the data slew alone, is consistent with the missing clock slew.

Fix
~~~

flow/scripts/views.tcl now writes each input check as a table over the slew
at the clock pin (0 to 120 ps) and at the data pin (0 to 150 ps). Each entry
is the model's check grown by the slack lost against the ideal timing
without derates, as before, but measured at that pair of slews with the
level's derates. Both clock-to-output arcs and the wrap arcs are tables over
the related pin's slew and the load, measured in the same session without
derates, so the top derates them once. The top adds the model's own
capacitance of an output to the load of its net, so each load index is the
measured load plus that capacitance. The first trial (views-5) left that out.
It counted the 8 fF of internal wire of a wrap output twice and read the wrap
up to 152 ps late at tile 7.

The inputs keep their 60 ps slew limit (320 ps on the wrap inputs), every
checked input keeps its setup and hold check, and every registered output
both clock arcs. The feedthrough is measured in a pass of its own, from a
clock of its own with the register paths false, so that an output with both
kinds of arc, which the top may have, gets each table from its own paths.
The tile has none, and its fast view is the same byte for byte either way.
Writing one corner's view took 3 min 16 s at 2 threads in views-6, and
4 min 51 s with the second pass beside the check of views-8.

Results
~~~~~~~

The figures are view less flat, least, median and most over the pins of a
group, in ps, as in the table above. Run views-8 is ``make check-views`` at
commit 3dba3e9 with the views that it wrote. The later commits leave the
tile's views as they are: the fast view of 622efdb and the slow and typical
views of 96c2073 are identical to those of views-8.

.. list-table::
   :header-rows: 1

   * - Group and figure
     - views-4, SS
     - views-8, SS
     - views-4, FF
     - views-8, FF
   * - ``row_data``, setup
     - -25.1 / -21.5 / -11.2
     - +0.3 / +1.7 / +2.3
     - -18.3 / -15.8 / -10.4
     - +0.1 / +1.3 / +1.9
   * - ``row_data``, hold
     - -3.9 / +3.3 / +7.5
     - -0.2 / +0.2 / +1.2
     - -2.0 / +2.9 / +5.0
     - -0.2 / +0.1 / +1.2
   * - ``cfg_iso_k0``, setup
     - -24.3 / -18.0 / -11.9
     - +0.6 / +1.4 / +2.0
     - -18.0 / -14.5 / -8.1
     - +0.0 / +1.0 / +1.6
   * - ``cfg_iso_k0``, hold
     - -71.8 / -65.8 / -58.3
     - -68.4 / -66.3 / -62.9
     - -53.1 / -46.7 / +5.3
     - -50.5 / -48.4 / +1.2
   * - ``row_first``, hold
     - -50.4 / -37.2 / -7.9
     - -52.6 / -38.6 / -10.6
     - -4.1 / +3.1 / +3.9
     - -7.0 / +0.3 / +0.3
   * - ``rst_n``, hold
     - -26.4 / -23.1 / -21.1
     - -28.7 / -28.2 / -27.8
     - -10.5 / +4.4 / +5.5
     - -15.3 / +0.0 / +0.2
   * - ``scan_in``, setup
     - -38.5 / -35.2 / -30.5
     - -18.9 / -18.5 / -17.9
     - -21.4 / -19.6 / -16.9
     - -5.9 / -5.6 / -5.2
   * - ``scan_in``, hold
     - +21.8 / +25.3 / +28.1
     - +20.8 / +21.1 / +21.6
     - +9.7 / +11.9 / +13.3
     - +8.6 / +8.8 / +9.1
   * - ``west_tower_in``, setup
     - -21.1 / -19.2 / +60.3
     - -72.7 / +1.3 / +1.8
     - -16.0 / -14.0 / +33.9
     - -42.9 / +1.1 / +1.6
   * - ``west_tower_in``, hold
     - -66.6 / -0.5 / +8.8
     - +1.6 / +2.0 / +73.2
     - -35.7 / +0.2 / +8.0
     - +1.1 / +1.4 / +42.8
   * - ``east_claim_in``, setup
     - -20.8 / -14.2 / +39.9
     - -18.1 / +1.3 / +1.8
     - -15.3 / -10.5 / +20.2
     - -13.0 / +1.2 / +1.7
   * - ``east_claim_in``, hold
     - -44.6 / +0.1 / +3.2
     - +1.7 / +1.9 / +20.6
     - -25.2 / +0.5 / +8.8
     - +1.1 / +1.3 / +14.4
   * - ``cand_data``, earliest arrival
     - -7.4 / -5.5 / -3.1
     - +1.8 / +2.2 / +3.4
     - -4.1 / -3.0 / -1.7
     - +1.2 / +1.6 / +2.2
   * - ``cand_data``, latest arrival
     - +3.7 / +4.7 / +6.5
     - +0.5 / +0.8 / +1.9
     - +0.1 / +0.9 / +1.9
     - +0.3 / +0.5 / +1.0
   * - ``scan_out``, latest arrival
     - +4.4 / +6.9 / +13.2
     - +0.8 / +3.3 / +13.1
     - +0.9 / +2.6 / +6.9
     - +0.5 / +2.5 / +9.0
   * - ``wrap_west_out``, latest arrival
     - -66.7 / -14.6 / +23.4
     - +3.5 / +9.0 / +90.0
     - -35.8 / -5.3 / +16.9
     - +3.3 / +7.5 / +54.6
   * - ``wrap_east_out``, earliest arrival
     - -48.9 / -8.9 / +14.9
     - +5.4 / +12.3 / +76.3
     - -18.5 / -0.7 / +13.0
     - +4.4 / +9.1 / +40.0
   * - Groups beyond 10 ps
     - 35
     - 31
     - 31
     - 25

Still open
~~~~~~~~~~

check-views still fails in views-8, with 31 groups beyond 10 ps at SS and
25 at FF. Run views-7 found the views of the inputs below within 2.3 ps of
the worst flat path through each pin, the scan inputs once the shift below
is taken off. It timed every pin of ``cfg_iso_k0``, ``cfg_iso_k1``,
``row_first``, ``row_valid``, ``rst_n`` and ``scan_in`` with
``find_timing_paths -through`` in the flat and view sessions at both
corners, beside the pin figure that the check reads. The misses that remain
come from three properties of the flat reference, and the check and its
tolerance were left as they are:

- The check reads the hold slack of the tile's load pins as a pin property.
  For the enable registers behind ``cfg_iso``, ``row_first``, ``row_valid``
  and ``rst_n`` that property takes the required time of the register's own
  enable loop, which shares the whole clock path and earns its reconvergence
  credit. At FF ``u_tile_0/cfg_iso_k0[6]`` reads 306.1 ps at
  ``hold3924/A``, where the worst path through the pin reads 255.4 ps. The
  loop into ``u_row_input.input_iso_k0[6]$_DFFE_PP_/D`` requires 336.7 ps
  and the path from the pin 376.4 ps. At SS the property reads 64.1 to
  68.9 ps above the worst path on ``cfg_iso_k0``, and the view agrees with
  the worst path within -0.4 to +2.3 ps.
- The top's scan inputs are port paths, and their budgets start at the
  register nearest the mean clock arrival. The flat session counts the
  tiles' registers and picks ``u_tile_3/u_window.g_running_sum[8].lower[5]``
  at SS, the view session the top's ``u_feeder_0/u_odd.g_entry[1].stored[95]``,
  whose clock arrives 20.3 ps later (late edge) and 21.0 ps later (early
  edge). Less this shift, the view reads the scan inputs' setup 1.8 ps and
  hold 0.2 ps from flat timing at SS (median), and 1.3 and 0.1 ps at FF
  (6.9 and 8.7 ps of shift).
- The flat session loses the tile's coupling capacitors on a port node.
  ``u_tile_0/_31097_/Y`` drives 6.84 fF there, while the tile's SPEF gives
  its net ``wrap_east_out[3]`` 8.46 fF, of which 2.97 fF couple at the port
  node. Each tile then adds 9.0 ps at SS to that bit in the view, against
  0.8 to 1.2 ps (median) on the bits with under 0.3 fF at the port node.
  This reaches 73 to 97 ps at the far end of the wrap on the worst bits and
  the exchange inputs that the wrap feeds. The views follow the tile's own
  extraction, which its sign-off uses.

The views' own error that remains is on the outputs. On the wrap bits whose
feedthrough wire lies on the input side of the tile, the model lumps the
wire's 7 to 8 fF at the input pin, so the driving tile's arc sees it without
the wire's resistance. ``wrap_west_out[5]`` takes 33.7 ps per tile at SS in
the view against 32.0 ps flat, where ``wrap_east_out[15]``, with its wire on
the output side, takes 47.9 against 47.7 ps. With about 5 ps at the first
tile, where flat timing reads an output at its driver and the view at the
pin after the tile's output wire, the bits without coupling on a port node
reach 9 to 18 ps at the far end at SS (median by figure) and 7 to 13 ps at
FF. ``u_tile_1/scan_out[2]`` reads 13.1 ps late at SS, as in views-4. Its
``output1061`` drives 21.5 fF of the top's net at 145 ps of slew, with
40 ps of wire, and the view's table takes that load lumped at the pin.

Not run: views.tcl for the top (``make top-views``), since this build folder
holds no routed top database. The typical view was written but is not timed
by check-views.

Wrap chain on the tile of tile-route-14 (views-cause-1)
-------------------------------------------------------

With the feedthrough buffer at each wrap input pin, the check-views figures
of own-checks-18 grew along the east-going wrap, tile by tile. At SS the
earliest fall arrival of ``wrap_east_out[0]`` reads, view less flat:

.. list-table::
   :header-rows: 1

   * - Tile
     - Flat (ps)
     - View (ps)
     - View less flat (ps)
   * - u_tile_0
     - 541.90
     - 552.49
     - +10.6
   * - u_tile_1
     - 588.33
     - 600.67
     - +12.3
   * - u_tile_4
     - 727.64
     - 745.24
     - +17.6
   * - u_tile_7
     - 866.93
     - 889.73
     - +22.8

Run views-cause-1 timed one wrap path (bit 0, SS, functional mode) stage
by stage in the flat session and in the view session of flat_timing.tcl, on
the same databases. Three parts add up to these figures:

- The views carry only a latest arc through the wrap feedthrough, because
  views.tcl writes earliest arcs only for clocked outputs. Each tile's
  earliest delay reads 48.02 ps in the view against 46.43 ps flat, so every
  tile adds 1.74 ps at the earliest and 0.41 ps at the latest. Of the
  1.84 ps before derating, 0.78 ps comes from the smaller earliest pin
  capacitances inside the tile, 0.67 ps from the input slew (31.70 ps in
  the view against 29.24 ps flat) and 0.33 ps from the neighbour's wrap
  input pin.
- Flat timing reads a tile output at its driver inside the tile, and the
  view at the port. The wrap driver ``place708`` reaches the far-side port
  through the tile's own 10.1 fF wire, which the view's arc includes. This
  puts 7.6 ps (earliest) to 8.8 ps (latest) on every wrap output figure.
- The launch from ``u_tile_0`` adds 1.7 ps once.

So the first tile reads +10.6 ps and the last +22.8 ps. The same path sets
the hold slack of every tile's ``wrap_east_in[0]`` (from ``u_tile_0``
``u_west_link.link_out[0]`` to ``u_tile_7`` ``u_east_link.receive_data[0]``),
which the view reads 14.3 ps optimistic. ``u_tile_1/scan_out[0]`` shows the
reading offset alone: +11.3 ps at the pin, +2.1 ps at its load on the top.

The 5 fF output load of the tile's constraints plays no part, because
views.tcl times each table at its own loads. A trial copy of the slow view
with an earliest arc on ``wrap_east_out[0]`` cut the error per tile to
0.42 ps and the hold slack difference from 14.3 to 3.5 ps. The reading
offset still leaves more than 10 ps from ``u_tile_3`` on, so the check would
still fail at its reading points.

Not run: the FF corner (own-checks-18 shows +17.5 ps at ``u_tile_7``), the
west-going wrap beyond its per-tile figure (+1.25 ps at the earliest rise),
and a rewrite of views.tcl or of the check's reading point. Neither has been
changed.
