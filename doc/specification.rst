Bisque-TF specification
=======================

Bisque-TF finds tau-lepton candidates in one eta slice of the Level-1
calorimeter trigger ASIC. It is built in ASAP7 for a core clock of
1.0625 GHz (941 ps) as eight identical hardened tiles (``tau_tile``) under a
top level (``bisque_tf``). Each tile covers eight phi columns of the slice.
The top holds the feeders with their alignment buffers, the calibration
tables, the sorter, the frame output and an APB3 slave, with 12 SRAM macros
in all. You will find the ports, registers and exact function in Bisque-TF
interface, which this specification does not repeat.

Crossing framing and the candidate frame follow the fielded FPGA trigger
described in the eFEX firmware documentation (processor FPGA top level, with
its TOB merging module and TOB readout). There, a start marker flags the
first word of each crossing, each link has its own delay setting, and sorted
trigger objects leave as 32-bit words with start and valid flags.


Data flow
---------

A crossing passes through the block in the following steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Action
   * - 1
     - Feeder t (top)
     - Streams 2t and 2t+1 are registered at the pins, paired into 128-bit
       rows and written into tile t's alignment buffer
   * - 2
     - Read scheduler (top)
     - All eight buffers are read in lockstep, one row a cycle for 12
       cycles, onto eight 128-bit row buses
   * - 3
     - Tile
     - Rows enter a window, and the edge columns are exchanged with both phi
       neighbours
   * - 4
     - Tile lanes
     - Seed, pair, cores, ring and isolation are computed for each tower of
       the window's centre row
   * - 5
     - Tile
     - Claims on shared pair towers are exchanged and resolved, and the four
       highest candidates are kept
   * - 6
     - Collector chain (top)
     - The 32 candidates are shifted east under the tiles, two a cycle
   * - 7
     - Calibration (top)
     - Two lanes look up gain and offset for the EM and HAD cores
   * - 8
     - Sorter (top)
     - The six highest candidates are kept, two inputs a cycle
   * - 9
     - Frame output (top)
     - Six words leave on the east edge on six consecutive cycles


Feeders and alignment
~~~~~~~~~~~~~~~~~~~~~

Each feeder sits under its tile and contains two stream input registers next
to the pins (66 bits each), a row assembler that holds a stream's low half row
until the high half arrives, a write skid of four rows for each stream, one
``fakeram_256x128`` alignment buffer, a read register and a row bus
register. A buffer holds 21 slots of 12 rows, 252 of its 256 entries, at
address slot x 12 + row.

The buffer is single-ported. Reads take 12 consecutive cycles of each
crossing at both LANES values, which leaves 14 or 15 cycles for writes. A
stream gives at most one word in two cycles, so it completes at most three
rows during a 12-cycle read, and a feeder at most six. These rows wait in the
skid and are written when the read ends. A row that is still the oldest in its
skid when the read reaches its own address is passed from the skid to the read
register in place of the buffer's data, and is not written. The read scheduler is shared by the
eight feeders and is described under Crossing framing.


Tiles
~~~~~

A tile has LANES lanes (8 by default, 4 also supported). Rows arrive one a
cycle on the row bus, with ``row_first`` on row 0. After the exchange, a
window of five rows by twelve columns (the tile's eight and two from each
neighbour) slides over them. With 8 lanes the tile evaluates the eight towers
of the centre row in one cycle. With 4 lanes it takes two cycles a row, and a
row queue after the exchange registers absorbs the faster arrival, so the
tile is busy 12 x 8 / LANES cycles of each crossing.

The lanes find seeds, pair each seed with its highest edge neighbour, sum the
EM and HAD cores and test the 5 x 5 ring against the two isolation
coefficients (``cfg_iso_k0``, ``cfg_iso_k1``), which the tile samples with
row 0. Two seeds can claim one tower only when they are two apart in a row or
a column and both pair toward the middle. Claims (seed flag, pair direction
and core ET) of columns 0, 1, 6 and 7 are exchanged with the neighbours in the
same way as towers, and the seed with the lower core ET is dropped. All tiles
apply the same tie rule, the wrap included. The tile then keeps the four
highest candidates by core ET and presents them with ``cand_done``.

Seeds are found in rows 2 to 9 only. A seed in row 2 that pairs south and a
seed of the southern eta slice that pairs north into the same tower (this
block's row 1) both survive, and likewise at the northern boundary between a
seed in row 9 and the northern slice's seed that pairs south into row 10.
This conflict with the neighbouring eta slices is not resolved in the block,
and both candidates leave in their slices' frames.


Exchange and wrap
~~~~~~~~~~~~~~~~~

Each exchange output is driven straight from a send register placed at that
edge, and each exchange input goes straight into a receive register at that
edge. The exchange between neighbours is therefore one cycle register to
register across a channel, with no logic on either side. All tiles run the
same pipeline in lockstep, so the exchanged values carry no valid bit.

Tile 7 and tile 0 are phi neighbours at the two ends of the row. Each tile
carries a westbound and an eastbound feedthrough of 54 bits, made of buffers
only and with no position input, so the eight tiles stay identical. The top
closes the ring with short hooks outside the end tiles (see Tile ports). The
wrap takes one cycle from tile 7's east send register to tile 0's west
receive register, and the same in the other direction. Its budget is derived
under Sizes and margins.


Calibration, sorter and frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A collector chain runs west to east under the tiles, one stage under each
tile. At ``cand_done`` each stage loads its tile's four candidates, and the
chain shifts them east two a cycle, 16 cycles for 32 candidates. Two
calibration lanes follow, each with a copy of the EM and HAD tables, so
both tables are read for two candidates every cycle. Invalid candidates
bypass the tables and leave as ET 0. The tables are busy 16 cycles a crossing,
and APB accesses use the cycles between, writing both copies.

A streaming sorter takes two calibrated candidates a cycle and keeps the six
highest. The frame output registers the six words at the east edge and
clears ``cand_data`` whenever it holds no frame word.


APB bridge
~~~~~~~~~~

The APB3 slave runs on ``apb_pclk`` at the west edge. It passes each transfer
to a core-side half through one request and acknowledge handshake, with
two-flop synchronisers behind a wrapper in each direction. All registers,
status bits and tables are in the core domain. The core half captures address
and data when it first sees the request, carries out the access and raises
the acknowledge.


Crossing framing
----------------

The read scheduler decides where each crossing is written and when it is
read. It contains a crossing timer, two slot counters, the slot bits and the
read window. The rules that you can observe at the ports and registers are in
Bisque-TF interface, Crossing alignment. The cases that led to this design are
findings 13 to 15 of Bisque-TF design review.


Crossing starts
~~~~~~~~~~~~~~~

Stream 0 sets the crossing rate. After ``RUN`` is set, its first marker starts
crossing 0. A timer counts the cycles since the last start, and a stream-0
marker that arrives 26 or 27 cycles after a start begins the next crossing.
After a start that the timer made, 25 to 27 cycles are accepted, because the
timer's start can be one cycle late.


Slot counters
~~~~~~~~~~~~~

Counter A steps at each crossing start. Counter B loads the value of counter A
13 cycles after each step of A. Steps of A are at least 25 cycles apart, so
one delay counter is enough for B. A marker on stream s opens slot
(X - ``OFFSET``) mod 21, where X is counter A, or counter B when
``STREAM[s].SELECT`` is set.

The second counter is needed because the phase of a stream to stream 0 is not
fixed to the cycle. A stream that leads stream 0 by half a cycle has its
marker registered in the same cycle as stream 0's on some crossings and one
cycle earlier on others. With counter A alone its crossings would alternate
between two slots. Counter B steps about half a crossing (26.5625 / 2 = 13.3
cycles) away from A, so such a stream selects B and lies 12 or more cycles
from B's step.

``PHASE[s]`` gives the cycles from the last crossing start to the stream's
last marker. Choose ``SELECT`` from it as shown below. Each stream then lies
at least 7 cycles from its counter's step, and at least 6 when the 26- and
27-cycle gaps move it by one.

.. list-table::
   :header-rows: 1

   * - ``PHASE[s]``
     - ``SELECT``
     - Counter
     - Cycles to the counter's nearest step
   * - 0 to 6
     - 1
     - B
     - 7 to 13
   * - 7 to 19
     - 0
     - A
     - 7 to 13
   * - 20 to 26
     - 1
     - B
     - 7 to 13

``OFFSET`` is the value that the chosen counter holds at the stream's marker
of crossing m, less m, modulo 21. With counter A this is the stream's latency
behind stream 0 in whole crossings. Counter B lags A by 13 cycles, so with
``SELECT`` set you count the latency from 13 cycles after stream 0's marker.
A stream that leads stream 0 by half a cycle, for example, takes
``SELECT`` = 1 and ``OFFSET`` = 20. Stream 0 itself takes ``SELECT`` = 0 and
``OFFSET`` = 0.

A marker in the cycle before, the cycle of or the cycle after a step of its
chosen counter sets ``ERROR_MARKER[s]``, because its slot then rests on a
single cycle of phase. Stream 0 with ``SELECT`` clear is exempt, since its
marker makes the step.


Reads
~~~~~

The scheduler reads nothing until ``DELAY`` crossings have started after
``RUN`` was set. From then on, the crossing start that opens counter value k
reads slot (k - ``DELAY``) mod 21 in all eight buffers, beginning
``SCHED.PHASE`` + 3 cycles after the edge that sampled the stream-0 marker.
Crossing k + 21 reuses slot k, so ``DELAY`` is at most 20.

A stream's twelfth word can arrive as late as 26 cycles after its marker, and
a row completed during a read waits in the skid until the read ends, unless
that read is of its own slot, which takes it from the skid. Count
the latency to that word when you set ``DELAY`` by the rule in Bisque-TF
interface, Crossing alignment.


Frame enable
~~~~~~~~~~~~

Each of the 21 slots keeps one bit for each of the 16 streams, 336 bits in
the scheduler. Setting ``RUN`` clears them. A stream's marker sets its bit in
the slot that it opens. When the read of a slot begins, its 16 bits are
sampled and cleared, and their AND is the crossing's frame enable. The enable
waits in a queue of three entries until the frame output reaches that
crossing, and the frame is sent only when it is set. Three entries are enough
because the latency limit of 72 cycles is shorter than three crossings
(3 x 26 = 78 cycles). A frame is therefore not sent from rows left over from
before ``RUN`` was set, or from a slot that one of the streams has not written
since.


Setting up
~~~~~~~~~~

Bring the alignment up in this order:

1. With ``RUN`` clear, write ``SCHED``, ``ISOLATION``, the tables, and
   ``STREAM[s]`` with ``SELECT`` clear.
2. Set ``RUN``, let a few crossings pass and read ``PHASE[s]`` of each
   stream. Bit 8 shows that a marker was seen.
3. Clear ``RUN``, write ``SELECT`` and ``OFFSET`` of each stream from the
   rules above, and write 1 to the error bits.
4. Set ``RUN`` again and check that ``ERROR``, ``ERROR_MARKER``,
   ``ERROR_WORDS`` and ``ERROR_SKID`` stay clear.


Lost and displaced markers
~~~~~~~~~~~~~~~~~~~~~~~~~~

When no stream-0 marker has arrived 27 cycles after the previous start, the
timer makes the start itself in that cycle and sets ``ERROR.TIMER``. A
stream-0 marker at any other distance is ignored and also sets
``ERROR.TIMER``. An ignored marker opens no slot, so stream 0's words of that
crossing are dropped as words beyond the twelfth (``ERROR_WORDS[0]``) and the
slot's stream-0 bit stays clear. The timer's start is at most one cycle from
the missing one, which leaves the other streams at least 5 cycles from their
counters' steps, and the next marker falls back into the accepted window. A
lost or displaced stream-0 marker therefore spoils one crossing at most, and
that crossing's frame is not sent.


Pipeline and schedule
---------------------

The table gives the planned cycle budget from the edge at which the buffers
sample the first read of a crossing to the edge at which the environment
samples the sixth frame word. The built RTL measures 56 cycles at LANES = 8
in the testbench's workload run (top-bench-4 and top-signoff-2), 4 cycles
under the planned budget. The testbench holds the first frame of every run
to exactly 56 cycles and each later frame to the same figure, and the own
latency check holds the workload run's figure to the limit of 72. A tile
that put in the row queue, which only LANES = 4 needs, at LANES = 8 would
add one cycle; ``make bench-fault`` plants that change and shows the bench
failing on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles, LANES = 8
     - Sum
     - Cycles, LANES = 4
     - Sum
   * - Read register
     - top
     - 1
     - 1
     - 1
     - 1
   * - Row bus register
     - top
     - 1
     - 2
     - 1
     - 2
   * - Tile input register
     - tile
     - 1
     - 3
     - 1
     - 3
   * - Rows
     - tile
     - 12
     - 15
     - 12
     - 15
   * - Exchange (send and receive registers)
     - tile
     - 2
     - 17
     - 2
     - 17
   * - Lanes
     - tile
     - about 6
     - 23
     - about 18
     - 35
   * - Claims
     - tile
     - about 4
     - 27
     - about 4
     - 39
   * - Top four
     - tile
     - about 2
     - 29
     - about 2
     - 41
   * - Tile to collector
     - top
     - 1
     - 30
     - 1
     - 42
   * - Collector chain
     - top
     - 16
     - 46
     - 16
     - 58
   * - Calibration
     - top
     - about 5
     - 51
     - about 5
     - 63
   * - Sorter
     - top
     - about 2
     - 53
     - about 2
     - 65
   * - Frame register
     - top
     - 1
     - 54
     - 1
     - 66
   * - Frame words
     - top
     - 6
     - 60
     - 6
     - 72

The latency limit is 72 cycles (the requirements, Targets). The planned budget
gives 60 at LANES = 8, a margin of 12, and 72 at LANES = 4, with no margin.

The tile's part runs from ``row_first`` at its port to ``cand_done``. It is
planned at 27 cycles (LANES = 8) and 39 (LANES = 4), against tile budgets of
30 and 42. The top's stages take 33 cycles. A tile at its full 42-cycle budget
would give 75 cycles at LANES = 4, so at that value the tile must come in at
39 or the top must save the difference.

Each unit must finish a crossing's work within the 26 cycles of the shorter
gap, or the pipeline would fall behind.

.. list-table::
   :header-rows: 1

   * - Unit
     - Busy cycles a crossing, LANES = 8
     - Busy cycles a crossing, LANES = 4
   * - Buffer port (12 reads and on average 12 row writes)
     - 24
     - 24
   * - Tile lanes
     - 12
     - 24
   * - Collector chain
     - 16
     - 16
   * - Calibration table reads
     - 16
     - 16
   * - Frame output
     - 6
     - 6

Crossings are 26 or 27 cycles apart, 9 gaps of 27 and 7 of 26 in 16
crossings (9 x 27 + 7 x 26 = 425 cycles). At 941 ps that is 399.9 ns, or
24.995 ns a crossing, which meets the 25 ns goal when it is measured over
whole 16-crossing periods.


Tile ports
----------

``tau_tile`` has one parameter, LANES. All ports are on ``clk``. The tile
treats ``rst_n`` as a synchronous active-low reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset from the top's reset pipeline, active low
   * - ``row_data``
     - in
     - 128
     - south
     - One row, column c at bits 16c+15 to 16c, tower = {HAD[7:0], EM[7:0]}
   * - ``row_valid``
     - in
     - 1
     - south
     - High on the 12 consecutive rows of a crossing
   * - ``row_first``
     - in
     - 1
     - south
     - High on row 0. The next ``row_first`` comes at least 25 cycles later
   * - ``cfg_iso_k0``, ``cfg_iso_k1``
     - in
     - 8 each
     - south
     - Isolation coefficients, sampled with row 0
   * - ``cand_valid``
     - out
     - 4
     - south
     - Bit i marks candidate i valid. 0 from reset until the first
       ``cand_done``
   * - ``cand_data``
     - out
     - 104
     - south
     - Candidate i at bits 26i+25 to 26i: [8:0] EM core, [17:9] HAD core,
       [20:18] eta (r - 2), [23:21] phi column, [24] iso0, [25] iso1
   * - ``cand_done``
     - out
     - 1
     - south
     - One-cycle pulse when ``cand_valid`` and ``cand_data`` hold the
       crossing's four, ranked by core ET (ties to the lower position
       (r - 2) x 8 + c). They stay stable until the next pulse
   * - ``west_tower_out``
     - out
     - 32
     - west
     - Own columns 0 ([15:0]) and 1 ([31:16])
   * - ``west_claim_out``
     - out
     - 22
     - west
     - Claims of columns 0 ([10:0]) and 1 ([21:11]), [9:0] core ET, [10]
       seed that pairs west
   * - ``west_tower_in``
     - in
     - 32
     - west
     - West neighbour's columns 6 and 7, own columns -2 and -1
   * - ``west_claim_in``
     - in
     - 22
     - west
     - West neighbour's claims of its columns 6 and 7, [10] seed that pairs
       east
   * - ``east_tower_out``
     - out
     - 32
     - east
     - Own columns 6 ([15:0]) and 7 ([31:16])
   * - ``east_claim_out``
     - out
     - 22
     - east
     - Claims of columns 6 and 7, [10] seed that pairs east
   * - ``east_tower_in``
     - in
     - 32
     - east
     - East neighbour's columns 0 and 1, own columns 8 and 9
   * - ``east_claim_in``
     - in
     - 22
     - east
     - East neighbour's claims of its columns 0 and 1, [10] seed that pairs
       west
   * - ``wrap_west_in``
     - in
     - 54
     - east
     - Westbound feedthrough, {claim[21:0], tower[31:0]}
   * - ``wrap_west_out``
     - out
     - 54
     - west
     - Equal to ``wrap_west_in``, through buffers only
   * - ``wrap_east_in``
     - in
     - 54
     - west
     - Eastbound feedthrough
   * - ``wrap_east_out``
     - out
     - 54
     - east
     - Equal to ``wrap_east_in``, through buffers only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - Scan chains, ``scan_out`` tied low in the RTL
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, unused in the RTL
   * - ``test_mode``
     - in
     - 1
     - south
     - Test enable of the clock gates

East and west pins are in matching order, so tile t's ``east_tower_out[i]``
faces tile t+1's ``west_tower_in[i]`` across the channel. The top instantiates
the tiles as ``u_tile_0`` to ``u_tile_7`` with no parameter override and
wires them as follows.

.. list-table::
   :header-rows: 1

   * - From
     - To
   * - tile t ``east_*_out``
     - tile t+1 ``west_*_in`` (t = 0 to 6)
   * - tile t+1 ``west_*_out``
     - tile t ``east_*_in`` (t = 0 to 6)
   * - tile 7 {``east_claim_out``, ``east_tower_out``}
     - tile 7 ``wrap_west_in``
   * - tile t ``wrap_west_out``
     - tile t-1 ``wrap_west_in`` (t = 7 to 1)
   * - tile 0 ``wrap_west_out``
     - tile 0 {``west_claim_in``, ``west_tower_in``}
   * - tile 0 {``west_claim_out``, ``west_tower_out``}
     - tile 0 ``wrap_east_in``
   * - tile t ``wrap_east_out``
     - tile t+1 ``wrap_east_in`` (t = 0 to 6)
   * - tile 7 ``wrap_east_out``
     - tile 7 {``east_claim_in``, ``east_tower_in``}

Tile chain k of tile t connects to the top's scan ports as given in Bisque-TF
interface, Test mode. ``scan_en`` and ``test_mode`` fan out from the top to
the tiles.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Wrapper
     - Use
   * - Alignment buffer
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - ``align_buffer``
     - 21 crossings of one tile's rows
   * - Calibration table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4
     - ``table_ram``
     - EM and HAD tables, two copies each, 8 eta rows x 32 bins

Both macros have all pins on their left edge on M4. Their clock-to-output is
218 ps and their setup and hold are 50 ps. Their views are typical only, so
their timing carries a 10% derate, and the figures that rest on them are
estimates. To keep hold buffers off their inputs, the macro clock pins are
tapped early from the register tree instead of being balanced on a separate
tree.

Read data is unknown in simulation when the macro was not read. The logic
behind each wrapper captures ``rd_out`` only in the cycle after a read, and
read data does not reach a control signal. The testbench uses behavioural
models of both macros written for the project, in which a write replaces the
entry and a read returns the old data.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Domain
   * - ``clk``
     - 941 ps
     - 5 ns
     - Tiles, feeders, memories, calibration, sorter, frame, registers and
       the core half of the bridge
   * - ``apb_pclk``
     - 10 ns
     - 5 ns
     - APB3 slave

The two clocks are asynchronous. Setup is timed at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - Normal operation
   * - shift
     - 1
     - 1
     - Scan load and unload at 200 MHz

Scan is full scan with SDFH flops. Each chain runs on one clock and holds at
most about 1,000 flops. There are 84 chains, 19 of the top on ``clk``, one of
the top on ``apb_pclk`` and eight in each tile. The chains are stitched in
layout.

Clock gates sit behind the ``clock_gate`` wrapper, which contains an
``ICGx1_ASAP7_75t_R`` with its test enable on ``test_mode``. They gate the
tile lanes, busy 12 or 24 cycles a crossing, and the top's calibration and
sorter, busy 16. The rest of the design is not gated.

The top's register tree is built by the tree builder. The eight tile clock
pins hang on a balanced binary tree of their own, which runs along the band
between the tiles and the alignment buffers with its branch points midway
between the pins it serves, so that neighbouring tiles see the same clock for
the exchange. Its root is fed straight from the ``clk`` port. The tile tree
and the tile's own insertion delay are longer than the top's register tree,
so the register tree starts behind a chain of buffers at the port, whose
length places the top flops' mean arrival at that of the tiles' flops. The
memories are fed through short buffer chains of their own from the register
tree, 60 ps ahead of the top flops' mean.


Resets
------

Flip-flops have no asynchronous reset, because the ASAP7 scan flops have
none. Each reset is synchronised into its clock and then acts synchronously.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Synchronised into
     - Resets
   * - Core
     - ``rst_n``
     - ``clk`` (two flops, then a short pipeline)
     - The top's core units and, through their ``rst_n`` port, the eight
       tiles, all from the same pipeline stage
   * - APB
     - ``apb_presetn``
     - ``apb_pclk`` (two flops)
     - The APB3 slave, which holds ``apb_pready`` low while its reset is
       asserted
   * - Core half of the bridge
     - ``apb_presetn``
     - ``clk`` (two flops)
     - The core side of the handshake. The core reset does not reach it

Only control state is reset: valid bits, state machines, counters,
configuration registers, sticky bits and slot bits. Wide data registers are
not reset. Outputs are still defined after reset, because the frame output
register is cleared whenever it holds no frame word. Table and buffer
contents are kept.

During a core reset the core half of the bridge answers each request with an
error, and after any reset it waits for the request to fall before it takes
another. The outcome of each reset at the ports, and the first cycle in which
a transfer or a tower word counts, are given in Bisque-TF interface, Resets.

The four-state reset check (Icarus) releases both resets with ``scan_en`` and
``test_mode`` low and samples these outputs on every falling edge of their
clock for 400 core cycles. None may be unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Data outputs held to the same rule
   * - ``bisque_tf``
     - ``cand_valid``, ``cand_first``, ``apb_pready``, ``apb_pslverr``
     - ``cand_data`` (cleared outside a frame), ``apb_prdata`` (cleared
       outside the answer cycle)
   * - ``tau_tile``, alone and each of the eight in the top
     - ``cand_valid``, ``cand_done``
     -

``scan_out`` is not a control output. In functional operation each bit shows
the last register of its chain, which carries shift data and no function
(Bisque-TF interface, Ports). A chain may end on a data register, which is
not reset, so its ``scan_out`` bit can be unknown until the first shift. In
the routed tile of run tile-route-4 four of the eight bits are unknown after
reset, and the check passes on that netlist (run own-checks-8).


Floorplan
---------

The die is a wide rectangle of 497.232 x 205.74 um. The eight tiles sit in one
row along the north edge, all in orientation R0, in phi order from tile 0 at
the west to tile 7 at the east. The channels between them are 6 um, within
the limit of 8 um. The wrap hook west of tile 0 is 4.32 um wide, and the
32.4 um east of tile 7 holds the east hook and, below the tiles, the
calibration tables.

Under each tile is its feeder column. The two streams' pins are on the south
edge below it, then the input registers, the alignment buffer with its pin
edge toward the feeder logic, and the row bus running straight north into the
tile's south edge. The row buses therefore do not run along the block. The
collector chain runs west to east just below the tiles. The calibration lanes,
the four tables, the sorter and the frame output sit at the east end next to
the ``cand_`` pins. The APB and scan pins and the APB bridge are on the west
edge. The clock pin is at the middle of the south edge, below the channel
between tile 3 and tile 4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top pins
     - Count
     - Pitch
   * - South
     - ``tower_*``, ``clk``, ``rst_n``
     - 1,058
     - about 0.44 um (132 stream pins in each 58.32 um feeder column)
   * - East
     - ``cand_*``
     - 34
     - about 6 um
   * - West
     - ``apb_*``, ``scan_*``, ``test_mode``
     - 253
     - about 0.85 um

.. list-table::
   :header-rows: 1

   * - Edge
     - Tile pins
     - Count
     - Layer
     - Tracks a pin
   * - South
     - ``row_*``, ``cfg_*``, ``cand_*``, ``scan_*``, ``test_mode``,
       ``clk``, ``rst_n``
     - 275
     - M5
     - about 4 (52.272 um at 0.048 um)
   * - East, west
     - exchange and feedthrough
     - 216 each
     - M4
     - about 10 (103.68 um at 0.048 um)

The tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The tile grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7, M8 and M9 straps over the whole die, joins the
tiles' M6 pins from M7 and is fed from bump positions on M9.


Sizes and margins
-----------------

Tile outline
~~~~~~~~~~~~

The outline area is the cell area divided by the utilization, A = a / U, for
a cell area a after scan insertion. The tile is portrait with a height of about
twice its width, so W = sqrt(A / 2) and H = A / W, each with the 0.54 um
margin of the rows on both sides. The first estimate was 26,000 cells at a
mean of 0.15 um2 (3,900 um2, an outline of 56.16 x 112.05 um). The first
synthesis gave fewer and larger cells, and the outline follows from its
measured area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Cells
     - 19,373
     - Synthesised tile at LANES = 8, 4,388 of them flops
   * - Cell area, a
     - 3,250.5 um2
     - 2,930.6 um2 synthesised, plus the scan flops that replace the
       plain ones
   * - Utilization, U
     - 62%
     - The requirements, Targets
   * - Core area, A
     - 5,243 um2
     - 3,250.5 / 0.62
   * - Width, W
     - 52.272 um
     - sqrt(5,243 / 2) + 2 x 0.54 = 52.28, rounded to 121 steps of
       0.432 um (eight sites)
   * - Height, H
     - 103.68 um
     - 5,243 / 51.19 + 2 x 0.54 = 103.5, rounded to a multiple of two rows
       (0.54 um), 384 rows of 0.27 um

These figures come from the floorplan stage of the flow (Makefile target
``tile-place``) on the RTL of commit cd9a677, where placement with repair
reached 3,255 um2 of cells and 63% utilization. The outline is fixed at RTL
freeze. If the area changes before then, change the height and keep the
width where you can. Each micron of tile width adds 8 um to the wrap, about
9 ps, against 7 ps of spare in its worse direction (see Wrap budget).

The rounding of the outline moves the utilization off 62%. The height is
computed from the rounded width, so the rounding of the width to eight sites
is taken up by the height. Only the rounding of the height to two rows
changes the core area, by at most 0.27 um of the 102.6 um core height, or
0.26%. The scan-inserted cells therefore fill between 62 / 1.0026 = 61.84%
and 62 / 0.9974 = 62.16% of the floorplan's core, and the tile's utilization
must lie within 0.17 percentage points of 62% (61.83% to 62.17%). The own
metrics check measures it on the floorplan database of the tile
(``build/tau_tile/floorplan.odb``), which holds the scan netlist before taps,
port buffers and the clock tree are added.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Core
     - Utilization
     - Judged
   * - Floorplan
     - 3,250.6 um2 (19,373 cells and a tie cell)
     - 51.192 x 102.6 um, 5,252.3 um2
     - 61.89%
     - yes
   * - Routed, run tile-route-4
     - 3,681.6 um2 of logic, 3,715 um2 with taps
     - 5,252.3 um2
     - 70.10%, 70.73% with taps
     - no

Both figures come from run own-checks-8. The routed figure adds the taps, the
port buffers, the clock tree and the hold and repair cells. The check reports
it beside the judged figure.


Die
~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Width
     - 497.232 um
     - 4.32 um of hook, seven tile pitches of 58.32 um (the tile and at
       least 5.84 um of channel, rounded up to a multiple of 2.16 um), the
       last tile, and 32.4 um for the tables at the east end
   * - Height
     - 205.74 um
     - 101.52 um of feeder band, set by the 84 um buffers with the input
       registers below them and the collector chain above, the 103.68 um
       tile and a 0.54 um margin
   * - Macro area
     - 12,640 um2
     - 8 x 1,404.5 + 4 x 351.1
   * - Top cells
     - 46,493 synthesised
     - 32,316 of them in the eight feeders, whose write skids hold 8,192
       flops, against a ceiling of 51,000 (1.5 x 34,000)
   * - Top region utilization
     - 19% placed
     - 8,868 um2 of cells in the 46,300 um2 left beside the tiles and
       macros (10,671 um2 after the clock tree and hold repair)

The top region is sparse because its height follows the buffers. That room
takes the eight row buses, the collector chain and the wrap hooks.


Clock skew between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew over all core flops, every flop on ``clk`` in the top and in the
eight tiles, must not exceed 100 ps at SS or at FF (the requirements). Each
flop's arrival is taken midway between its early and its late arrival with
the 5% derate. The memories' clock pins are not core flops and take no part
of the 100 ps.

The flops fall into two windows of arrival. The tiles' window is a tile's own
spread widened by the spread of the eight tile clock pins, and the top's
window holds its own flops. Where neither window contains the other, the skew
over all core flops is the offset between the two windows' centres plus half
the sum of their spreads. In run own-checks-7 at SS the top's flops arrived
at 428.5 to 522.2 ps and the tiles' at 401.3 to 463.8 ps, with tiles 4 to 7
about 16 ps before tiles 0 to 3. That is 42.8 + (93.7 + 62.5) / 2 = 120.9 ps.

Each group below has a budget for its spread, from its earliest to its latest
arrival, at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - How it follows
   * - Flops inside one tile
     - 60 ps
     - The hardened tile keeps its tree, whose link register chains close the
       exchange hold. Its flops spread over 45.4 ps at SS (own-checks-7) and
       59.0 ps at FF (skew-groups-1, the first run that kept the groups at
       FF).
   * - Tile clock pins
     - 20 ps
     - The tile tree put the eight pins within 2.4 ps before routing and
       17.3 ps apart after it (top-pins-1, mid-points at SS). The budget
       keeps that offset between the two groups with 2.7 ps to spare, and
       the pair allowances of Tile clock pins still apply to every
       neighbour pair and the wrap.
   * - Flops of all eight tiles
     - 80 ps
     - The two budgets above added.
   * - Top's own flops
     - 80 ps
     - With the tiles' 80 ps it leaves 20 ps for the offset between the two
       windows' centres, because 20 + (80 + 80) / 2 = 100 ps. The top of
       own-checks-7 takes 93.7 ps, and its window's centre lies 42.8 ps
       after the tiles', so both its spread and its offset must come down.
   * - Memory clock pins
     - 20 ps
     - Each memory is fed for an arrival 60 ps ahead of the top flops' mean
       (see Clocks and modes), and the tree stage accepts a feed within 8 ps
       of it. With 2 ps for routing, every pin lies within 10 ps either side
       of the arrival wanted.
   * - All core flops
     - 100 ps
     - The requirements' limit.

The own skew check (``make check-skew``) reports every group at SS and FF,
with the arrival at each tile clock pin and each group's mean, and fails when
a group exceeds its budget. It also fails when two tiles that exchange or
wrap data are further apart than the allowances of Tile clock pins. It
reports the memories' lead on the top flops' mean, but judges only their
spread.

The tile's budgets toward the top's registers (row bus, coefficients,
candidates and scan) carry 70 ps between the tile's mean clock and a top
register. The group budgets do not bound that figure on their own. With the
top's flops within 80 ps, it also needs the centre of the top's window
within 30 ps of every tile's mean. The skew check reports the means, and the
flat timing of the routed levels times these paths.

The top clocks all eight tile clock pins from one balanced tree, so the skew
between two tiles is measured in the routed top. The exchange and wrap
budgets carry that figure with an allowance for a rebuild, not a share of
the group budgets.


Tile clock pins
~~~~~~~~~~~~~~~

Run top-pins-1 timed the clock alone in the routed top of run top-route-6,
with the tiles' views, at SS and FF with the 5% derate. The pins fall into
two groups, tiles 0 to 3 and tiles 4 to 7, which hang on the two branches at
the root of the tile tree.

.. list-table::
   :header-rows: 1

   * - Tile
     - SS early (ps)
     - SS late (ps)
     - FF early (ps)
     - FF late (ps)
   * - 0
     - 205.6
     - 235.0
     - 154.2
     - 175.3
   * - 1
     - 204.4
     - 233.7
     - 152.9
     - 173.8
   * - 2
     - 203.7
     - 233.1
     - 152.7
     - 173.8
   * - 3
     - 204.9
     - 234.4
     - 153.9
     - 175.1
   * - 4
     - 190.2
     - 218.0
     - 140.4
     - 160.1
   * - 5
     - 190.6
     - 218.5
     - 140.8
     - 160.5
   * - 6
     - 189.3
     - 217.1
     - 139.8
     - 159.5
   * - 7
     - 189.1
     - 216.9
     - 139.6
     - 159.2

Within a group the pins lie within 1.9 ps of each other. Tiles 4 to 7 arrive
15.6 ps before tiles 0 to 3 at SS and 14.0 ps before them at FF, taking the
mid-point of early and late. The tree stage of run top-cts-6 had put all
eight pins within 2.4 ps, so the offset between the groups comes from
routing. The flat timing of run own-checks-7 shows the same offset in the
tiles' own flops.

A path from tile A to tile B sees the skew K between their pins, which
includes the 5% derate on the branches below their last common point.

.. list-table::
   :header-rows: 1

   * - Check
     - K
   * - Setup at SS
     - A's late arrival - B's early arrival - common-path credit
   * - Hold at FF and SS
     - B's late arrival - A's early arrival - common-path credit

The common-path credits come from the flat timing of own-checks-7. They are
14.3 ps at SS and 9.0 ps at FF between the two groups, and 21.7 to 28.4 ps at
SS and 14.9 to 20.0 ps at FF between neighbours within a group.

.. list-table::
   :header-rows: 1

   * - From tile, to tile
     - K for setup at SS
     - K for hold at FF
   * - Neighbours within a group, worst
     - 7.5 ps
     - 5.8 ps
   * - 3 to 4
     - 29.9 ps
     - -2.8 ps
   * - 4 to 3
     - -1.2 ps
     - 25.7 ps
   * - 0 to 7 (eastbound wrap)
     - 31.6 ps
     - -4.0 ps
   * - 7 to 0 (westbound wrap)
     - -3.0 ps
     - 26.7 ps

Hold is also timed at SS (see Clocks and modes), where the pins give more
skew than at FF. The hold skew at SS is 29.9 ps from tile 4 to tile 3 and
31.6 ps from tile 7 to tile 0, against 25.7 and 26.7 ps at FF.

The allowance adds 10 ps to the worst measured K. Routing moved the two
groups 15 ps apart where the tree stage saw none of it. The two routed tops
built so far also differ by 9.6 ps in the spread of their tile pins, which
was 7.7 ps in run top-route-5 (the tiles' flops of own-checks-6, less each
tile's own spread of 45.4 ps) and is 17.3 ps now. With 10 ps added, a
rebuild may route the groups about 26 ps apart at SS. Any wider offset must
be fixed in the top's tile tree, not carried by the tile. The flat timing of
the routed levels shows it as lost slack on the wrap and on the exchange
between tiles 3 and 4.

.. list-table::
   :header-rows: 1

   * - Allowance
     - Measured K
     - Added for a rebuild
     - Allowance used
   * - Setup at SS
     - 31.6 ps
     - 10 ps
     - 42 ps
   * - Hold at FF
     - 26.7 ps
     - 10 ps
     - 37 ps
   * - Hold at SS
     - 31.6 ps
     - 10 ps
     - 42 ps

Every tile budget counts from the tile's mean clock arrival. Each tile's own
check takes its reference register at one arrival in the input and the
output checks alike, the early one in hold and the late one in setup (run
tile-budgets-3). The reference register's derate therefore cancels between
the sending and the receiving tile, and the budgets take neither credit nor
margin from it.

The own skew check holds every neighbour pair and tiles 0 and 7 to these
allowances in both directions, in the flat timing of the routed levels. The
allowance is 42 ps at SS, which covers setup and hold there, and 37 ps at
FF. The check reads each pin at the tile's own loads of its clock net and
takes the common-path credit at the last clock buffer that the two pins
share. The sign-off command does not compare the budgets of the two
levels. The 15.6 ps offset between the two groups of tiles is not yet traced.


Exchange budget
~~~~~~~~~~~~~~~

A path between neighbours is split into three parts:

- the send side, from the send register's clock through its port buffer to
  the tile's pins, counted from the sending tile's mean
- the channel between the two tiles
- the receive side, from the pins through the hold cells to the receive
  register with its setup, counted from the receiving tile's mean

The tile's own check times both sides, with 5 fF on the outputs and a
``BUFx4`` driving the inputs. The wrap ends in the same registers and sets
both sides (see Wrap budget).

.. list-table::
   :header-rows: 1

   * - Side at SS
     - Budget
     - Taken in tile-signoff-6
     - Margin in tile-signoff-11
     - Port delay, 913 less the budget
   * - Send
     - 127 ps
     - 118.7 ps
     - 1.6 ps (``east_tower_out[1]``)
     - output maximum 786 ps
   * - Receive, hold cells included
     - 233 ps
     - 225.5 ps
     - more than 7.4 ps
     - input maximum 680 ps

The tile of tile-signoff-6 was built under the earlier budgets, and its
figures are set against the new ones. The tile rebuilt on the new budgets
signs off with them (tile-signoff-10 and tile-signoff-11). Its send side
keeps 1.6 ps, and no receive path is among the five worst setup paths of
its report, the fifth of which has 7.4 ps.

Between neighbours the channel is 6 um and holds no cells. It adds about
4 ps at SS, which shows as the first receive cell of a neighbour path
(34.3 ps against 30.7 ps for the next hold cell, own-checks-7), and about
2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Neighbour exchange, setup at SS
     - Delay
   * - Period less setup uncertainty (941 - 28)
     - 913 ps
   * - Tile pin allowance
     - -42 ps
   * - Send side
     - -127 ps
   * - Channel
     - -4 ps
   * - Receive side
     - -233 ps
   * - Spare
     - 507 ps

The hold budget keeps the send side's minimum at 0 ps, so the sending tile
holds its pins until its own mean arrival, and gives the receiving tile the
rest. SS binds, and the input minimum of -30 ps serves both corners.

.. list-table::
   :header-rows: 1

   * - Neighbour exchange, hold
     - FF
     - SS
   * - Tile pin allowance, the capturing tile late against the launching
       tile early
     - 37 ps
     - 42 ps
   * - Credit for the hold uncertainty, which the sending tile's own check
       asks for and the receiving tile's asks for again
     - -8 ps
     - -8 ps
   * - Channel
     - -2 ps
     - -4 ps
   * - Sending tile's pins held after its mean (output minimum)
     - 0 ps
     - 0 ps
   * - Earliest change at the receiving tile's pins, before its mean
     - 27 ps
     - 30 ps
   * - Input minimum
     - -30 ps
     - -30 ps

The allowance at SS comes from the westbound wrap (31.6 ps), whose hold its
buffers meet anyway. The exchange alone needs 39.9 ps there, 29.9 ps from
tile 4 to tile 3 and 10 ps for a rebuild. In the built levels the flat
exchange hold at SS is +132.9 ps or more (own-checks-7).

The table gives the hold slack of the receiving tile's exchange inputs at FF,
against its earlier input minimum and against -30 ps. The slacks at -30 ps are
the timed paths moved by the change of budget, not new timing runs.

.. list-table::
   :header-rows: 1

   * - Receiving tile
     - Earlier input minimum
     - Hold slack at FF, earlier minimum
     - Hold slack at FF, -30 ps
   * - tile-signoff-6
     - -35 ps
     - -4.1 ps
     - +0.9 ps
   * - Rebuilt tile of tile-budgets-3
     - -20 ps
     - +11.5 ps
     - +1.5 ps

A tile rebuilt to -30 ps needs about 5 ps less of hold cells at FF than
against -35 ps. Those cells are about 2.2 times slower at SS, so its receive
side would take about 11 ps less of its 233 ps.


Wrap budget
~~~~~~~~~~~

The wrap runs from tile 7's east send registers to tile 0's west receive
registers in one cycle, and the eastbound wrap from tile 0's west send
registers to tile 7's east receive registers. Each passes the feedthroughs
of all eight tiles, the six between the ends and the two end tiles, because
each hook turns the path back into its end tile. That is eight buffer
stages, each driving the wire across a tile and a channel. The wiring of the
wrap is what its data path takes beyond a neighbour exchange, whose send and
receive sides are already in the budget.

.. list-table::
   :header-rows: 1

   * - Wire at SS (own-checks-7)
     - Eastbound
     - Westbound
   * - Feedthrough stage of a middle tile, with the wire across the next
       tile and the channel
     - 61.1 to 61.3 ps (``BUFx3``)
     - 63.7 to 63.8 ps (``BUFx2``)
   * - Stages of the two end tiles
     - 42.7 and 59.1 ps
     - 62.0 and 42.4 ps
   * - Eight stages
     - 469.2 ps
     - 486.8 ps
   * - Hooks, as load on the send port buffer and slew at the first
       receive cell, beyond a neighbour path
     - 11.8 ps
     - about 17 ps
   * - Wiring of the wrap
     - 481.0 ps
     - about 504 ps

The eastbound figure is measured. The wrap's worst path
(``u_row_align.u_west_link.link_out[1]`` of tile 0) takes 752.6 ps from the
send register's clock to the receive register, and the worst neighbour path
of the same bit, from tile 7 to tile 6, takes 271.6 ps. The westbound hook
figure is estimated from the send port buffer, which takes 43.8 ps into the
hook's 9.6 fF against about 27 ps into a neighbour. Each micron of tile
width adds about 9 ps to the wrap.

.. list-table::
   :header-rows: 1

   * - Wrap, setup at SS
     - Eastbound
     - Westbound
   * - Period less setup uncertainty (941 - 28)
     - 913 ps
     - 913 ps
   * - Tile pin allowance
     - -42 ps
     - -42 ps
   * - Send side
     - -127 ps
     - -127 ps
   * - Wiring of the wrap
     - -481 ps
     - -504 ps
   * - Receive side
     - -233 ps
     - -233 ps
   * - Spare
     - 30 ps
     - 7 ps

The westbound wrap binds. It has the longer wiring, and the allowance
assumes that a rebuild could turn the groups around and clock tile 7 late
against tile 0. The budget is conservative against the measured path. The
flat timing's eastbound path took 844.9 ps, while the pins' 31.6 ps, the
tile's worst sides (118.7 and 225.5 ps) and the wiring add up to 856.8 ps.

The wrap's hold check is at the same receive registers. Its data passes
eight stages after the send register, 166.8 ps at FF on the fastest bits, so
it meets hold at any skew within the allowance.

The table gives every case at the measured pins and with the pins moved to
the allowance (10 ps worse), from the flat timing of own-checks-7.

.. list-table::
   :header-rows: 1

   * - Case
     - K measured
     - Slack, flat
     - Slack with K at the allowance
   * - Exchange east, tile 3 to tile 4, setup at SS
     - 29.9 ps
     - 556.2 ps
     - 544.1 ps
   * - Exchange west, tile 4 to tile 3, setup at SS
     - -1.2 ps
     - 588.0 ps
     - 544.8 ps
   * - Wrap east, tile 0 to tile 7, setup at SS
     - 31.6 ps
     - 68.1 ps
     - 57.7 ps
   * - Wrap west, tile 7 to tile 0, setup at SS
     - -3.0 ps
     - 112.3 ps
     - 67.3 ps
   * - Exchange, tile 4 (earliest) to tile 3 (latest), hold at FF
     - 25.7 ps
     - 56.8 ps
     - 45.5 ps
   * - Exchange, tile 3 to tile 4, hold at FF
     - -2.8 ps
     - 91.3 ps
     - 51.5 ps
   * - Wrap west, hold at FF
     - 26.7 ps
     - 236.2 ps
     - 225.9 ps
   * - Wrap east, hold at FF
     - -4.0 ps
     - 267.5 ps
     - 226.5 ps

Each tile's feedthrough is bounded in its own check to 58.5 ps, from
``wrap_*_in`` at 150 ps to ``wrap_*_out`` at 704.5 ps (913 - 150 - 58.5).
The 150 ps is the send side and the hook, the view from the first tile in
the chain. The tile's check drives the feedthrough from a ``BUFx4`` into
5 fF, more than the channel and the neighbour's wrap input that it drives in
the row. The bound is set against that check.

.. list-table::
   :header-rows: 1

   * - Feedthrough in the tile's own check at SS
     - Delay
   * - Westbound, tile of own-checks-7 (final timing report of
       tile-route-4, 2.3 ps of slack against the former 60 ps)
     - 57.7 ps
   * - Eastbound, the same report (2.0 ps of slack)
     - 58.0 ps
   * - Share of the westbound wrap's 7 ps for each of the eight tiles,
       under 7 / 8
     - 0.84 ps
   * - Bound for both directions, the westbound figure and its share
     - 58.5 ps

For the rebuilt tile the flow's final report and the sign-off parasitics
agree on the feedthrough (10.3 ps of slack against 60 ps in both, 49.7 ps),
so the report of tile-route-4 stands for that tile's own check. Eight tiles
within the bound add at most about 6.7 ps to the westbound wrap of
own-checks-7, as long as each stage in the row follows the tile's check. A
rebuild that changes the feedthrough's buffers or their placement can move
the stage in the row without moving the check, so the bound does not replace
the flat timing. You must run the flat timing of the wrap after every
rebuild of the tile, as after every rebuild of the top. The port budgets
that carry these figures into the tile are given in Bisque-TF constraints.


IR drop and macro power
~~~~~~~~~~~~~~~~~~~~~~~

The static drop of the two levels adds up, so the limit of 2% on each rail
(VDD and VSS) is shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - Tile
     - 0.5%
     - 3.5 mV
   * - Top
     - 1.5%
     - 10.5 mV
   * - Total on each rail
     - 2.0%
     - 14 mV

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Power
   * - Alignment buffer
     - 2.0 mW
     - 8
     - 16.0 mW
   * - Calibration table
     - 0.8 mW
     - 4
     - 3.2 mW
   * - All macros
     -
     - 12
     - 19.2 mW

The macro figures are estimates from the requirements and stand for the whole
macro power, about 27 mA at 0.7 V, all in the top's share. Sign-off reads a
copy of the macro Liberty without its power and adds these figures, so that
the power is not counted twice.

The top is fed from the chip's bumps on M9. They stand on a 43.2 um grid with
VDD and VSS alternating in a checkerboard, so each rail has a bump every
61 um on the diagonal. Each bump is a 16 um pad centred over a VDD and VSS
pair of the M9 straps (21.6 um pitch). Sign-off takes, as the feed points of
a bump, the points every 4 um along its net's strap under the pad.
``flow/signoff/bump_sources.tcl`` writes them from the top's grid into
``signoff/bisque_tf.bumps.toml``. The tile is fed at its M6 supply pins.


Sizing LANES
~~~~~~~~~~~~

Cells are counted at the first synthesis. LANES is then set to 4 or 8,
whichever brings the tile nearest 26,000 cells, and the outline follows from
the measured area by the formula above. The first synthesis gave 19,148
cells at LANES = 4 and 19,373 at LANES = 8, so LANES is 8. LANES = 4 halves
the lanes but keeps the tile busy 24 of 26 cycles and uses the whole latency
limit (see Pipeline and schedule).


Scan chains
~~~~~~~~~~~

A tile's eight chains hold its 4,388 flops, 548 or 549 each. The top's 19 ``clk`` chains hold up to about
19,000. Its feeders alone have about 12,300 flops (16 x 66 input, 16 x 64
row assembly, 8,192 skid, 8 x 128 read and 8 x 130 row bus), about 650 a
chain before the rest of the top. A chain of 1,000 flops shifts in 5 us at
200 MHz.
