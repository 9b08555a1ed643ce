Bisque-TF design review
=======================

Each row is a finding of the plan's review, a concrete case worked against the
requirements and the plan. Rows 13 to 16 come from a second reading of the
fixed plan. The last column names the test or run that covers the case, with
"planned" where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The wrap runs from the column 6 and 7 registers at tile 7's east edge
       to the receive registers at tile 0's west edge, about 490 um rather
       than 370. At 110 ps a tile plus strap multiplexers it needed 1,000 ps
       or more against the 941 ps period.
     - high
     - Feedthroughs are buffers only, with no straps or multiplexers. The top
       closes the ring with hooks outside the end tiles, and each of the eight
       tile crossings is budgeted at 60 ps (the specification, Wrap budget).
     - Flat timing script, both wrap directions: +204.2 ps on the placed
       levels, and +34.3 ps with the top's first clock tree and the routed
       tile. Testbench run ties, with claims across every tile boundary and
       the wrap.
   * - 2
     - At LANES = 4 a 24-cycle read window leaves 2 or 3 cycles of a
       crossing for 12 row writes, so about 9 rows a crossing are dropped at
       any phase.
     - high
     - Reads take 12 consecutive cycles at both LANES values. At LANES = 4 a
       row queue in the tile takes the rows at full rate.
     - Feeder cycle model at LANES = 4 and 8. Testbench run workload at
       LANES = 8.
   * - 3
     - Link latencies differ by any number of cycles, so with one read phase
       for all eight buffers some feeder always receives words during its
       read and drops rows.
     - high
     - Each stream has a write skid of four rows, and the two skids of a
       feeder are written in turn. A stream gives at most one word in two
       cycles, so no row is lost at any phase within the stream contract,
       and the plan no longer relies on arranged phases.
     - Testbench run phase_sweep, each stream's phase across a crossing
       with the sticky errors clear. Run overrun, past the contract, which
       must set ``ERROR_SKID``. Feeder cycle model, which loses rows with
       three rows a stream and none with four.
   * - 4
     - Two streams are less than a crossing apart and have equal offsets. A
       core reset released between their markers puts even and odd rows of
       different crossings into one slot, silently and for good.
     - high
     - A stream's slot is the crossing counter at its own marker less its
       offset, so it depends only on the link's latency. Markers close to the
       counter's step set a sticky error (see also row 13).
     - Testbench run core_reset, with streams at different latencies and
       markers on every stream in the first cycles after the reset. Releasing
       the reset at every cycle of a crossing is not tested.
   * - 5
     - After a core reset the scheduler reads slots holding old or random
       data and sends them as frames, so gate simulation from random starts
       is not bit-exact.
     - high
     - Software sets a run bit to start alignment. Each stream waits for its
       first marker, nothing is read until ``DELAY`` crossings have started,
       and ``cand_valid`` stays low until written data arrives.
     - Testbench run core_reset in mid-traffic, with a tower word in the
       first cycle after the reset.
   * - 6
     - A core reset during a read leaves ``apb_pready`` low and later
       completes the access as OKAY. An APB reset during a waiting table
       write lets the core write cleared data.
     - high
     - The core half of the bridge is reset by the APB reset synchronised
       into ``clk``, captures address and data on the first request, answers
       with an error during a core reset and waits for the request to fall
       after any reset.
     - Testbench runs handshake_reset (core reset at each handshake phase),
       apb_reset (APB reset during a waiting table write) and core_reset,
       each with an access in the first cycle after the reset.
   * - 7
     - Tile candidates had no valid bit, so 32 empty candidates were
       calibrated to their bin-0 offset and could outrank a real one.
     - medium
     - Each candidate carries a valid bit. Invalid candidates bypass the
       tables as ET 0, and the sorter ranks all valid candidates first.
     - Testbench run tables with an empty crossing, an all-255 crossing with
       non-zero bin-0 offsets and a negative offset that saturates.
   * - 8
     - The locked macro power was added to the fakeram Liberty's own power
       of about 3 mW a macro, giving about 55 mW instead of 19.2 mW.
     - medium
     - The locked limits no longer set it. Sign-off reads a copy of the
       Liberty without power, and the project's configuration sets 2.0 mW a
       buffer and 0.8 mW a table.
     - Sign-off power report showing 19.2 mW of macro power (planned).
   * - 9
     - A tile of 50,000 cells stays under the 52,000-cell ceiling but cannot
       fit an outline sized for 26,000 cells at 62%.
     - medium
     - None. The ceiling stays at twice the estimate because synthesis
       settings alone move the count by about half. The outline, fixed at RTL
       freeze, and the utilization check bind the area.
     - Utilization check: 63% placed and 70.2% after the clock tree and hold
       repair of the first routed tile, which is open.
   * - 10
     - A single 27-cycle gap is 25.41 ns, and a mean over part of a
       16-crossing period can land above 25.0 ns by chance.
     - medium
     - The figure is the mean interval over whole 16-crossing periods, 425
       cycles or 24.995 ns a crossing.
     - Testbench run workload, whose length is a whole number of 16-crossing
       periods.
   * - 11
     - A top clock tree within 100 ps that clocks tile t+1 70 ps late fails
       hold on all exchange bits, and the fix would mean hardening the tile
       again.
     - medium
     - Skew is shared as 30 ps inside a tile, 50 ps across the tile clock
       pins and the top's flops, and 20 ps for the flat analysis. The
       exchange hold margin is set in row 16.
     - Skew script over all core flops (188.6 ps with the top's first clock
       tree, open), and the flat timing script for hold at FF.
   * - 12
     - Each fakeram input needs about 50 ps of hold, about 6,000 hold
       buffers or some 12% of the top's own area.
     - medium
     - Macro clock pins are tapped early from the register tree instead of
       being balanced on a separate tree.
     - Hold-buffer area check at each level: 5.6% in the routed tile and 7.9%
       in the top after its clock tree.
   * - 13
     - A stream that leads stream 0 by half a cycle has its marker in the
       same cycle as stream 0's on some crossings and one cycle earlier on
       others, so part of its crossings are written to the wrong slot.
     - high
     - A second slot counter B takes counter A's value 13 cycles later. Each
       stream selects A or B (``STREAM[s].SELECT``) so that its markers lie
       far from the chosen counter's step. ``PHASE[s]`` shows where the
       stream's markers fall, and ``ERROR_MARKER`` flags a marker within one
       cycle of the step.
     - Testbench runs markers, with markers in the cycle of and before a
       counter-A step, and phase_sweep.
   * - 14
     - One lost stream-0 marker leaves the crossing counter a step behind,
       so several crossings are written to the wrong slots without any error
       and a frame is dropped.
     - high
     - Crossing starts come from stream-0 markers 26 or 27 cycles apart. When
       the marker is missing, a timer makes the start 27 cycles after the
       previous one and sets ``ERROR.TIMER``. A displaced marker is ignored
       and flagged. One crossing is spoiled at most, and its frame is not
       sent.
     - Testbench run markers, with a lost stream-0 marker, and run overrun,
       with a displaced one.
   * - 15
     - The first frames after ``RUN`` is set can carry rows left in the
       slots from before, and they are sent as valid.
     - high
     - Each slot keeps one bit for each stream, cleared when ``RUN`` is set,
       set by that stream's marker, and sampled and cleared when the slot's
       read begins. A frame is sent only if all 16 bits were set.
     - Testbench runs markers and core_reset, which clear and set ``RUN`` in
       mid-traffic and check the first frames.
   * - 16
     - The exchange inputs were hold-fixed against 70 ps, but the skew shares
       allow up to 100 ps between neighbouring tiles' registers, so a clock
       tree within its shares can fail hold on the exchange at FF.
     - high
     - The exchange inputs are hold-fixed at FF for a -35 ps minimum input
       delay between the tiles' mean clock arrivals, plus the tile's own
       register offsets, which its clocked timing sees. The 35 ps is 15 ps
       between neighbouring tile clock pins, which the top's balanced tile
       tree must hold after routing, and the 20 ps flat share. The tile
       clocks its receive registers about 20 ps ahead of its mean on clock
       chains of their own. The slow-corner delay of those hold cells is
       counted in the wrap's one-cycle budget, which must be met before the
       tile is frozen (the specification, Wrap budget).
     - Tile sign-off and flat timing script, exchange hold at FF and both wrap
       directions at SS with the hold cells in place. With the -35 ps
       budget and the clock chains, the tile misses hold on eight exchange
       inputs by up to 4.1 ps at FF and meets it at SS (run
       tile-signoff-5, against 90.1 ps in tile-signoff-4). The top clocks
       the eight tiles from one balanced tree, which put every tile clock
       pin at one arrival before routing (runs, Clock tree of the top), but
       the 15 ps between neighbouring tile pins is not yet shown on the
       routed top, and flat timing has not been run with this tile. The
       case is open (runs, Exchange hold of the routed tile). Skew script
       and hold-buffer area check as in row 11 and 12.


Open
----

The exchange, wrap and feedthrough budgets of the tile were derived again
from the tile clock pins of the routed top and the flat timing of the routed
levels. The derivation awaits review. It is in Bisque-TF specification, Sizes
and margins, under Tile clock pins, Exchange budget and Wrap budget. Row 16
still gives the earlier input minimum of -35 ps.
