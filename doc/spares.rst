===========
Spare cells
===========

The layout carries clusters of spare gates and spare flops, so that a fault
found after first silicon can be mended in metal alone. They are placed by
a stage of the flow (``14_spares``) between routing and the repair round.
``flow/spare_plan.py`` plans the cluster places over the routed DEF and
writes ``spare_plan.txt`` in the build folder, and ``flow/spares.tcl``
places and ties the cells. This note gives the plan and its derivation.

Flow stage
==========

The stage works on the routed layout with every cell locked, so only the
spares move when the legalizer finds them free sites near their planned
places. Their tie nets are then routed incrementally, and the repair
round follows on the layout with the spares in it, reading parasitics
extracted from that layout as sign-off extracts them.

The scan chains are stitched and balanced long before this stage, and the
spare flops stay off them, so no chain is stitched again.

Mix
===

The mix follows the functions that the synthesized netlist uses most. We
derived it from the routed netlist of release 1.1, in which the most
frequent cells, leaving out fill, flops and the clock tree, are these:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Spare
   * - ``sg13g2_inv_1``
     - 18,424
     - yes
   * - ``sg13g2_o21ai_1``
     - 15,975
     - yes
   * - ``sg13g2_a22oi_1``
     - 15,569
     - no, ``a21oi`` serves (see below)
   * - ``sg13g2_nand2_1``
     - 12,969
     - yes
   * - ``sg13g2_buf_1``
     - 10,055
     - yes
   * - ``sg13g2_xnor2_1``
     - 8,270
     - yes
   * - ``sg13g2_nor2_1``
     - 8,132
     - yes
   * - ``sg13g2_a21oi_1``
     - 7,215
     - yes
   * - ``sg13g2_buf_4``
     - 4,157
     - yes, the repair's buffer
   * - ``sg13g2_inv_2``
     - 1,723
     - yes, the second inverter strength
   * - ``sg13g2_mux2_1``
     - 11
     - no

A cluster therefore holds nine gates: ``inv_1``, ``inv_2``, ``buf_1``,
``buf_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1`` and
``xnor2_1``, 81.7 um2 in all. Synthesis maps multiplexers to AND-OR-invert
and OR-AND-invert gates, so a MUX2 spare would rarely match a fix and is
left out. The nine gates have 16 inputs, which two tie cells serve at the
kit's fanout limit of 8. An ``a22oi_1`` in place of the ``a21oi_1`` would
need a third tie cell in every cluster, so the two-input AND-OR-invert is
taken, and an ``a22oi`` function is built from it and a ``nand2``.

Some clusters also hold a scan flop with reset, ``sg13g2_sdfrbpq_1``, the
design's own register. Its five inputs take a third tie cell.

Every input is tied low by ``sg13g2_tielo`` cells of its own cluster and
every output is left open. The spares are set dont_touch in the database.
Names give the cluster and the function, for example ``spare_c031_nand2``,
``spare_c031_flop`` and ``spare_c031_tie0``, and the tie nets are named
after their tie cell with ``_net`` added.

Spare flops
-----------

A spare flop's clock pin is tied low, with its reset asserted. A flop on a
leaf of the tree would load the leaf and add to the clock power in every
mode, idle included. A fix that uses a spare flop must therefore cut the
tie from ``CLK`` and join ``CLK`` to the nearest leaf net of the right clock
gate, and cut ``RESET_B`` over to the unit's reset. Leaf buffers drive at
most eight pins, so the fix must pick a leaf with room. A spare flop is on
no scan chain, so a fix that uses it also leaves that register out of scan
unless it stitches the flop into a chain.

Spread
======

Distances are Manhattan, from a cell's centre to a cluster's centre, as
wire runs. The targets are these:

- Every logic cell lies within 200 um of a cluster that holds all nine gates.
- Every logic cell lies within 400 um of a spare flop.

Diamonds of Manhattan radius r tile the plane when centred on the points
(a r, b r) with a + b even, one for every 2 r\ :sup:`2` of area. The plan
starts from that lattice at r = 190 um, which leaves 5 um for the 5 um bins
of the planner and 5 um for the legalizer, moves each point to the nearest
place with room, and adds places greedily where the moves left cells
uncovered. A place must lie 15 um or more from an SRAM, 10 um from the pin
blockages, the read-register fences and the core edge, outside the channels
between stacked SRAMs, where the read data and deflection buses pass, and
in a 40 um square below 75% standard-cell area (85% where nothing else
reaches). The flops go to clusters on a second lattice at r = 365 um, which
leaves 30 um for the legalizer, since a flop needs 16.8 um of free row and
can land some tens of um from its place. A cluster below 55% in its square
is preferred for a flop.

Budget
======

The pool of run 41 is the plan in ``spare_plan.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Clusters of nine gates and two tie cells, at 96.2 um2
     - 123
     - 11,828.0
   * - Spare flops with their third tie cell, at 70.8 um2
     - 53
     - 3,750.4
   * - Pool
     - 1,459 cells
     - 15,578.4

A cluster pitch of 190 um in the lattice is the widest that meets 200 um
with the margins above, so a smaller pool would miss the spread targets.
The pool takes 0.24% of the core.

The routed layout of run 41 fills 61.75% of the core (2,797,549 um2 of
cells and 1,239,474 um2 of SRAMs in 6,537,334 um2), inside the 62% +/- 2
that the project holds.

Reach by region
===============

The pool's own check (``make check-spares``) counts, for the registers of
each unit, how many full clusters lie within 200 um and how many spare
flops within 400 um. On the layout of run 41 every logic cell lies within
196.7 um of a full cluster and 372.4 um of a spare flop, and every
register has at least one full cluster and one spare flop in reach. Where
the median register has one cluster, a fix of more than nine gates takes
gates from farther clusters, with longer wires and the delay that comes
with them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Full clusters within 200 um, fewest and median
     - Spare flops within 400 um, fewest and median
   * - ``g_detector``
     - 8,082
     - 1 and 1
     - 1 and 2
   * - ``g_lane``
     - 6,514
     - 1 and 1
     - 1 and 2
   * - ``u_config``
     - 1,124
     - 1 and 2
     - 1 and 2
   * - ``u_core_reset``
     - 2
     - 1 and 1
     - 2 and 2
   * - ``u_core_reset_host``
     - 2
     - 1 and 1
     - 2 and 2
   * - ``u_host``
     - 120
     - 1 and 1
     - 2 and 3
   * - ``u_host_reset``
     - 2
     - 2 and 2
     - 2 and 2
   * - ``u_indexer``
     - 2,155
     - 1 and 2
     - 1 and 2
   * - ``u_mbist``
     - 257
     - 1 and 2
     - 1 and 2
   * - ``u_merge``
     - 1,150
     - 1 and 1
     - 1 and 3
   * - ``u_result``
     - 1,406
     - 1 and 1
     - 1 and 3
   * - ``u_sequencer``
     - 1,240
     - 1 and 2
     - 1 and 2
   * - ``u_store``
     - 1,832
     - 1 and 1
     - 1 and 2
   * - ``u_tap``
     - 256
     - 1 and 2
     - 1 and 2
