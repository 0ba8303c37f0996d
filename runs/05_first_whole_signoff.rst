====================================
Run 05: first whole sign-off run
====================================

Layout of commit b49a3cf (the RTL of 96c4fca), routed with no router
violation, signed off with
``signoff run signoff/btt_top.toml -j 6 --record``. The run was stopped
during the extra DRC rules after 58 minutes; drc, gatesim, mutants,
routing, goals and record did not report.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  crossings    14 of 14 items passed
   PASS  slack        78 of 78 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        5 of 5 items passed
   FAIL  electrical   33 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer9034/X 315.1 fF (at most 300)
   FAIL  equiv        5 of 6 items passed
           fail macros: 10 of 3756 macro inputs differ from the synthesised netlist: u_result.u_sram.u_macro/A_CLK ...
   FAIL  rtl          4 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.1039 % (at most 1.6), 25.2 mV at _125482_ (1873.44, 983.22)
           fail drop/VSS: 1.9173 % (at most 1.6), 23 mV at _142426_ (2857.66, 971.196)

Causes and fixes:

- The clock-tree script looked for an early tap for each SRAM clock by
  climbing the tree from the SRAM's read register, and climbed through the
  clock gates. The result SRAM and the four coefficient SRAMs then ran on
  the ungated clock, which the RTL never does, and equivalence failed on
  their clock pins. The climb now stops at a clock gate. Those five SRAMs
  get 0.5 to 0.9 ns of advance instead of 1.2 ns, and hold repair adds
  buffers on their inputs (see the hold-buffer item in run 06).
- Two nets ended 3 to 5% over the 300 fF limit under sign-off's extraction.
  Routed repair now keeps a 35% capacitance margin instead of 20%.
- IR drop is a grid fault and is not fixed in this session. The worst point
  lies at mid-height, about 1.1 mm from both rows of feeds, and the current
  reaches it only through the 4 um TopMetal1 straps at a 60 um pitch,
  because the Metal5 straps over the logic could not be drawn (they blocked
  the Metal1 to TopMetal1 via stacks). Wider TopMetal1 straps, or Metal5
  straps placed between those stacks, are the next step.
- The crossing check, run on its own before this run, had found five
  synchronizer first stages read by a scan lockup latch; the stitcher now
  keeps first stages away from domain changes, and crossings passed here.
- The extra DRC rules alone ran for more than 40 minutes on this die. The
  configuration now leaves them out, as a release does above 10,000 cells.
