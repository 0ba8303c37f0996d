=====================================
Run 10: idle-power follow-up, undone
=====================================

Run 08's idle figure (15.98% against 15%) left 19 mW of the 26.3 mW in the
detectors. Commit 5bb1bce gave the detectors' input register a gate opened
by ``adc_valid``, the hold-off counter a gate of its own, held the CFD
operands at zero while the CFD gate was closed, and gated the result
unit's sweep-start fields. From run 08's per-instance idle power this was
estimated to save about 3.9 mW, or 14% of full load. The netlist grew to
117,749 cells, and the layout (build/flow5) was signed off with
``signoff run signoff/btt_top.toml -D build=build/flow5 -j 8 --record``,
stopped after the timing checks:

.. code-block:: text

   FAIL  crossings    11 of 14 items passed, 288 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap.dr_shift[188] (tck) to scan_out[5] (clk).
   FAIL  electrical   33 of 37 items passed, 576 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store.g_sram[2].u_sram.dout[49]$_DFF_P_/Q_N 301.6 fF (at most 300)
   PASS  slack        78 of 78 items passed, 586 s

Commit d530153 listed the scan output's crossing (scan_out is read only in
shift mode) and let the ECO round repair pins within 15% of their
capacitance limit, which took 7 cells and routed clean. The floorplan
check then failed the chains on the placed and routed layout:

.. code-block:: text

   FAIL stitches: longest stitch 281.0 um, 2 over 200 um

The stitcher had kept every stitch under 197.9 um on the global
placement, but legalization moved two detector flops from over the edge
of a deflection SRAM by up to 130 um. Legalizing before stitching put the
flops right for the stitcher (one stitch of 222.7 um), but the repairs and
legalization of the detailed placement then moved SRAM read registers by
up to 400 um, so many stitches were over 200 um.

The RTL and flow were returned to those of run 08 (commit f86d80c), whose
layout is signed off (run 09), because the stitching needs a placement
that stays where the stitcher saw it, and that could not be built and
checked before the end of this round. The idle-power figure was not
measured on this layout. The next round should stitch after the repairs
of the detailed placement, or hold the read registers near their SRAM
pins with a region, before the idle gating is taken up again.
