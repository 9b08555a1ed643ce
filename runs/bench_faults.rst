One-line RTL faults that the bench must catch
=============================================

Run bench-fault-1, at commit 2a861f0.

The fault
---------

``tau_tile`` puts the row queue (``tile_row_queue``) between row alignment
and the window only when ``LANES`` is not 8. With the condition of
rtl/tile/tau_tile.sv line 132 changed from ``LANES == 8`` to ``LANES == 7``,
the tile at ``LANES = 8`` builds the queue. Its head is a register, so every
row reaches the window one cycle later, and every frame leaves the ports of
``bisque_tf`` one cycle later. Frame contents and the frame interval do not
change, because the top collects the tiles' candidates on ``cand_done``.

Before 2a861f0 the bench took the latency L from the first frame of each run
and held it only to the range of 6 to 72 cycles (Bisque-TF interface, Frame,
Latency). L = 57 is inside that range, so all 11 runs passed on the fault.

The test
--------

The bench now fails a run whose L differs from 56 cycles, the figure that
Bisque-TF specification, Pipeline and schedule gives for the built RTL at
``LANES = 8`` (``LATENCY_CYCLES`` in tb/bisque_tf_tb_pkg.sv). Each later
frame was already held to the first frame's L. The own latency check, which
holds the workload run's figure to 72, is unchanged.

tests/faults/bench_faults.txt lists the fault with the run that must fail
and the line that the run must print. tests/faults/bench_faults.sh (``make
bench-fault``) copies rtl/, tb/ and tests/cases/ to build/fault/bench/, plants
each fault, runs the bench, and passes only when the run fails with that
line. A fault whose line no longer holds the text before the change counts as
missed. CI runs it as the check bench_fault.

Results
-------

The whole bench on a clone of 2a861f0 with the fault planted by hand
(tb/run_bench.sh, all 11 runs): 10 runs fail, each with
``BENCH FAIL: ... latency L = 57 differs from the specified 56`` and
``FIGURE latency_cycles 57`` in the workload run. handshake_reset passes: it
ends at 4 us, before any frame leaves, so it measures no L.

Without the fault, the sign-off command's bench check of the top in ci-30,
at 2a861f0, passes all 11 runs, and each run that sends a frame logs
``latency L = 56 cycles``.

``make bench-fault`` at 2a861f0 (the check bench_fault of ci-30, 252 s):

::

  CAUGHT fault 1: rtl/tile/tau_tile.sv line 132, 'if (LANES == 7) begin : g_no_queue': run workload fails with 'latency L = 57 differs from the specified 56'
  1 caught, 0 missed

The fault check on a bad input: tests/faults/bench_faults.sh with a table
(``FAULTS``) of two faults that it must miss, a change to a comment and a
line number that does not hold the text, exits 1:

::

  MISS  fault 1: rtl/tile/tau_tile.sv line 131, '// Queue the rows that arrive': run workload gave status 0 without 'latency L = 57 differs from the specified 56' (see .../1/bench.log)
  MISS  fault 2: rtl/tile/tau_tile.sv line 133 does not hold 'if (LANES == 8)'
  0 caught, 2 missed

The sign-off command's mutant draw did not change: in ci-30 the top's
mutants check caught 30 of 30 and 19 of 20 and the tile's 30 of 30 and 17
of 20, with the same survivors as before (runs/mutants_baseline.rst).

What was not run
----------------

The layout checks of sign-off (timing, DRC, LVS, IR, gate-level
simulation) were not run with the new bench. The check changes no RTL and no
constraint, so it moves no layout figure, but the gate-level simulations of
top-signoff-15 and tile-signoff-23 ran the bench before it.
