=====================================================================
Run 46: bench, gate simulation and mutants with the late-arrival case
=====================================================================

Commit a0cdabd adds the bench case ``dr_late_arrival`` after ``dr_limits``,
and commit b3f6cbc makes the model drop a lone late arrival of the
previous revolution as the specification gives it (written at 17 or more
samples before the guard end, dropped at 15 or fewer, 16 refused as
undecided). Run 46 was ``signoff run --only
lock,design,bench,gatesim,mutants,coverage`` at commit be5a1ad, on the
netlists of run 45's build, 8 threads, in 2,115 s.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  mutants      2 of 2 items passed, 2113 s
   9 all caught test=dr_limits,then=dr_sweep_order,dr_probe_span,dr_late_arrival rtl/arrival_merge.sv:47: bit 1 of a constant inverted in 'recent_samples + 4'(recent_valid[cycle])'

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41 and 45
     - Run 46
   * - Mutants, all
     - 28 of 30
     - 29 of 30
   * - Mutants, control
     - 17 of 20
     - 17 of 20
   * - Survivors
     - 4, 9, 96, 106, 108
     - 4, 96, 106, 108
   * - Lines, branches
     - 98.7%, 98.4%
     - 98.74%, 98.36%
   * - Gate simulation, both netlists
     - 24 of 24
     - 24 of 24 (case included)

Mutant 9 starts the arrival index at 0, so the guard ends two samples
later and the case's arrival at 15 samples before the guard end is
written. On a copy of the RTL with the same change, run by hand in the
simulator, the case failed on stage 1's two late-blade records (unflagged)
and on ``UNMATCHED`` (0 where 2 are expected). A copy with the index
starting at 4 failed on stage 0's two records and on ``UNMATCHED`` (4), so
both sides sit exactly at the limit. The other four survivors keep
their reasons of run 38.

The case tests the written side on stage 0 and the dropped side on stage
1 only, and only with ``adc_valid`` every second cycle. The limits under
pauses of ``adc_valid`` still rest on run 37's bench, which was not kept.
