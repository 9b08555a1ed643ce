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
