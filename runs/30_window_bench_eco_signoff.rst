=====================================================================
Run 30: the lock window's edges in the bench, ECO sign-off again
=====================================================================

Five mutants of the window arithmetic were caught by the indexer unit
bench but by none of the twelve bench runs that sign-off's mutant check
uses (run 24). The ECO's model and bench patches now add the case
``dr_window``. Sign-off allows twelve runs, so it runs after ``dr_opr`` in
the same run (``+test=dr_opr +then=dr_window``), behind a core reset of
40 ns, and ``dr_opr``'s stimulus and checks stay as they were.

The case sets ``LOCK_TOLERANCE`` to 0x850321 (RELATIVE 133 with bit 7 set,
ABSOLUTE 801 with a high byte), PERIOD_MIN 1,500 and PERIOD_MAX 6,000. The
model moves each OPR until its own measured period is exactly the target,
and stops if an edge is missing.

- Spool 0 at P = 5,000 (W = 3,328): a glitch at P - W - 1 is ignored, a
  turn of P - W is accepted, a turn of P + W + 1 with the new P is
  rejected as long and the spool re-seeds, and after the lock a turn of
  P + W is accepted and swept.
- Spool 1 at P = 1,560, where W = 1,599 is above P: a shorter turn is
  accepted, a glitch one sample below PERIOD_MIN is ignored, and a missed
  OPR is taken as one turn of 2P.

Each mutant was applied to a copy of the patched RTL outside the
repository and run through sign-off's bench (``--only design,bench`` with a
copy of the ECO's design file). Only the combined run failed each time,
with every mismatch after ``dr_window`` started.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failing lines
   * - ABSOLUTE high byte lost
     - ``limit_high <= {17'd0, lock_tolerance[7:0]}``
     - counter 0 reads 3, expected 2; 13 checks failed
   * - RELATIVE bit 7 lost
     - ``window_bits <= {1'b0, lock_tolerance[22:16]}``
     - counter 8 reads 3, expected 5; 12 checks failed
   * - P + W plus one
     - ``limit_low[24:0] + limit_high + 25'd1``
     - counter 0 reads 1, expected 2; 12 checks failed
   * - P + W minus one
     - ``limit_low[24:0] + limit_high - 25'd1``
     - counter 0 reads 3, expected 2; 5 checks failed
   * - P - W plus one
     - ``limit_low - {1'b0, limit_high} + 26'd1``
     - record 12 taken for stage 1, expected stage 0; 12 checks failed
   * - P - W minus one
     - ``limit_low - {1'b0, limit_high} - 26'd1``
     - record 4 frequency 131071, expected 99337; 13 checks failed
   * - P - W compared unsigned
     - ``({2'b00, opr_samples} < limit_low)``
     - counter 1 reads 9, expected 1; 10 checks failed

Both P - W mutants leave the counters as specified, because a wrong
decision and a later one cancel there. Only the records catch them. The
case fails on the 1.0 RTL as well (counter 0 reads 0, expected 2), since
1.0 reads ``LOCK_TOLERANCE`` as an absolute window.

Sign-off
========

In the clone of run 29, at commit f33c4b4, ``make eco-signoff`` rebuilt
only the patched copy and its cases. The ECO layout, hand-off views and
frozen table were taken as they were, and the whole sign-off of the ECO,
the own checks and the equivalence proofs ran again. The target ended
with exit 0 after 2,992 s.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 421 s
   PASS  frozen       7 of 7 items passed, 610 s
   PASS  gatesim      24 of 24 items passed, 2693 s
   PASS  mutants      2 of 2 items passed, 2789 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (162022b)
     - Run 30 (f33c4b4)
   * - Twelve bench runs on the RTL, sign-off's time
     - 34.6 s
     - 30.5 s
   * - Lines, branches
     - 98.7%, 98.3%
     - 98.7%, 98.3%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Setup, hold, power, own checks
     - +0.065 ns, +0.024 ns, 180.7 mW, pass
     - the same

The sign-off's draw holds none of the window mutants, so its score does
not move. Its survivors are the 1.0 survivors of run 18 (4, 9, 105, 107
and 110). The bench times depend on the machine's load, since each run
took a core beside other jobs. A partial run on the layout of run 26
(``--only lock,design,bench,coverage,mutants``) gave the same figures
before this one.

Not run: the seven mutants through sign-off's own mutant check, which
draws its mutants itself. They were run by hand as above.
