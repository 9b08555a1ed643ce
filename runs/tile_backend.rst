First pass of the tile to GDS
=============================

The placed tile (run tile-place) was taken through the clock tree, global and
detailed routing, fill and GDS with the stages of ``flow/scripts``, then
through a full ``signoff run signoff/tau_tile.toml``.

Clock tree
----------

A first tree of LVT buffers left the ungated flops 170 ps after the gated ones
in a scratch trial, and the repair that followed put hold cells on
``scan_in`` and ``row_first`` paths and broke setup (WNS -41.6 ps, 3,024 hold
buffers). The stage now builds the tree from SLVT ``BUFx12f``, ``BUFx16f`` and
``BUFx24`` with 6 ps of hold margin and ends with a setup pass that keeps the
hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Cells
   * - Clock tree, first try
     - -41.6
     - -510.6
     - -92.5
     - 3,024
     - 22,834
   * - Clock tree
     - -3.5
     - -7.7
     - -91.8
     - 2,528
     - 22,029
   * - Global route with repair
     - -13.6
     - -15.5
     - -92.3
     - 2,792
     - 22,290

Insertion delay is 235 to 260 ps at SS and 143 to 182 ps at FF, and the
flops spread by 25 ps at SS and 39 ps at FF.

Exchange hold
-------------

The hold misses are all on the 108 exchange inputs (``west_tower_in``,
``east_tower_in`` and the claim inputs), up to 90 ps at FF. Their setup slack
is 89.6 ps at SS, and the remaining hold at FF would need about 190 ps of
cells at SS, so repair stops. The receive flops sit on the ungated part of
the tree, whose leaves are dominated by wire, and are clocked 41 ps after the
tile's mean at FF but 12 ps before it at SS. The gated branches go through
the clock gates, whose delay scales with the corner. The 5% derates add
about 15 ps at FF, with no common-path credit because the branches split at
the root. The tile's tree therefore exceeds its 30 ps skew share at FF, and
the receive flops carry the excess into the exchange hold budget of Bisque-TF
constraints (Neighbour exchange and the hold margin).

Routing and sign-off
--------------------

Global routing had no overflow (M2 47%, M3 48%, M4 16%, M5 11%, M6 0.6%).
Detailed routing started at 6,404 violations and ended at 0. ASAP7's LEF has
no antenna rules, so antenna repair had nothing to do.

The first full sign-off of the tile failed on three checks of its own and on
the pending rows that no longer matched anything:

::

  OPEN  slack        22 of 30 items passed
        fail output_setup/func/SS: -0.017038 ns, link_out[0] to west_tower_out[0]
        fail setup/func/SS: -0.000419 ns, scan_in[1] to u_row_input.input_row[14]/SI
        fail hold/func/FF: -0.098809 ns, west_tower_in[1] to u_west_link.receive_data[1]/D; 112 of 8789 endpoints
  OPEN  electrical   12 of 13 items passed
        fail port_buffers: 114 ports meet logic with no buffer or pad between
  figures: die_area_um2=5419.6 cell_area_um2=3654.8 power_mw=2.7078 setup_slack_ns=-0.017038 hold_slack_ns=-0.098809

Placement, grid, routing, DRC (on 36 of 66 windows), LVS by tracing,
equivalence, gate simulation, crossings, power and IR all passed. The
pending list was rewritten for each level.

Second pass
-----------

The tile was built again from its RTL at commit b018497, with a buffer on
every switching port (port_buffers.rst), and signed off in run
tile-signoff-3.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placement (tile-place-2)
     - -0.5
     - -0.5
     -
     - 19,248
   * - Clock tree (tile-cts-2)
     - -19.0
     - -35.1
     - -81.2
     - 22,360
   * - Global route with repair (tile-route-2)
     - -23.2
     - -39.9
     - -87.4
     -
   * - Sign-off (tile-signoff-3)
     - -29.7
     -
     - -90.1
     -

Detailed routing ended with no violation after 43 minutes beside the top's
placement. The sign-off passed 24 checks, electrical among them. Slack
fails on the same two groups as before: the exchange inputs miss hold by up
to 90.1 ps at FF (111 endpoints), and 17 exchange outputs miss their output
budget at SS, the worst ``west_tower_out[1]`` by 29.7 ps, with the port
buffer now between the send register and the pin. The electrical check
failed only because its pending row no longer matched a miss.

::

  FAIL  slack        22 of 31 items passed
        fail output_setup/func/SS: -0.029678 ns, link_out[1] to west_tower_out[1]; 17 of 333 endpoints miss
        fail hold/func/FF: -0.090068 ns, west_tower_in[1] to u_west_link.receive_data[1]/D; 111 of 8789 endpoints miss
  figures: die_area_um2=5419.6 cell_area_um2=3655.7 power_mw=2.6726 setup_slack_ns=-0.029678 hold_slack_ns=-0.090068
