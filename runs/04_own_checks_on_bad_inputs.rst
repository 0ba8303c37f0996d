=====================================
Run 04: own checks against bad inputs
=====================================

Each check that the project writes was run once on an input that must fail
it, and once on the design.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on the bad input
     - Result on the design
   * - floorplan and scan (``checks/floorplan.tcl``)
     - first 8-lane layout: die 1.2% off 4:3, five stitches over 200 um
     - FAIL outline, FAIL stitches, exit 1
     - see the final run
   * - four-state reset (``checks/xprop_tb.sv``)
     - RTL copy in which ``res_valid`` keeps its value in reset
     - ``XPROP FAIL: 3100 unknown control outputs after reset``, exit 1
     - ``XPROP PASS``
   * - scan shift (``checks/scan_shift_tb.sv``)
     - chain 12 given 1,276 cycles, its rising-edge flops only, where four falling-edge TAP flops add a cycle each
     - ``SCAN FAIL: 1336 of 43518 shifted bits wrong``
     - ``SCAN PASS`` with the cycles from ``checks/scan_lengths.awk``
   * - netlist BIST (``checks/bist_netlist_tb.sv``)
     - D0's read data forced to all ones
     - D0 flagged, signature d510 against cbf8 (the run passes only if this is caught)
     - all 14 signatures as expected
   * - TopMetal2 spacing (``checks/tm2_spacing.py``)
     - two 10 um TopMetal2 lines 3 um apart over 100 um
     - 1 violation, exit 1
     - no TopMetal2 shape
   * - idle power (``checks/power.tcl``)
     - the full-load activity given as both runs
     - ``FAIL ratio: 100.00%``, exit 1
     - see the final run

The first version of the reset check drove ``res_ready`` high. The bad RTL
then passed, because the stream clears ``res_valid`` one cycle after reset
whatever it held. The check now holds ``res_ready`` low, so a stalled sink
keeps any unknown state visible.

On the layout of run 06 the shift test failed chain 10 by one cycle. The
chain passes a falling-edge TAP flop straight into a lockup latch, and that
latch, clocked by the flop's inverted clock, holds the old bit through the
next rising edge. The cycle count in ``checks/scan_lengths.awk`` now counts
such a flop, and all 16 chains pass; the layout itself shifts as defined.
