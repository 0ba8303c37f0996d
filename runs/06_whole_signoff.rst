======================================
Run 06: whole sign-off, commit e99ecac
======================================

The layout with the SRAM clock taps behind their gates and the 35%
capacitance margin, signed off with ``signoff run signoff/btt_top.toml
-D build=build/flow2 -j 8 --record`` in 39 minutes (the extra DRC rules
left out). The verdict was SIGNOFF FAIL: 24 checks passed, goals open, and
four checks failed that were not yet listed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  slack        66 of 78 items passed
           fail hold/func/slow_1p08V_125C: -0.28205 ns, scan_in[7] to u_result.cordic_y[15]$_DFFE_PP_/SCD
           fail hold/shift/fast_1p32V_m40C: -0.10537 ns, u_mbist.fail[6]$_DFFE_PP0P_/Q_N to u_tap.dr_shift[8]$_DFFE_PN0P_/D; 49 of 41436 endpoints
   FAIL  clocks       38 of 44 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 1.1391 ns (at most 0.5), u_result.res_data[49]$_DFFE_PP_/CLK at 4.2, mean 3.061
   FAIL  gatesim      18 of 22 items passed
           fail final/test=dr_stream: MISMATCH result address 0 holds a record of stage 0 blade 48
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.1025 % (at most 1.6)
   OPEN  goals        0 of 1 items passed

Figures: setup slack +0.116 ns, hold slack -0.282 ns, 116,746 synthesized
cells, 59.1% utilization, 206.9 mW at full load (30.4 mW of it in the
SRAMs), 41.1 mW in the clock network, 9.39 m of signal wire, clock latency
3.06 ns at slow. ``runs/signoff.csv`` holds this run's figures.

Diagnosis:

- Hold: with the gated SRAMs' taps moved below the gates, the tree was
  rebuilt, and repair did not reach the scan inputs' first flops at the
  slow corner or the TAP's shift register at the fast one. The ECO round
  (run 07) repairs these ends with sign-off's own parasitics.
- Port skew: ``res_data`` and ``res_valid`` are clocked behind the result
  unit's clock gate, whose branch arrives 1.1 ns after the mean arrival
  of the port registers. The stream registers should move to the free
  clock in the RTL, or the gated branch must be balanced against the free
  tree. Not done in this session.
- Gate simulation: both netlists fail the same two runs from every start,
  while the RTL passes. The host reads back the result and blade-angle
  tables during sweeps and receives another address's word. The stream
  records themselves are right, so the fault is in the table read path
  under zero-delay gate models; it is not located yet.
- IR drop: as in run 05.

Idle power was measured on the same layout and parasitics by
``checks/power.tcl`` from two netlist runs of the bench (``idle`` and
``full_load`` windows):

.. code-block:: text

   PASS idle: standard-cell 53.649 mW (sequential 35.888, combinational 1.805, clock 15.956 mW), 99.1% of pins annotated
   PASS full_load: standard-cell 177.639 mW (sequential 110.643, combinational 25.639, clock 41.360 mW), 99.1% of pins annotated
   FAIL ratio: idle 53.649 mW over full load 177.639 mW is 30.20% (limit below 15%)

In idle the configuration registers, the merge's snapshot banks, the
deflection store and the BIST controller stay clocked, besides the detector
front ends; gating those four units is the next RTL change.
