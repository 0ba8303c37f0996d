=====================================================
Runs 38 and 39: whole sign-off of release 1.3
=====================================================

Run 38 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with
``build/`` empty. It started at commit 8c95c15 and was stopped once routing
had finished, when the spare stage moved ahead of the repair round
(6840516). The clone was moved to 6840516 and the same command started
again; it kept the stages up to routing, whose inputs had not changed, and
built the rest. Every check passed except ``sdc``:

.. code-block:: text

   FAIL  sdc          36 of 41 items passed, 5172 s
           fail output_delay/func: tdo: [0, 15] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 20)
           fail pending/*tdo*: nothing fails under the pending row btt_top:sdc:*tdo*: remove the row
   SIGNOFF FAIL btt_top (not signed off): 28 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults, record

The ``tdo`` budget was meant to stand open, but the row named an item that
sign-off does not use: it names output budgets by mode
(``output_delay/func`` and so on), with the port only in the text. Commit
273a229 gives the row the item's key, and an early run on the placed layout
of run 36 then read the four items as open. The failed sign-off stopped
``make signoff`` before the own checks and the equivalence proof.

Run 39 is the whole sign-off run again (``make signoff-run
SIGNOFF_FLAGS=--record``) on run 38's build, with the tree at 273a229, which
differs from 6840516 only in documents, run records and the open-item
rows. The own checks and the equivalence proof ran beside it on the same
build, the power check once run 38's netlist activity had finished.

Results of run 38, which run 39 repeats on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Release 1.2 (run 34)
   * - Setup WNS at slow, every mode
     - +0.152 ns
     - +0.065 ns
   * - Hold WNS
     - +0.030 ns
     - +0.025 ns
   * - Synthesized cells
     - 141,316
     - 136,580
   * - Standard-cell area, routed
     - 2.782 mm2
     - 2.69 mm2
   * - Full-load power (typical)
     - 186.3 mW
     - 180.7 mW
   * - ``fit_cycles``
     - 16,451
     - 16,450
   * - Timed endpoints, exceptions, endpoints under exceptions
     - 212,414, 28, 49,144
     - not compared
   * - Scan chains
     - 16 of 1,416 flops, 180 lockup latches, longest stitch 147.0 um
     - 1,350 to 1,353 flops

Run 39 ended ``SIGNOFF OPEN btt_top (not signed off): 28 passed; open: sdc``
after 4,885 s. It read 1.15% (13.8 mV) of static drop on the worse rail,
0.23 ns of port skew, 98.7% of lines and 98.4% of branches covered, and 28
of 30 and 17 of 20 mutants caught, and wrote the same 18 figures to
``runs/signoff.csv`` as run 38. The own checks on the build all passed,
utilization aside, which the floorplan check reports as open (63.53%
placed, 65.48% routed). Idle power is 10.71% of full load (16.75 of 156.44
mW of standard-cell power), and the hold buffers take 0.34% of the cell
area.

The equivalence job proved the synthesized and the routed netlist equal
to the RTL (EQUIVALENT, 155 s for both). The netlist BIST check passed (983
TCK cycles, 327 tdo bits as the SVF expects, with ``tdo`` taken at the
rising edge) and failed with D0 forced, on 10 bits. The scan check shifted
41,343 bits through the 16 chains with every cell in its place.

Mutants
=======

The draw met both bars. Five mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 4
     - ``value_prev`` in the indexer loads in every front-end step
     - Run 18's mutant 4, not visible: the register is read only after its next load.
   * - 9
     - The arrival index starts from 0 rather than 2
     - Run 18's mutant 9, not visible: times are only subtracted from each other, apart from the lock timeout and the guard.
   * - 96
     - ``tables_invalidate`` follows ``all_done`` in every state of the BIST controller, so the pulse repeats in ``SETTLE``
     - Not visible by reasoning: ``all_done`` is registered from ``RUN``, so the second pulse clears ``TABLES_VALID`` once more in the cycle after the release, which no host write reaches in the benches. Not simulated.
   * - 106
     - The BIST controller's gate enable is held high
     - Run 18's mutant 103, power only.
   * - 108
     - A start rise seen outside ``IDLE`` raises ``bist_hold``
     - Run 18's mutant 105, not visible.

We tried to reach 96 with a STATUS read during a BIST run, which commit
2dda8b3 adds to the bench. A copy of the controller that clears
``TABLES_VALID`` through the whole run fails it on two runs
(``STATUS while running: read 0x00000008, expected 0x00000028``), but that is
not mutant 96, which the check cannot reach. The mutant draw was not run
again with the new check.

Not run
=======

- The kit's extra DRC rules, left out as a release does above 10,000 cells.
- The release bars, since two items stand open.
- CI on the 1.3 tree.
