========================================================
Run 19: make signoff from a clean checkout, SIGNOFF PASS
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
81f412e with ``build/`` empty. It rebuilt the block from synthesis to GDS,
extracted the first routed layout with the sign-off command, repeated the
ECO round on that extraction, built the hand-off views and ran the whole
sign-off. It ended SIGNOFF PASS with every check passed and the figures
recorded in ``runs/signoff.csv``.

.. code-block:: text

   13_eco: worst slack max -0.02 on sign-off's extraction, ECO cells added, removed or resized: 8
   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  constrained  33 of 33 items passed
   PASS  mutants      2 of 2 items passed      (28 of 30, 16 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed      (1.22% VDD, 0.99% VSS)
   PASS  goals        2 of 2 items passed      (fit_cycles 16,450; die 6,586,838 um2)
   SIGNOFF PASS btt_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 19
   * - Setup WNS at slow (func, capture, mbist)
     - -0.102 ns
     - +0.017 ns
   * - Hold WNS at fast
     - +0.031 ns
     - +0.031 ns
   * - Clock fanout over 8
     - 1 buffer
     - none
   * - Port skew (clk, slow)
     - 0.14 ns
     - 0.20 ns
   * - Standard-cell area
     - 2.774 mm2
     - 2.777 mm2
   * - Hold buffers
     - 1.76% (48,954 um2)
     - 1.94% (53,900 um2)
   * - Full-load power (typical)
     - 192.0 mW
     - 191.9 mW

The make target stopped after the sign-off: the full-load activity run on
the routed netlist failed its window check, because the power testbench
still took the sweep start as the first record minus the stream lead,
while the bench now measures it from the closing OPR. Commit ba14798 gives
both one function of the bench, which prints the same figures as before
(``fit_cycles`` 16,450, sweep start 2,242,357 ns). The own checks were then
run on this run's layout from the same clone, brought forward to
ba14798, which changes only the bench's structure and the records:

.. code-block:: text

   XPROP PASS: res_valid, reg_ack, tdo and scan_out known for 20 us after reset
   SCAN PASS: 42379 bits shifted through 16 chains, every cell in its place
   BIST PASS: 983 TCK cycles, 327 tdo bits as the SVF expects
   BIST FAIL: 10 of 327 tdo bits differ from the SVF with SRAM 0 forced     (the forced fault, as required)
   SCAN INPUTS PASS: 16 port(s) reach only scan data pins, with scan_en held at 0 (func, capture, mbist)
   TopMetal2 shapes 0, wide 0, TM2.bR violations 0
   PASS hold_buffers: 4655 hold buffers, 53915 um2, 1.94% of the standard-cell area (limit 2%)
   OPEN utilization: 65.4% (cells 2777144 um2, macros 1239474 um2, core 6141635 um2), target 62% +/- 2 on the routed layout
   PASS chains: 16 chains of 1351 to 1352 flops, spread 0.07%
   PASS chain_order: 16 chains traced from scan_in to scan_out against the list, 0 differ, 0 inverted steps
   PASS stitches: longest stitch 170.2 um, 0 over 200 um
   slow   clk   registers   21282    2.604    2.824    3.132      (insertion delay, ns: min, mean, max)
   fast   clk   registers   21282    1.131    1.252    1.426

Idle power
==========

``make check-power`` did not run from ``make checks`` at first: its rule
named the power folder before the folder's variable was set (fixed in
commit 6954b3d). It was then run through make on this layout, from the
same clone brought forward to that commit, with sign-off's typical
parasitics. The netlist run now reaches the window as the bench defines
it:

.. code-block:: text

   POWER WINDOW 2242357 2348493 start reached 2242357 records 256 mismatches 0

.. code-block:: text

   PASS idle: standard-cell 17.949 mW (sequential 9.260, combinational 0.844, clock 7.845 mW), 99.2% of pins annotated
   PASS full_load: standard-cell 162.191 mW (sequential 96.741, combinational 25.397, clock 40.055 mW)
   PASS ratio: idle 17.949 mW over full load 162.191 mW is 11.07% (limit below 15%)

Run 08 read 15.98% (26.28 of 164.48 mW). The detectors' gated input and
hold-off registers and their history ring take the idle figure down by
8.3 mW.

Open
====

The routed utilization is 65.4% of the frozen core against 62% +/- 2. It
is listed in ``signoff/pending`` and reported as open by the floorplan
check.
