CI time
=======

CI (``make ci``, which runs tests/ci.sh) aims at 20 minutes. Run ci-12 on
commit 08d5f0a took 20 minutes, and run ci-11 on commit c3ec5b5 took 54
beside the top's sign-off. In both, the top's function run (``signoff run
signoff/bisque_tf.toml --only lock,design,bench,coverage,mutants -j 3``) ended
last. The flow checks, which ran one after another beside it, ended well
before.

Where the time goes
-------------------

The flow's times come from the CI logs. The function runs print only their
checks' times, so their parts come from the dates of their tool logs: each
tool's ``.cmd`` file is written when it starts, and its log when it ends.

.. list-table::
   :header-rows: 1

   * - Part
     - ci-12
     - ci-11
   * - Model, cases and macro views, in series
     - 17 s
     - 14 s
   * - Flow in series (tile through global placement, its fault case, the
       top's synthesis, both early runs)
     - 723 s
     - 2,340 s
   * - Tile function run, 3 jobs
     - 692 s
     - 1,915 s
   * - Top function run, 3 jobs
     - 1,177 s
     - 3,217 s
   * - Of which builds, bench and coverage before the first mutant
     - 361 s
     - 801 s
   * - Of which 52 mutants
     - 625 s
     - 2,125 s
   * - Of which surviving mutant 101, its comparison and proof
     - 191 s
     - 292 s
   * - Whole CI
     - 20 min
     - 54 min

Each mutant first goes through a proof, limited to 20 s of CPU time, that
would show that it changes no output, and then through the bench run that
catches it. In ci-12 that took 24 s a mutant (1,259 s over 52), and at 3
jobs about two mutants ran at a time.

::

  PASS  mutants      2 of 2 items passed, 1187 s
  PASS  mutants      2 of 2 items passed, 701 s

These are the top's and the tile's mutant checks in ci-12, timed from the
start of each run.

Change
------

tests/ci.sh now starts the top's function run at 8 jobs and the tile's at 3,
and runs the flow as two branches beside them. One takes the tile through
global placement, its fault case and its early sign-off, and the other runs
the top's synthesis and early sign-off, each early run at 2 jobs. The 15
cores are shared as 8, 3 and 4. The tile's placement uses its 8 threads for
about three minutes in the first six, while the function runs are still
building and running their benches on fewer cores than their jobs. Every
check of the old CI still runs, and a check that ends without a verdict
counts as failed.

.. list-table::
   :header-rows: 1

   * - Part
     - ci-12, measured
     - Expected on an idle machine
   * - Model, cases and macro views
     - 17 s
     - 17 s
   * - Tile's flow branch
     - 396 s (in series with the top's)
     - about 400 s
   * - Top's flow branch
     - 310 s
     - about 330 s
   * - Tile function run
     - 692 s at 3 jobs
     - 692 s at 3 jobs
   * - Top function run
     - 1,177 s at 3 jobs
     - about 790 s at 8 jobs (361 s, 1,259 s of mutants at two thirds of 8
       jobs, 191 s)
   * - Whole CI
     - 20 min
     - about 13 to 14 min

The expected times are estimates from the figures of ci-12, which did not run
on an idle machine either. They were not measured, because the machine was
busy with a long build. The new tests/ci.sh was only run with stand-ins for
``signoff`` and ``make``, which showed both branches running, a failing
check and a killed one counted as failures, and 10 of 10 passing otherwise.
The builds before the first mutant and the surviving mutant's analysis do
not shrink with more jobs, so the top's function run stays the longest part.
