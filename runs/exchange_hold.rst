Exchange hold of the routed tile
================================

The tile's first routed run (tile-signoff-1) misses hold on all 108 exchange
inputs, by up to 98.8 ps at FF and 58.5 ps at SS. Scratch experiments on
copies of the tile's clock-tree database, judged one corner a session with
placement parasitics, looked for a clock-tree change that closes it. None
did, and the figures show why.

What the paths need
-------------------

The worst path (``west_tower_in[2]``) needs about 100 ps of data delay at FF,
against the 82 ps of the budget in Bisque-TF constraints (Neighbour exchange
and the hold margin).

.. list-table::
   :header-rows: 1

   * - Item at FF
     - Budget
     - Measured
   * - Input minimum
     - 70 ps
     - 70 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Hold of the receive flop
     - -0.4 ps
     - 6.3 ps
   * - Clock derate on the capture path, no common-path credit
     - not counted
     - about 16 ps
   * - SS to FF delay ratio of the hold cells that repair picks (BUFx2, RVT)
     - 1.9
     - 2.2

The receive flops are not the late ones. Most sit 5 ps before the tile's
mean at SS and 3 ps after it at FF, and only three west leaves reach 20 ps
after it at FF. The tile's flops spread by 39 ps at FF and 33 ps at SS, over
its 30 ps share, set by ungated leaves in the south-west corner and by one
clock-gate group.

Experiments
-----------

For each path, closing hold at FF with hold cells while keeping setup at SS
above -10 ps falls short by 86 to 122 ps with RVT cells, 63 to 89 ps with LVT
and 53 to 77 ps with SLVT. Moving the receive flops within the tile's skew
share is worth about 54 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Cells
   * - Clock tree as built (tile-cts)
     - -3.5
     - -7.7
     - -91.8
     - 2,528
     - 22,029
   * - Receive flops on 18 RVT chains tapped four levels up
     - -15.5
     - -32.8
     - -49.6
     - not counted
     - 22,446
   * - The same, and SLVT hold cells only on the exchange inputs
     - -16.0
     - -39.9
     - -24.3
     - 3,356
     - 22,935

The last run reaches +12.3 ps of exchange hold at SS and -23.6 ps at FF, but
its flops spread by about 50 ps, because the 18 chains load one tree net,
and the send side then misses setup by 13.8 ps. None of these runs went on
to routing, and none is in the flow.

Result
------

The exchange hold does not close within the tile with the present budgets.
Closing it needs several of these together: the send registers clocked late
and the receive registers early, both within the 47 ps that sign-off allows
port registers, low-ratio (SLVT) hold cells, a tighter tile tree, and a
smaller input minimum from a top tree that holds neighbouring tiles' clock
pins closer than the 50 ps share. Each of these takes setup from the phi
wrap, which ends in the same receive registers, and the flat wrap on the
placed levels had 204.2 ps before skew, derates and hold cells. If the flow
cannot close both, the tile's edge link needs an RTL change, such as a
neighbour path launched half a cycle later with the wrap on ports of its own.

Study with the balanced tile tree
---------------------------------

Once the top clocked its eight tile pins from one balanced tree
(top_clock_tree.rst), the 50 ps that the -70 ps input minimum keeps between
neighbouring tile clock pins became the lever to study. Nine scratch runs
rebuilt the tile's tree from its placement of run tile-place-2 with copies
of the flow of commit b018497, and timed SS and FF in sessions of their own
with placement parasitics. None was routed or signed off, and none is in
the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS (ps)
     - Inputs' own setup at SS (ps)
     - Exchange hold at FF (ps)
     - Exchange hold at SS (ps)
     - Cells
   * - r0
     - none (tile-cts-2, timed again)
     - -20.1
     - 53.4
     - -82.1
     - -31.7
     - 22,360
   * - r1
     - input minimum -50 ps
     - -15.4
     - 23.8
     - -50.5
     - 12.8
     - 22,471
   * - r8
     - input minimum -35 ps
     - -15.3
     - 1.3
     - -23.5
     - 43.1
     - 22,576
   * - r2
     - clock chains for the link registers
     - -2.4
     - 2.4
     - -37.4
     - 4.8
     - 22,599
   * - r3
     - SLVT hold cells on the exchange inputs
     - -15.7
     - 52.7
     - -73.1
     - -29.3
     - 22,586
   * - r4
     - -50 ps, chains and SLVT hold cells
     - -6.1
     - -5.3
     - +3.9
     - +44.1
     - 23,006
   * - r5
     - -35 ps, chains and SLVT hold cells
     - -1.8
     - 9.4
     - +7.0
     - +32.6
     - 22,850
   * - r6
     - -35 ps and chains
     - -2.4
     - 1.8
     - +4.1
     - +51.0
     - 22,653
   * - r7
     - -35 ps and SLVT hold cells
     - -13.3
     - -4.6
     - -8.2
     - +54.8
     - 22,921

The link registers shared ordinary leaves of the tile's tree in its
south-west corner, where the receive registers sat up to 19.6 ps after the
tile's mean at FF and the send registers launched late at SS, which is the
setup miss on ``west_tower_out[1]``. The clock chains of runs r2 and r4 to
r6 take the link registers off those leaves: eight chains (receive and send,
west and east, two halves each, 27 registers a chain) of 20 clock cells in
all. The receive chains are tapped four levels below the root and start
with RVT cells, so those registers lead the mean by 12 to 24 ps at FF and 4
to 20 ps at SS. The send chains are tapped six levels down and stay within
9 ps of the mean. Every link register stays within the 30 ps that sign-off
allows port registers, and the tile's flops then spread over 49.4 ps at FF
against 39.5 ps before.

Only the input minimum and the chains together closed the exchange hold at
both corners with setup above -5 ps. Run r6 keeps 1.8 ps of setup on the
exchange inputs, which is the wrap's share at the receiving tile, and r5
keeps 9.4 ps for 197 more cells. The -35 ps minimum leaves 15 ps between
neighbouring tile clock pins after routing and 20 ps for flat analysis,
which the top's balanced tile tree must then be shown to hold. Not measured
in these runs: routing and the hold repair after global route, sign-off,
the TT corner, clock slew, the other port registers' offsets, the wrap's
own minimums (which come from the same 70 ps) and the flat wrap at the top.
In runs r3 and r7 a scan path into ``u_row_input.input_row[14]`` lost about
8 ps of setup at SS, for a reason not found.

The fix in the flow
-------------------

Run r6 of the study went into the flow. The tile's tree script moves the
link registers onto eight clock chains of their own, and the exchange
inputs take changes from 35 ps before the tile's mean in both modes and in
the sign-off budget (Bisque-TF constraints, Neighbour exchange and the hold
margin). The tile was then built again from synthesis and signed off.

The tree stage (tile-cts-3) repeated run r6 to the tenth of a picosecond:
the same tree report, 22,653 cells, and, timed one corner a session, the
exchange hold at +4.1 ps at FF and +51.0 ps at SS with the receive
registers 12.5 to 23.8 ps ahead of the mean at FF. The first routed build
(tile-route-3) named each chain net after the cell that drives it. The SPEF
reader took the nets' nodes for pins of those cells (STA-1652) and dropped
their parasitics, so the final report and the views put the receive
registers some 55 ps ahead of the mean at SS and read -21.9 ps of input
setup. The nets were renamed and the tile was built again from the tree
(tile-route-4), with no STA-1652 left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Exchange hold, FF and SS (ps)
     - Hold cells
     - Cells
   * - Clock tree (tile-cts-3)
     - -4.2
     - -11.0
     - +3.3
     - +4.1 and +51.0
     - 2,740
     - 22,653
   * - Global route with repair (tile-route-4)
     - -9.8
     - -25.7
     - -9.2
     - +5.1 (both corners)
     -
     - 22,879
   * - Final, extracted (tile-route-4)
     - -6.2
     - -17.0
     - -14.8
     - -4.6 (both corners)
     - 2,962
     - 22,879
   * - Sign-off (tile-signoff-5)
     - -8.7
     -
     - -14.3
     - -4.1 and +33.4
     -
     -

Detailed routing ended with no violation after 44 minutes, at 71%
utilization. The global-route figures of tile-route-3 differ (-19.8 ps of
setup on ``row_first`` against -9.8 ps), although its tree database
differed only in the chain nets' names.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - tile-signoff-4
     - tile-signoff-5
   * - Hold WNS at FF
     - -90.1 ps
     - -14.3 ps
   * - Exchange hold at FF
     - -90.1 ps (108 inputs)
     - -4.1 ps (8 inputs)
   * - Exchange hold at SS
     - -39.8 ps
     - +33.4 ps
   * - Output setup at SS
     - -29.7 ps (17 outputs)
     - -8.7 ps (11 outputs)
   * - Inputs' own setup at SS
     - 
     - +7.5 ps
   * - Register setup at SS
     - 
     - +2.0 ps
   * - Hold misses, all endpoints
     - 111 of 8,789
     - 11 of 8,789
   * - Cell area
     - 3,655.7 um2
     - 3,681.7 um2
   * - Power
     - 2.67 mW
     - 2.93 mW
   * - Verdict
     - OPEN, slack only
     - OPEN, slack only

::

  OPEN  slack        27 of 30 items passed, 168 s
        fail output_setup/func/SS: -0.008657 ns (at least 0), u_row_align.u_west_link.link_out[1]$_DFF_P_/QN to west_tower_out[1]; 11 of 333 endpoints miss, by 0.03733 ns in all
        fail hold/func/FF: -0.014327 ns (at least 0), scan_in[1] to u_row_input.input_row[14]$_DFF_P_/SI; 11 of 8789 endpoints miss, by 0.05709 ns in all
        fail hold/shift/FF: -0.014327 ns (at least 0), scan_in[1] to u_row_input.input_row[14]$_DFF_P_/SI; 11 of 8789 endpoints miss, by 0.05709 ns in all
  PASS  clocks       10 of 10 items passed, 1218 s
  PASS  sdc          20 of 20 items passed, 1220 s
  SIGNOFF OPEN tau_tile (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The other 21 checks passed, DRC, LVS by tracing, gate simulation and
mutants among them. The exchange hold at FF is the worst path into
``east_tower_in[30]``, which arrives at 161.9 ps through three ``BUFx2``
RVT hold cells, one SLVT and the port buffer, against a receive clock of
151.0 ps.

The exchange hold closed at SS and at TT (+9.6 ps), but lost about 9 ps at
FF between global route and extraction, and eight inputs on the east side
now miss by up to 4.1 ps (``east_tower_in[30]``, ``east_claim_in[4]``).
Their hold stood at +5.1 ps after the route-stage repair, under its 6 ps
margin, with the inputs' setup at SS down to -1.5 ps, so repair had no
room left for more cells. The receive registers lead the mean by 10.9 to 24.7 ps at FF and 1.7 to
21.1 ps at SS, and the send registers stay within 9.7 ps. The other three
hold misses are the ``scan_in`` paths into ``u_row_input.input_row`` (the
worst ``input_row[14]`` by 14.3 ps), which the route-stage repair also left
(RSZ-0064), for a reason not read. The output misses
are on ``west_tower_out[0]``, ``[1]`` and ``[3]``, ``east_tower_out[1]``
and seven east claim outputs, by 8.7 ps at most.

Power rose from 2.67 to 2.93 mW, which was not looked into. Not checked:
the 15 ps between neighbouring tile clock pins on the routed top, on which
the -35 ps minimum rests, since the top was not rebuilt with these views.
The flat wrap, the flat exchange hold and the top's own hold on its tile
ports were not timed either.
