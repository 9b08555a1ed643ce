Five function faults of the top
===============================

Runs top-function-1, top-function-2 and top-bench-5, on
the bench of tb/ with Verilator (tb/run_bench.sh) and with ``signoff run
--only lock,design,bench,coverage,mutants`` at 4 threads. Each fault got a
bench case first, which was run on the RTL of bf2fdbe and failed, and then
the mend. The commits carry the diagnosis of each.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule
     - Test (run)
     - Before the mend
   * - A read began after RUN was cleared, and its frame left with rows of
       an older crossing
     - Bisque-TF interface, Configuration timing, ``RUN``
     - clear_run_trials, 140 clears at DELAY 1 over the crossing, at PHASE 14
       and 0 (run_clear)
     - 5 of 60 clears at PHASE 14 sent a wrong frame, such as ``frame of
       case crossing 33 (read at edge 49635) differs``
   * - At PHASE 0 the second row completed at the crossing start was read
       stale
     - Bisque-TF interface, Crossing alignment (the DELAY rule)
     - late_rows_at_phase0, DELAY 1, 2 and 3 at PHASE 0 (phase_sweep), and
       60 more clears at PHASE 0 (run_clear)
     - phase_sweep failed at all three DELAY values; 9 of the 60 clears sent
       a wrong frame
   * - A table write answered with PSLVERR in a core reset was written
     - Bisque-TF interface, Resets
     - test_core_reset_table_write, 40 resets 12.0 to 27.6 ns after the
       write's setup edge (core_reset)
     - ``ended with PSLVERR but HAD entry 122 reads 00050555, expected
       00000400`` at 19.6, 20.0 and 20.4 ns; with only the table gate mended,
       at 20.8 and 21.2 ns
   * - ``cand_data`` held a frame word for one cycle when the core reset
       acted at a frame's start
     - Bisque-TF interface, Frame
     - test_core_reset_frame_start (core_reset)
     - ``cand_data 17c3ffff with cand_valid low after edge 45397``
   * - An ignored stream-0 marker dropped stream 0's words without
       ``ERROR_WORDS[0]``
     - Bisque-TF specification, Lost and displaced markers
     - test_ignored_markers, a marker 13 cycles late and one 16 cycles into
       a crossing (markers)
     - ``ERROR_WORDS reads 00000000, expected 0001``

The last mend changed the bench's alignment model and model/bisque_model.py
as well, which dropped those words in the same silent way. The overrun run,
whose early stream-0 marker the model now flags, failed on the old RTL with
``ERROR_WORDS reads 000012c0, expected 12c1``. A self-check in
model/test_model.py fails on the old model and passes on the new one, and
the generated cases of tests/cases are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - top-function-1
     - the three reset and marker mends
     - 10 of 10 bench runs; coverage 100% of lines, 99.63% of branches;
       mutants 30 of 30 and 19 of 20
   * - top-function-2
     - the two read mends
     - 11 of 11 bench runs; coverage 99.40% of lines, 99.26% of branches;
       mutants 30 of 30 and 19 of 20
   * - top-bench-5
     - all five, with the write block of 9d6581a
     - 11 of 11 bench runs in 18.6 s

The survivor of both mutant runs is in the tile (rtl/tile/tau_tile.sv,
``head_index == 4'd4`` stuck at 1), as before.

Weaknesses
----------

- The read of a slot that is already on its way at PHASE 0 when RUN is
  cleared was reached by 2 of the 80 clears at PHASE 0, but on the old RTL
  neither sent a wrong frame, because the stale rows 10 and 11 are eta border
  rows that seldom change a frame. The failure before the mend is shown at
  PHASE 14 only.
- The write that 9d6581a blocks, in the cycle after a read that was in
  progress when RUN fell, goes to a slot that is never read, so no port and
  no test shows it.
- test_core_reset_frame_start places the reset at one exact edge from the
  measured latency. A guard fails the test if the reset lands one edge late,
  but not one edge early.
- Gate-level simulation and timing of the new logic were not run here; they
  are in the ``make signoff`` run that follows.
