======================================================
Run 21: make signoff at 579378f, fails on four reasons
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
579378f with ``build/`` empty. The layout came out as in run 20 (the same
synthesized netlist, the same first and second ECO rounds), and every
check of the sign-off passed but one:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 1840 s
           fail reasons: 4 of 28 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/func.sdc:7, set_case_analysis at constraints/func.sdc:8, set_case_analysis at constraints/shift.sdc:8, set_case_analysis at constraints/capture.sdc:7
   PASS  slack        78 of 78 items passed, 724 s
   PASS  drc          3 of 3 items passed, 1787 s
   PASS  lvs          11 of 11 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 2877 s
   PASS  gatesim      24 of 24 items passed, 3058 s
   SIGNOFF FAIL btt_top (not signed off): 28 passed; failed: exceptions; not applicable: frozen, rebuilt, levels, faults, record

A pass over the comments of the scripts (commit 3886e5d) had taken the
comments off the ``set_case_analysis`` lines of the mode constraints,
because they read as restating the line. The sign-off counts such a
comment as the exception's written reason. Commit 19fffe6 puts the
original comments back, and run 22 repeats the whole target.

The make target stopped after the sign-off, so the floorplan, reset, TM2,
power, scan-input and insertion-delay checks did not run here. The chain
shift and netlist BIST simulations, which run beside the sign-off, passed,
and the forced fault failed the BIST run as it should.
