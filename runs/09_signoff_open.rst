====================================
Run 09: whole sign-off, SIGNOFF OPEN
====================================

Run 08's layout (build of commit e83be7c, RTL of 8e25b5e) signed off again
after the stale pending rows were removed and the bench gained three mutant
checks (commit a51c32b), with ``signoff run signoff/btt_top.toml -D
build=build/flow4 -j 8 --record`` in 37 minutes, the extra DRC rules left
out:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 580 s
   PASS  clocks       44 of 44 items passed, 1126 s
   PASS  gatesim      22 of 22 items passed, 1904 s
   PASS  ir           2 of 2 items passed, 2129 s
   PASS  mutants      2 of 2 items passed, 2138 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_fit_cycles: 16512 (at most 8300) [open: ...]
   SIGNOFF OPEN btt_top (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 28 of 30 and 15 of 20 caught, coverage 98.97% of lines and 98.48%
of branches. The survivors change nothing that a port shows under the
specification:

- 4, the indexer's ``value_prev`` loaded on more steps: the register is
  read only after its next load.
- 9, every arrival time 2 samples later: times are only subtracted from
  each other, apart from the lock timeout and sweep guard, whose latency the
  specification leaves open by 20 to 30 samples.
- 102 and 104, the BIST controller's gate enable and a start rise while
  finished: the first costs power only, and the second needs ``start`` low
  for under two clk cycles, which a 25 MHz TCK cannot give.
- 107 and 110, lane 3's valid: only its own gate and a check that the lanes
  agree read it.
- 109, a collar bit without reset: the start that activates the collar
  clears it.

The idle-power check (``checks/power.tcl``) on the same layout and
sign-off's typical-corner parasitics read:

.. code-block:: text

   PASS idle: standard-cell 26.280 mW (sequential 14.394, combinational 2.776, clock 9.111, macro 0.003 mW), 534247 of 538851 pins annotated (99.1%, at least 90%)
   PASS full_load: standard-cell 164.475 mW (sequential 98.565, combinational 26.751, clock 39.162, macro 30.212 mW), 534247 of 538851 pins annotated (99.1%, at least 90%)
   FAIL ratio: idle 26.280 mW over full load 164.475 mW is 15.98% (limit below 15%)

From 30.2% in run 06 the gating brought idle from 53.6 to 26.3 mW. Of what
is left, the detectors take 19 mW: the sample history (1,800 flops at
38.75 MHz, 8.4 mW), the input registers on the free clock (3.2 mW), the
hold-off counters (1.0 mW) and the bank enables (0.8 mW). The stream
registers, on the free clock since run 08, take 0.8 mW. The idle activity
came from the bench of a51c32b and the full-load activity from that of
e83be7c; the two runs used here are the same in both.
