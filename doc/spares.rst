===========
Spare cells
===========

Release 1.2 adds spare cells to the routed layout of release 1.1, so that a
fault found after first silicon can be mended in metal alone. The spares
are placed by an ECO on the 1.1 routed database with every released cell
locked, and the same run rebalances the scan chains. This note gives the
plan and its derivation. ``eco/spare_plan.py`` computes the cluster places
from the 1.1 DEF, and ``eco/spare_plan.txt`` holds the result.

Mix
===

The mix follows the functions that the synthesized netlist uses most. In
the 1.1 routed netlist, leaving out fill, flops and the clock tree, the most
frequent cells are these:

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
leaf of the tree would change the tree, which release 1.2 keeps frozen, and
would load the leaf and add to the clock power in every mode, idle
included. A fix that uses a spare flop must therefore cut the tie from
``CLK`` and join ``CLK`` to the nearest leaf net of the right clock gate,
and cut ``RESET_B`` over to the unit's reset. Leaf buffers drive at most
eight pins, so the fix must pick a leaf with room, as the 1.1 ECO did for
its eleven registers. A spare flop is on no scan chain, so a fix that uses
it also leaves that register out of scan unless it re-stitches a chain.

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
blockages and the read-register fences, outside the channels between stacked
SRAMs, where the read data and deflection buses pass, and in a 40 um square
below 75% standard-cell area (85% where nothing else reaches). The flops go
to clusters on a second lattice at r = 365 um, which leaves 30 um for the
legalizer, since a flop needs 16.8 um of free row and can land some tens of
um from its place.

Budget
======

Release 1.1 stands at 63.72% routed utilization (2,674,119 um2 of cells and
1,239,474 um2 of SRAMs in a 6,141,635 um2 core), and the project holds 62%
+/- 2. The pool may therefore take up to 17,050 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Clusters of nine gates and two tie cells, at 96.2 um2
     - 117
     - 11,251.1
   * - Spare flops with their third tie cell, at 70.8 um2
     - 48
     - 3,396.6
   * - Pool
     - 1,383 cells
     - 14,647.7

A cluster pitch of 190 um in the lattice is the widest that meets 200 um
with the margins above. The pool then takes 86% of the budget and brings
the routed utilization to 63.96%.

Reach by region
===============

The pool's own check (``make check-spares`` on the 1.2 build) counts, for
the registers of each unit, how many full clusters lie within 200 um and
how many spare flops within 400 um. Every register has at least one full
cluster, nine gates, within 200 um. The median register of the detectors,
the merge unit, the sequencer and the deflection store has two clusters,
18 gates, within 200 um. The indexer, the lanes, the result unit and the
register and test units have one at the median, so a fix there of more than
nine gates takes gates from farther clusters, with longer wires and the
delay that comes with them. Every unit has at least one spare flop within
400 um, and the median register has two.

Scan chains
===========

Release 1.1 put its eleven new flops on chain 7, so the chains ran from
1,350 to 1,363 flops (0.95% against the 1% limit). The 1.2 ECO moves runs
of chain 7, near those flops in the indexer, into other chains at the link
that adds the least wire, until no chain holds more than 1,353 flops, the
mean rounded up. A run is taken only between flops of ``clk`` on the rising
edge, with no synchronizer stage in it, so no lockup latch is needed. No
new stitch is longer than 150 um. Each moved scan input takes over a net
that already fed a scan input, hold buffers included, so no cell is added.
A move is taken only where the released wires leave 0.08 ns of hold for
the new capture flop and 0.6 ns of setup at the driver of each moved net,
because the net then runs to another flop.
