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

The own checks on the ECO layout (``make eco-checks`` at 69e1b0e) all
passed::

    PASS chains: 16 chains of 1350 to 1363 flops, spread 0.95%
    PASS stitches: longest stitch 147.2 um, 0 over 200 um
    PASS hold_buffers: 820 hold buffers, 7873 um2, 0.29% of the standard-cell area (limit 2%)
    PASS utilization: 63.7% (cells 2674119 um2, macros 1239474 um2, core 6141635 um2)
    SCAN PASS: 42369 bits shifted through 16 chains, every cell in its place
    BIST PASS: 983 TCK cycles, 327 tdo bits as the SVF expects
    BIST FAIL: 10 of 327 tdo bits differ from the SVF with SRAM 0 forced   (the fault run, as required)
    XPROP PASS: res_valid, reg_ack, tdo and scan_out known for 20 us after reset
    PASS ratio: idle 16.950 mW over full load 151.012 mW is 11.22% (limit below 15%)

The scan check shifts a fixed 4,000 cycles, so chain 7's 11 new flops
leave 11 fewer checked bits than in run 22 (42,380). TM2.bR, the scan
inputs in func, capture and mbist, and the insertion delay passed as well.

