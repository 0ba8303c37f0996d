=========================================
Run 26: ECO sign-off pass and own checks
=========================================

``make eco-signoff ECO_FROM=build/release4/flow`` at commit 54aa88c, with
``build/eco`` rebuilt by the make targets (the layout of run 25, unchanged),
passed the whole sign-off of ``signoff/btt_top_eco.toml`` on the release 1.0
database of run 22::

    PASS  frozen       7 of 7 items passed, 685 s
    PASS  slack        78 of 78 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 3018 s
    PASS  mutants      2 of 2 items passed, 3023 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS btt_top_eco: 31 passed; not applicable: rebuilt, levels, faults

Frozen figures: 1,585 cells added, 146 removed (143 gates and the three
renamed registers), 0 moved, 0 resized, 3,351 nets rerouted. Setup is
+0.065 ns at slow, on the new window sum (``u_indexer.window_index[0]`` to
``u_indexer.limit_high[24]``); the next paths, all released ones, keep
+0.146 ns or more. Hold is +0.024 ns at fast.

The make target then stopped in the own checks: their sub-make recomputed
the ECO's synthesis digest with the copy's file list prefixed twice, and
make does not pass ``-o`` on to a sub-make, so the release's stage rules
would have run in the ECO's folder. Commit 69e1b0e fixed both (the file
list comes from the release's, and ``OLD_FILES`` carries the ``-o``
options), and ``make eco-checks`` ran the own checks on the same layout.
Equivalence of the synthesized and routed ECO netlists with the patched RTL
had been proved before on this layout by the equivalence job, for both netlists.

The ECO's own targets (no released cell moved or resized, at most 200
removed and 2,000 added) were added to the configuration after this run
and judged with the frozen table by ``signoff run ... --only frozen,goals``
(run 27).
