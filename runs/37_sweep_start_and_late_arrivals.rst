=====================================================
Run 37: sweep start and the limit for late arrivals
=====================================================

The specification gave the start of a sweep only to about a sample, and no
limit for an arrival of the previous revolution that a test could use. We
measured both on the mended RTL (commit 6840516) with a bench of its own,
run by the simulator as the bench cases are, one thread. It drove pulses
on the two OPR channels and one probe of each stage through the pins, and
read the sequencer's sweep start, the indexer's writes and its
``UNMATCHED`` count. The bench reaches inside the design to time these
events, so it was not kept in the tree. The ``UNMATCHED`` counter read
over the register port agreed with the internal drop count in every log
checked.

Sweep start, in ``clk`` edges from the edge at which the input register
takes sample n + G - 2 (n the closing OPR's crossing sample, G = P >>
GUARD_SHIFT):

.. list-table::
   :header-rows: 1

   * - Stage
     - Phase A
     - Phase B
   * - 0
     - 9
     - 8
   * - 1
     - 10
     - 9

The phase is that of the sample against the indexer's guard check, which
serves each spool every second cycle. The figures held for P of 1,500 to
64,000 samples and GUARD_SHIFT of 1 to 8 with G of 13 samples or more, with
steady, randomly paused and shifted sample streams, and with an 80-cycle
pause of ``adc_valid`` right after sample n + G - 2. A deflection write in
flight delayed the start by 1 to 5 cycles in the runs seen, and a running
sweep of the other stage until it ended. Below G = 13 the OPR's own
processing comes last and the start moves later (29 to 34 cycles at G of 2
or less).

A lone arrival of the previous revolution, by its crossing sample against
n + G, with ``adc_valid`` every second cycle:

.. list-table::
   :header-rows: 1

   * - Crossing sample
     - Outcome
   * - n + G - 17 or earlier
     - always written
   * - n + G - 16
     - free (written or dropped, by phase and stage)
   * - n + G - 15 or later
     - always dropped and counted ``UNMATCHED``

The sub-sample phase, the OPR's fraction, P of 3,000 to 64,000 samples,
GUARD_SHIFT 4 to 8 and a 128-blade sweep of the other stage did not move
these limits. With a pause of 60 or 200 cycles after the crossing,
arrivals up to n + G - 3 were written and every one from n + G - 2 on was
dropped. Not measured: stage 1 probes while a stage 0 sweep runs, arrivals
queued behind a burst, and a sweep with ``fit_enable`` clear.
