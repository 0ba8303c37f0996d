==========================================
Run 08: idle gating, new grid and outline
==========================================

The RTL of commit 8e25b5e (idle clock gating, an own clock gate for every
SRAM, stream registers on the free clock) went through the flow of commit
e83be7c from synthesis to GDS in 7 minutes 20 seconds on 8 threads, and was
signed off with ``signoff run signoff/btt_top.toml -D build=build/flow4 -j 8
--record`` in 38 minutes (the extra DRC rules left out). The verdict was
SIGNOFF FAIL only because four rows of ``signoff/pending`` had nothing left
to hold:

.. code-block:: text

   FAIL  slack        78 of 79 items passed, 577 s
           fail pending/hold/*: nothing fails under the pending row btt_top:slack:hold/*: remove the row
   FAIL  clocks       44 of 45 items passed, 1651 s
           fail pending/port_skew/*: nothing fails under the pending row btt_top:clocks:port_skew/*: remove the row
   FAIL  gatesim      22 of 24 items passed, 1928 s
           fail pending/*/test=dr_speed: nothing fails under the pending row btt_top:gatesim:*/test=dr_speed: remove the row
   FAIL  ir           2 of 3 items passed, 2123 s
           fail pending/drop/*: nothing fails under the pending row btt_top:ir:drop/*: remove the row
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_fit_cycles: 16512 (at most 8300)

In report.json the items themselves passed, for example ``drop/VDD pass
1.2292 % (at most 1.6)`` and ``hold/func/fast_1p32V_m40C pass 0.05302 ns``.

Every other check passed: lock, design, size, bench, placement, structure,
antenna, grid, coverage, equiv, crossings, parasitics, electrical, corners,
macros, drc, lvs, constrained, exceptions, sdc, routing, power, mutants and
rtl. The rows were removed (commit ddaee05) and the whole run repeated as
run 09.

What changed and why:

- Hold-buffer area and port skew. Each SRAM's clock branch had hung straight
  on its unit's clock gate, so a weak sg13g2_slgcp_1 drove up to 1 mm of
  wire and ran 0.6 ns slow. Every register behind it arrived late, which
  gave the 1.14 ns port skew and most of the hold buffers. The branch now
  starts with a buffer beside its tap, and every SRAM has a clock gate of
  its own, fed from that branch, with its unit's enable.
- Gate simulation. The bench took never-written table words to read zero,
  while gate simulation fills the SRAMs from random starts. The bench now
  checks only words it loaded or saw streamed.
- IR drop. The 9.6 um Metal5 collectors carried two thirds of the drop.
  They are 28 um wide now, with 10 um TopMetal1 straps.
- Outline. The die is 4:3 and the core was sized from the routed cell area.
- Scan inputs. A delay cell behind each scan input's port buffer lies
  outside the stitcher's dont_touch nets, so hold repair reaches the first
  flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (and 07)
     - Run 08
   * - Setup WNS, sign-off
     - +0.116 ns
     - +0.015 ns (u_indexer.elapsed, slow, func)
   * - Hold WNS, sign-off
     - -0.282 ns (scan_in[7], slow)
     - +0.053 ns (fast)
   * - Port skew, clk at slow
     - 1.14 ns
     - 0.22 ns
   * - Static IR drop, VDD / VSS
     - 2.10% / 1.92%
     - 1.23% / 1.05%
   * - Gate simulation
     - 18 of 22 items
     - every run on both netlists from all four starts
   * - Die
     - 2,960.64 x 2,252.88 um (1.314)
     - 2,963.52 x 2,222.64 um (4:3)
   * - Routed utilization
     - 59.1%
     - 62.1%
   * - Hold-buffer area
     - 2.43%
     - 1.53% (3,795 buffers)
   * - Full-load power
     - 206.9 mW
     - 194.0 mW
   * - Synthesized cells
     - 116,746
     - 116,680

The project's own checks on the same layout (``make checks`` parts, run
from the same commit): floorplan and scan (16 chains of 1,303 to 1,304
flops, longest stitch 167.9 um, outline, utilization and hold buffers
above), four-state reset, scan shift (43,147 bits through 16 chains), BIST
on the routed netlist (14 signatures, forced fault caught) and TopMetal2
spacing all passed. Global routing left 6,098 gcell edges over the adjusted
capacity, all with free tracks, and the router ended with no violation.
