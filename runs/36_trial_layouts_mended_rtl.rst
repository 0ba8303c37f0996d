======================================================
Run 36: trial layouts of the spare stage and the mends
======================================================

Release 1.3 is laid out from its RTL, so the spare clusters of release 1.2
became a flow stage (``14_spares``) after the repair round, planned over the
repaired layout by ``flow/spare_plan.py``. Two trial layouts were made in a
clone at 8 threads, each with ``make gds`` and judged by the floorplan
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 RTL with the spare stage (6e2c388 and the new stage)
     - Mended RTL (3ba70c0)
   * - Synthesized cells
     - 136,580 (release 1.1)
     - 141,330
   * - Spare plan
     - 112 clusters, 51 flops, 1,334 cells, 14,379 um2
     - 117 clusters, 51 flops, 1,389 cells, 14,860 um2
   * - Flow slack after the spare stage, setup / hold (ns)
     - +0.42 / +0.07
     - +0.36 / +0.04
   * - Spare stage
     - 0 routing violations, 0 antenna violations, 9 minutes
     - 0 routing violations
   * - Chains
     - 1,352 to 1,353 flops
     - 1,416 flops each
   * - Utilization after placement (target at most 62%)
     - not measured
     - 63.53%
   * - Routed utilization (target 62% +/- 2)
     - 64.06%
     - 65.46%

The spare check passed on both layouts and failed on its two bad copies. The
mended RTL adds 1,040 flops (16 x 65): the per-channel merge buffers hold 18
arrivals of 48 bits where the two snapshots held 8-bit fractions and one
stamp each, and each lane gained a register stage for the weight shift. The
routed layout of the mended RTL has these standard cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Share of the core
   * - Flops
     - 22,656
     - 1,439,855
     - 23.44%
   * - Synthesized logic
     - 111,022
     - 1,055,937
     - 17.19%
   * - Repair buffers
     - 20,342
     - 143,782
     - 2.34%
   * - Clock tree
     - 4,847
     - 86,714
     - 1.41%
   * - Spares
     - 1,389
     - 14,860
     - 0.24%
   * - Ties, hold buffers, lockups, port and other buffers
     - 3,887
     - 40,000
     - 0.65%

The 1.1 logic with the spare pool already read 64.06% routed in this flow,
above the 63.96% of the 1.2 ECO layout, so taking the mends' flops back out
of the merge and the lanes would still leave the layout outside 62% +/- 2,
and the locked outline goal holds the die. The miss stands in
``signoff/pending`` as ``floorplan_utilization``, and the floorplan check
reports it as open. Routing, antennas and timing were not affected at this
density.
