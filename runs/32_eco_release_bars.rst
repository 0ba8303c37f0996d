======================================================================
Run 32: release bars on the ECO, and its extra DRC rules
======================================================================

``signoff run signoff/btt_top_eco.toml --release -j 6`` was started on the
ECO build of run 29's clone at commit d2e5e6d, beside a drc-only run of
the same layout with the extra rules switched on in a scratch copy of the
configuration. Both runs read the 466 MB GDS, and the drc of the extra
rules held 7.4 GB in one KLayout process. With the release run's own
decks and simulations on top, the machine ran out of memory, and the
kernel stopped the release run's main process (exit 137) about 13 minutes
in.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 556 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  slack        78 of 78 items passed, 775 s
   (no verdict: killed, exit 137)

Every check that reported had passed. Two sign-off runs of this die must
not run side by side. Once the drc-only run below had ended, the release
run was repeated alone at 8 jobs on the same build and passed after
2,843 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1366 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2564 s
   PASS  mutants      2 of 2 items passed, 2843 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top_eco: 31 passed; not applicable: rebuilt, levels, faults

Extra DRC rules
===============

The drc-only run beside it finished: with ``extra_rules = true`` in a
scratch copy of ``signoff/btt_top_eco.toml`` (``--only drc``), the ECO
layout's GDS passed the kit's main and extra rules in 3,751 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3751 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The committed configurations still leave the extra rules out, as sign-off
does at a release of over 10,000 cells, so ``make signoff`` does not run
them. The 1.0 layout was not run with them.
