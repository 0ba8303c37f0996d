=========================================================
Run 43: one repair round, faster spare plan, kept reports
=========================================================

What changed
============

Up to commit fe7ca10 the layout target ran the repair round twice. The first
round read the flow's own extraction at nominal, a separate sign-off run
then extracted the finished layout, and the round ran again from the
routed database with that extraction. Commit 9c11033 adds a stage,
``14_parasitics`` (``flow/extract.tcl``), which extracts the routed layout
with its spares as sign-off extracts it: OpenROAD on the DEF with the kit's
nominal rules, the slow and fast files scaled by 1.12 and 0.88 through
their capacitance unit. The one repair round reads it, and ``make layout``
is now the flow to GDS alone. The hand-off parasitics come from the same
script.

The spare plan spent 9.3 minutes in FFT convolutions of 534 x 681 and
604 x 751 bins, lengths with prime factors of 89 and 227. It now pads them
to 5-smooth lengths (540 x 720, 625 x 768), which give the same linear
convolution, keeps the kernel's spectrum, and caches the reach masks and
candidate lists.

Evidence
========

All on this machine at 8 threads, on the build of run 40 (synthesized
netlist of run 38, layout of commit b98d993 up to routing).

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - Spare plan of run 41's routed DEF, old and new script
     - the same file; 9 min 19 s and 2 min 2 s
   * - ``flow/extract.tcl`` on run 41's ``14_spares.def`` against sign-off's
       slow extraction of run 41's final DEF
     - 165,114 nets; with the name map resolved, every line of every net's
       parasitics equal (the name map differs only by the fill cells);
       1 min 37 s at 4 threads
   * - ``make layout`` from the spare stage on (plan, spares, extraction,
       repair round, fill, GDS)
     - 7 min 1 s; repair round: setup +0.09 ns, hold +0.06 ns, 0 cells
       changed
   * - Final DEF against run 41's
     - byte for byte the same
   * - Final GDS against run 41's
     - differs only in the time stamps of the library and structure records
   * - Hand-off fast parasitics against run 41's
     - the same but for the date line

Hold cells
==========

``make hold-report`` (``flow/hold_cells.py`` as of this record's commit,
``flow/stitch_arrivals.tcl``) on run 41's routed netlist, chain list and sign-off fast parasitics, in
shift at the fast corner without derates:

.. code-block:: text

   hold cells 2232 in 1481 chains; chain lengths 1: 967, 2: 326, 3: 144, 4: 39, 5: 5
   pins the chains end on: sg13g2_sdfrbpq_1.SCD 928, sg13g2_sdfrbpq_1.D 237, sg13g2_sdfrbpq_2.SCD 45, sg13g2_inv_1.A 21, sg13g2_buf_1.A 17, sg13g2_buf_4.A 11
   chains behind the buffer of input port adc_data: 149
   clock arrival at fast, mean of each gate's or port's stitched flops: 250 gates and ports, 0.992 ns (gate g_detector[10].u_detector.g_entry[2].u_gate.u_cell) to 1.234 ns (gate u_store.u_clock_gate.u_cell)
     gates alone: 247, 0.992 to 1.234 ns
   scan stitches (lockup latches left out): capture less launch clock arrival, ns
     under one gate, without hold cells: 17536, min -0.158 p10 -0.002 median 0.000 p90 0.002 max 0.083
     under one gate, with hold cells: 1, min 0.131 p10 0.131 median 0.131 p90 0.131 max 0.131
     across clock gates, without hold cells: 3984, min -0.227 p10 -0.059 median -0.003 p90 0.027 max 0.202
     across clock gates, with hold cells: 962, min -0.117 p10 -0.009 median 0.043 p90 0.144 max 0.228

Two thirds of the chains of hold cells sit on scan stitches, and all but one
of those join two flops under different clock gates. The tree builder
balances each gate's branch on its own, and at the fast corner the mean
clock arrival of a gate's stitched flops runs from 0.992 to 1.234 ns over
the 247 gates. Where the capturing branch is the later one, the stitch's short
path from Q to SCD needs delay to meet hold with the clock's 0.05 ns of
hold uncertainty and the repair's 0.04 ns margin. Of the 17,537 stitches
under one gate, one needed a hold cell. The next largest group, 149
chains, follows the ``adc_data`` input buffers, where the port's hold
budget binds.

So the count follows how often the chains change clock gate (4,946 of the
22,488 stitches between flops). A stitch order that keeps the flops of one
gate together would remove most of those stitches; it was not tried, since
it changes the layout, and hold cells stay at 0.78% of the cell area
against the 2% limit. What made the count grow from the 834 of the release
1.2 die was not measured, because that layout is no longer built.

Shift between clocks
====================

``make shift-report`` (``flow/shift_report.tcl``) on the same files
reproduces the integration notes' figures, which until now came from
OpenSTA sessions outside the tree: hold between clocks at fast, with the
0.5 ns pin skew in place, is under 1 ns only at ``u_tap.tdo`` (0.190 ns)
and ``u_tap.instruction[0]`` (0.191 ns) from ``clk`` to ``tck``, and at
``u_indexer.div_quotient[16]`` (0.149 ns) from ``tck`` to ``clk``; setup
at slow is 13.617 ns at worst between registers and 4.268 ns on ``tdo``;
the chain list holds 76 lockup latches after ``clk``, 15 after ``hclk`` and
61 after ``tck``.

Both reports are targets of ``make signoff``, after the own checks, since
they read sign-off's parasitics.
