============================================
Run 42: CI of release 1.3 in the 606-row die
============================================

``.ci/run`` ran in a clean clone of commit 67d3c1a with ``build/`` empty
and an empty ``HOME`` on this machine, at the default of 8 threads a
layout job. It passed in 3,740 s (62 minutes), against the 4,084 s of the
last landing's CI and the 30-minute aim.

.. code-block:: text

   PASS utilization: 59.62% (cells 2657984 um2, macros 1239474 um2, core 6537334 um2), target at most 62% before the tree and repairs
   OPEN  sdc          36 of 40 items passed, 239 s
   PASS  slack        78 of 78 items passed, 805 s
   real	62m19.976s
   EXIT 0

The simulation half (bench, long cases, unit benches, mutants and
coverage) and the layout half (placement, the early run, the floorplan
check, ``make layout``, the layout checks and both equivalence proofs)
passed. The early run reads the ``tdo`` budget as open under its
``signoff/pending`` row. The layout half sets the time: the layout with
its repeat of the repair round on sign-off's extraction, then the layout
checks, whose parasitics step alone took 652 s.
