================================================
Run 44: CI with one repair round, 2,799 seconds
================================================

``.ci/run`` ran in a clean clone of commit f6da50b with ``build/`` empty
and an empty ``HOME``, at the default of 8 threads a layout job. It passed
in 2,799 s (46 min 39 s), against 3,740 s in run 42, still above the
30-minute aim. A report run of OpenSTA at 2 threads (the hold-cell report
of run 43, 58 CPU minutes) ran beside it for about 20 minutes, so the time
is not a clean measure of CI alone.

.. code-block:: text

   PASS utilization: 59.62% (cells 2657984 um2, macros 1239474 um2, core 6537334 um2), target at most 62% before the tree and repairs
   OPEN  sdc          36 of 40 items passed, 215 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  macros       11 of 11 items passed, 199 s
   PASS  antenna      1 of 1 items passed, 295 s
   PASS  slack        78 of 78 items passed, 895 s
   real	46m38.647s
   EXIT 0

The layout half still sets the time. Of it, the layout to GDS now takes
about 15 minutes, and the layout checks about 26: sign-off's routing check
(DRC by tiles, 25 minutes from 06:52:42 to 07:18:05) and its slack check
(895 s) on its own extraction. Those are sign-off's checks, run as CI
asks (router DRC, unrouted nets, slack), and were left as they are. The
early run reads the ``tdo`` budget as open under its ``signoff/pending``
row.
