Rebuild with the function mends
===============================

Runs top-place-11, top-cts-16, top-route-16, top-eco-19 and top-signoff-10,
and own-checks-15: ``make signoff SIGNOFF_FLAGS=--record`` at 3595d35 on a
build folder that this machine began empty, with the tile of tile-route-12
(12 threads for the top, 3 jobs for the tile's sign-off beside it).

Result
------

The top now misses setup at SS on the write data of one alignment buffer,
u_feeder_4/u_buffer.u_macro. The flow's final report reads -62.7 ps of
setup (TNS -618.0 ps) and +1.4 ps of hold:

::

   u_feeder_4/forward_even$_SDFF_PN0_/QN ... u_feeder_4/u_buffer.u_macro/wd_in[112]  -62.70
   u_feeder_4/forward_even$_SDFF_PN0_/QN ... u_feeder_4/u_buffer.u_macro/wd_in[39]   -61.55
   u_feeder_4/run_local$_SDFF_PN0_/QN    ... u_feeder_4/u_buffer.u_macro/wd_in[54]   -39.42

Cause
-----

Three things meet on that path.

- The skid forwarding of ab3b0e8 and the write block of 9d6581a put the
  registered ``forward_even``, ``forwarding`` and ``sampled`` terms into
  ``pop``, which selects the skid entry onto the write data of all 128
  bits. The worst path runs through five gates and two buffers of that
  select tree (fanouts 20, 29 and 17) before the entry multiplexer, 493 ps
  after the launching clock at SS.
- The memory's clock pin is 117 ps ahead of the launching register at SS
  (394.7 against 512.0 ps), and the memory needs 50 ps of hold on its data
  at every corner. The tree stage's hold repair stopped there at -15.5 ps
  (RSZ-0064), and global route's at -15.6 ps at its buffer cap.
- The ECO then chose an HB2xp67 for the pin from its table (45 ps at SS for
  a small load) against 26.7 to 59 ps of setup, but after the full route
  the cell drove 7.0 fF at a 122.5 ps slew and took 124.2 ps.

The same tree stage also clocked the stream input registers of the feeders
75 to 118 ps after the tower ports' reference at SS, so hold repair at global
route put up to six cells (470 ps at SS) on one tower input of
u_feeder_4/u_odd.word and left it 67.7 ps short of setup. The ECO's swaps to
SLVT mended those inputs (+6.1 ps on the ECO's own parasitics).

What would mend it
------------------

Not tried here: register the write select of each feeder, so that ``pop``
and the entry multiplexer start from flops; and time each ECO delay cell
with its real load before keeping it, as runs/tile_eco.rst found for the
tile. Either changes the top from its synthesis or its ECO on, a rebuild of
about four hours.
