===========================================================================
Run 29: make signoff at 162022b, release 1.0 and the 1.1 ECO both pass
===========================================================================

``make signoff`` ran in a fresh clone of commit 162022b with ``build/``
empty and an empty HOME. It rebuilt release 1.0 from synthesis to GDS,
repeated the ECO round on sign-off's extraction, built the hand-off views
and ran the whole sign-off and every own check. It then patched a copy of
the sources, synthesized it, took the ECO through its stages on the 1.0
database that the same run had built, and ran the ECO's hand-off, whole
sign-off, own checks and equivalence proofs. The target ended with exit 0
after 8,561 s (2 h 23 min).

Release 1.0 came out as in run 22, figure for figure (setup +0.149 ns,
hold +0.029 ns, 135,975 cells, 180.5 mW, record check 20 of 20). The ECO
came out as in run 26: the frozen table generated from this build was
equal to the committed one (160 cells excepted), and every ECO figure
matched.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3019 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 691 s
           note: placement: frozen.except allows 146 changes
           note: clock_tree: frozen.except allows 17 changes
   PASS  slack        78 of 78 items passed, 800 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  lvs          11 of 11 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 2789 s
   PASS  mutants      2 of 2 items passed, 2904 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks on the ECO layout:

.. code-block:: text

   PASS hold_buffers: 820 hold buffers, 7873 um2, 0.29% of the standard-cell area (limit 2%)
   PASS utilization: 63.7% (cells 2674119 um2, macros 1239474 um2, core 6141635 um2), target 62% +/- 2 on the routed layout
   PASS chains: 16 chains of 1350 to 1363 flops, spread 0.95%
   PASS stitches: longest stitch 147.2 um, 0 over 200 um
   PASS lockups: 0 clock-domain changes without a lockup latch
   XPROP PASS: res_valid, reg_ack, tdo and scan_out known for 20 us after reset
   SCAN PASS: 42369 bits shifted through 16 chains, every cell in its place
   BIST PASS: 983 TCK cycles, 327 tdo bits as the SVF expects
   BIST FAIL: 10 of 327 tdo bits differ from the SVF with SRAM 0 forced     (the forced fault, as required)
   TopMetal2 shapes 0, wide 0, TM2.bR violations 0
   PASS ratio: idle 16.950 mW over full load 151.012 mW is 11.22% (limit below 15%)
   SCAN INPUTS PASS: 16 port(s) reach only scan data pins, with scan_en held at 0 (func, capture, mbist)
   slow   clk   registers   21293    2.495    2.772    3.086      (insertion delay, ns: min, mean, max)
   fast   clk   registers   21293    1.057    1.206    1.417
   Verdict: EQUIVALENT (synthesized and final ECO netlists against the patched RTL)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (make eco-signoff on run 22's build)
     - Run 29 (clean checkout)
   * - ECO setup WNS at slow
     - +0.065 ns
     - +0.065 ns
   * - ECO hold WNS at fast
     - +0.024 ns
     - +0.024 ns
   * - Cells added, removed, moved, resized
     - 1,585, 146, 0, 0
     - 1,585, 146, 0, 0
   * - Full-load power, IR drop
     - 180.7 mW, 1.11%
     - 180.7 mW, 1.11%
   * - Lines, branches, mutants (all, control)
     - 98.7%, 98.3%, 28 of 30, 17 of 20
     - 98.7%, 98.3%, 28 of 30, 17 of 20
   * - Whole make signoff
     - not run
     - 8,561 s, exit 0

Not run: the extra DRC rules, which the configuration leaves out as for
1.0. This run is at 162022b, before the bench case ``dr_window`` was added
(run 30).
