==============================
Run 07: ECO round on run 06
==============================

The ECO stage (``flow/eco.tcl``) read the routed database of run 06 with
sign-off's own parasitics and repaired the missed ends, with no setup
margin and 30 ps of hold margin:

.. code-block:: text

   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0132] Resized 44 instances.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   ECO cells added, removed or resized: 81
   [INFO DRT-0199]   Number of violations = 0.

The layout checks were then run on the result with ``signoff run
signoff/btt_top.toml -D build=build/flow3 --only slack,clocks,electrical,
equiv,routing,antenna,placement,macros,grid``. Placement, equiv, grid,
antenna, macros and electrical passed and slack was open; the run was
stopped before clocks and routing reported. drc, lvs, ir and gatesim were
not run on this layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 06
     - Run 07
   * - Hold, fast corner, func / shift
     - -0.051 / -0.105 ns
     - met
   * - Hold, slow and typical, scan_in[7] to its first flop
     - -0.282 / -0.097 ns
     - -0.282 / -0.097 ns
   * - Slack items passed
     - 66 of 78
     - 70 of 78
   * - Hold-buffer area
     - 2.40%
     - 2.43%

The scan inputs keep their miss: the stitcher marks each scan input net and
its port buffer dont_touch, so no repair may add a delay there. The next
step is a hold buffer placed by the stitcher itself between the port buffer
and the first flop of each chain.
