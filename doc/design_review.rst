=============
Design review
=============

The specification was read by reviewers who had no part in it, with only
the requirements and the specification in hand. Each worked concrete cases
through it and reported only faults it could show. The first table keeps
each fault, its fix and the bench run or layout run that covers it. The
second table holds later cases found by reading the specification, with
what became of each.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Numbering blades by counting from the OPR: with 128 blades and a probe at 45 degrees the first arrival is blade 113, and one missed pulse shifts every later number.
     - serious
     - Blades are numbered by phase against the blade-angle table, within half a pitch. Revolutions are chosen by time stamp. The first of two arrivals for a slot is kept and the second counted.
     - bench ``dr_indexing``: every probe at a non-zero angle, missed and extra pulses, blades within one sample of the OPR on both sides
   * - DR-2
     - The expected time taken from the previous revolution's period: an accelerating spool biases the deflections by up to a period change of 140 samples.
     - serious
     - The indexer stores t - t_OPR, and the sequencer forms deflections with the completed revolution's own period.
     - bench ``dr_speed``: spool 0 speeding up by 8 samples a revolution, spool 1 slowing by 6
   * - DR-3
     - The result table walked in address order as the stream's buffer loses one stage-1 revolution in three at unequal spool speeds.
     - serious
     - A queue of started sweeps orders the stream. An overrun only skips the stage's own unsent records and is counted.
     - bench ``dr_stream``: unequal speeds with ``res_ready`` high, and held low until an overrun
   * - DR-4
     - An XOR fold of a 64-bit read word into 16 bits maps solid all-ones data to zero, so whole-word faults are invisible.
     - serious
     - Four register steps per word, one slice each. An all-ones error changes the signature by 0x0005.
     - bench ``tap_mbist``; the netlist BIST check with D0's read data forced to all ones (signature d510 against cbf8)
   * - DR-5
     - A retimed ``tdo`` flop lengthens every TAP register by one bit.
     - serious
     - ``tdo`` comes from a falling-edge flop that loads bit 0 of the selected register half a cycle after Capture-xR and after each shift, so it changes only on the falling edge and adds no bit.
     - bench ``tap_mbist``: BYPASS, IR and IDCODE lengths and IR capture; unit bench ``jtag_tap``: every ``tdo`` change at a falling edge and the length of every register
   * - DR-6
     - A core reset with an acknowledge in flight lets ``reg_ack`` rise while the core is in reset; a short ``hrst_n`` lets a stale acknowledge end the next request.
     - serious
     - An hclk copy of the core reset clears the acknowledge synchronizer. Read data is registered in hclk, and no request is taken until the synchronized acknowledge reads 0.
     - bench ``resets``: each reset alone in every cycle of a read and a write, at its minimum length, and together
   * - DR-7
     - A BIST start in mid-sweep changes A_BIST_EN under live reads, the lanes accumulate March data, and cleared tables give valid-looking zero records.
     - serious
     - Quiesce before A_BIST_EN, A_BIST_MEN low a cycle before A_BIST_EN falls, unsent records discarded, fitting stopped until the tables are reloaded, ``scan_en`` forces both enables low.
     - bench ``dr_mbist``: BIST started in the middle of a sweep with another queued and the stream stalled; the SRAM wrappers assert the enable order in every run
   * - DR-8
     - OPRs used unchecked: a core reset while the engine turns, a 17-sample OPR glitch, or a spool below 277 rpm corrupts the period and the parity.
     - serious
     - OPR window and lock tolerance, rejected OPRs counted, a timeout drops the lock, differences modulo 2^48 then saturated, only valid revolutions fitted.
     - bench ``dr_opr``: core reset in mid-revolution, a glitch, a missing OPR, a spool below the minimum speed
   * - DR-9
     - The outline sized before clock tree and repair growth ends at 68 to 70% instead of 62%.
     - serious
     - Utilization is taken on the routed layout, and the outline is frozen from a routed run.
     - floorplan check in CI; routed run record
   * - DR-10
     - Cells crowded into two thirds of the free area: the detector column at 83% after growth.
     - serious
     - A 560 um detector column and the result unit moved into the deflection column, each region near 60%.
     - floorplan check per region; first placement's congestion map in runs/
   * - DR-11
     - A clock-gate test enable from ``test_mode`` hides a stuck gate enable in capture.
     - minor
     - The test enable is ``scan_en``.
     - RTL wrappers; scan fault report (not yet run)
   * - DR-12
     - The timing budget ignored 0.78 ns of scan-flop overhead.
     - minor
     - Restated budget and a second register after the coefficient read register.
     - placed timing at the slow corner
   * - DR-13
     - At a 1 ns SRAM clock advance, address hold goes negative.
     - minor
     - A 1.2 ns advance, budgeted against 0.2 ns of clock slew.
     - hold at the SRAM pins in the first routed run
   * - DR-14
     - A second BIST run can read the first run's ``done``.
     - minor
     - ``start`` and ``done`` form a four-phase handshake of levels.
     - bench ``tap_mbist``: two runs back to back
   * - DR-15
     - A synchronized ``trst_n`` leaves the TAP out of step with the chip's other TAPs.
     - minor
     - ``trst_n`` resets the TAP directly.
     - bench ``resets``: the TAP moves on the first TCK edge after ``trst_n`` rises

Later cases
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - Ranking orders by A^2 + B^2 picks the largest amplitude, not the best fit: order 1 with offset beats an exact order-9 fit.
     - serious
     - Fixed. Orders are ranked by explained energy, the quadratic form of A, B and C with the order's Gram matrix, carried in the coefficient words. Each order's weights carry a shift of 0 to 3 in its word 6, so weights up to +-16 load without saturation, as the order-1 weights of up to 2.72 at probes 0, 10, ... 70 degrees need (release 1.3).
     - bench ``full_load``; bench ``dr_probe_span``: probes at 0 to 70 degrees, order 9 (or its alias 27) found at its amplitude and order 1 at weight shift 1; lane unit bench (rounding at every shift)
   * - 2
     - 16-bit deflections and angles: at 600 rpm angle rounding alone uses most of the 128-sample range, and saturated deflections stay valid.
     - serious
     - Fixed. Probe angles are 24 bits, each sweep scales its deflections by 2^k from its own period and the amplitude undoes it, and a deflection that saturates is invalid and its record flagged. The specification states the speed range and the resolution at both ends.
     - bench ``full_load``: eight quiet blades a stage on probes off the 16-bit steps stay at or under 32 units; ``make bench-long`` ``dr_slow_spool``: 0.01 degree at order 5 at 581 rpm (k = 6) and order 3 at 1,162 rpm (k = 5); unit benches of the sequencer (every k) and the result unit
   * - 3
     - Valid bits are never cleared, so a missed arrival reads an arrival two revolutions old.
     - serious
     - Fixed. Every sweep clears all 128 words of its stage and parity, a discarded revolution's parity is cleared, and the store is cleared after reset.
     - bench ``dr_indexing``: pulses missed in revolution 3, the parity of the first sweep, give flagged records; bench ``dr_count_change``: ``BLADE_COUNT`` lowered from 8 to 4 and raised again, and the next revolution of that parity carries its own arrivals with a missed one flagged
   * - 4
     - A blade just before the OPR gets a deflection of a whole revolution, and an arrival sharing the OPR's snapshot is booked to the old revolution.
     - serious
     - Fixed. The indexer assigns each arrival to the revolution in which its slot is expected, holding early ones until the next OPR, the merge serves OPR channels first, and sweeps start a guard time after the OPR.
     - bench ``dr_indexing``: a blade within one sample of the OPR on both sides; bench ``dr_late_arrival``: lone arrivals of the previous revolution 17 samples before the guard end (written) and 15 samples before it (dropped and counted ``UNMATCHED``)
   * - 5
     - A reset of one domain after a BIST run starts BIST again and erases the tables.
     - serious
     - Fixed. Start and done are levels that reset to 0, and a run needs the synchronized start to have been seen low since the core's reset.
     - bench ``tap_mbist``: ``trst_n`` alone and ``rst_n`` alone after a run
   * - 6
     - Blades are misnumbered when the spool accelerates, because the phase uses the previous period.
     - serious
     - Fixed. The indexer subtracts the spool's running phase error, which moves a quarter of the way on each close arrival of the revolution, before numbering, and the expected times carry the curvature of the revolution (rows R6-1 and R6-2). The specification states the largest tracked acceleration and what happens beyond it.
     - ``make bench-long`` ``dr_slow_ramp``: 128 blades near 581 rpm, one spool speeding up and one slowing down by P / 256 a revolution, every arrival numbered; ``dr_slow_surge``: P / 64 a revolution with every blade numbered, arrivals matched to the next blade after a gap and their records flagged, and a period step beyond ``LOCK_TOLERANCE`` rejected; unit bench of the indexer (spool 1 accelerating by P/104 a revolution)

Review of cases 2 and 6
=======================

Cases 2 and 6 change the indexer, the sequencer and the result unit after
RTL freeze, so the changed sections were reviewed the same way, by a
reader who had only the requirements and those sections. The table keeps
what it showed and what became of each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The running phase error took each written arrival's whole error. One noise pulse matched 250 units early set it to -250, the next blade was booked one high, and every later arrival of the revolution stayed a blade off.
     - serious
     - The error moves a quarter of the way, and only on arrivals within a quarter of the match window.
     - ``make bench-long`` ``dr_slow_ramp``: one noise pulse a spool in mid revolution, 240 units ahead of a blade with ``HALF_PITCH`` at its reset value, matched and flagged while the later arrivals keep their numbers; indexer unit bench: noise close to a blade (c moved 8 of at most 16) and far from it (not moved)
   * - R6-2
     - Under a steady acceleration the deflections carry the curvature of the revolution, dP (theta^2 - theta) / 2, which the fit reads as order 1 and 2: 0.075 degrees at a period change of P / 256, not flagged.
     - serious
     - The expected time has a curvature term from the period change of the last two revolutions. The tracked limit is stated from the remaining error (0.0011 degrees at P / 256).
     - ``make bench-long`` ``dr_slow_ramp``: steady rpm/s ramps of P / 257 to P / 262 a revolution both ways, deflections within 0.0011 degrees and every order and amplitude against the vibration put in; ``dr_slow_surge``: P / 64 a revolution on spool 0, every blade numbered and no record flagged; sequencer unit bench: dP256 of both signs at passages near 0, 1/2 and 1 turn
   * - R6-3
     - Held arrivals and arrivals timed before O_last would move the running phase error with a value from another revolution.
     - minor
     - Only arrivals written for the revolution of O_last move it. An arrival timed before O_last that falls to the next revolution is written at once.
     - ``make bench-long`` ``dr_slow_ramp``: three blades a spool within one unit of the OPR on the ramps, with arrivals held for the next revolution and late ones written to the previous one; bench ``dr_indexing``: arrivals timed before O_last that fall to the next revolution
   * - R6-4
     - The number formats say time differences saturate, but the stored value wraps modulo 2^31.
     - minor
     - The stored value is stated as the exception.
     - bench ``dr_indexing``: blades within one sample of the OPR; ``make bench-long`` ``dr_slow_ramp``: held arrivals at k = 6
   * - R6-5
     - A single scale register would scale stage 0's last records with stage 1's k when the two sweeps overlap in the result unit.
     - minor
     - k goes with the blade's stage and number to the result unit.
     - bench ``dr_scale``: a k = 0 sweep of stage 1 queued behind a k = 1 sweep of stage 0; ``make bench-long`` ``dr_slow_spool``: k = 5 behind k = 6; unit bench of the result unit
   * - R6-6
     - LOCK_TOLERANCE is in samples, so a value that tracks a slow spool's acceleration also accepts OPR glitches at high speed.
     - minor
     - Not changed in 1.0, where the host sets the tolerance for the speed band in use. Release 1.1 makes the window follow the period (see Review of the lock window).
     - 1.1: indexer unit bench ``window_glitch_60k`` and ``window_ramp_581``
   * - R6-7
     - PERIOD_MAX accepts values above 8,388,607 samples, where Delta saturates and the end of the revolution is misnumbered.
     - minor
     - The limit is stated, and the reset value is 8,200,000.
     - configuration register unit bench (reset value); bench ``registers``; ``make bench-long`` ``dr_slow_spool`` with ``PERIOD_MAX`` never written
   * - R6-8
     - The frequency of order m saturates for P256 <= m x 605,468.75, not only at 605,468.
     - minor
     - The rule is stated.
     - bench ``dr_mbist``: at P = 9,000 samples orders 1 to 3 stay below the limit and orders 4 and above saturate
   * - R6-9
     - Figures: the still-blade floor holds only at k = 0, the numbering limit did not follow from the stated residual, the deflection range reaches P / 500 at 64,000 samples.
     - minor
     - Floor stated as 32 units at k = 0 and 3 x 2^k above; limits restated from a model of steady acceleration; range corrected.
     - bench ``full_load``: eight quiet blades a stage at 60,000 rpm (k = 0) at or under 32 units; ``make bench-long`` ``dr_slow_ramp``: the deflection limit under a steady rpm/s

Review of the lock window
=========================

Release 1.1 makes the lock window follow the period (R6-6). The changed
sections (revolution tracking, the new lock window and the acceleration
limits) were read against the requirements by a reader who had no part in
them. The table keeps each case, what became of it and the test that covers
it. The benches named here have been part of ``tb/`` since release 1.3.
Because sign-off allows twelve runs, some cases follow another in one run
(``+then`` takes a list): ``dr_window`` after ``dr_opr``, ``dr_blade_count``
after ``dr_speed``, ``dr_count_change`` after ``dr_mbist``, and
``dr_sweep_order``, ``dr_probe_span`` and ``dr_late_arrival`` after
``dr_limits``. ``dr_window`` sets
ABSOLUTE 801 and RELATIVE 133 and places OPRs on both edges of the window
(P - W - 1, P - W, P + W and P + W + 1 samples), each found by the model's
own period measurement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RW-1
     - A spool faster than PERIOD_MIN locks onto every second OPR. At 73,800 rpm (P = 63,008) each OPR is ignored as a glitch, the two-turn distance of 126,016 is accepted and every two-turn revolution is swept as valid. Release 1.0 did the same.
     - serious
     - A seeded spool that is not locked re-seeds on an OPR below PERIOD_MIN and counts it in OPR_REJECT. A locked spool still treats it as a glitch.
     - indexer unit bench ``window_fields`` (an OPR short of PERIOD_MIN before the lock); bench ``dr_opr`` (a glitch 0.45 turn after the first OPR after a core reset)
   * - RW-2
     - W = 3 floor(P / 256) is 906 at 60,000 rpm, below 3P / 256 = 908.2, so "three times the tracked acceleration at every speed" and 703,125 rpm/s were overstated (about 701,000 rpm/s).
     - minor
     - The text says "just under three times" and gives about 701,000 rpm/s. The reset value is kept.
     - indexer unit bench ``window_ramp_60k`` and ``window_glitch_60k``
   * - RW-3
     - At RELATIVE 255 the window does not exceed P (W = 77,010 at P = 77,500).
     - minor
     - The sentence is corrected: as W nears P only PERIOD_MIN rejects a glitch.
     - indexer unit bench ``window_fields``; bench ``dr_window`` (spool 1 with W above P takes a shorter turn and ignores one below PERIOD_MIN)
   * - RW-4
     - Once W reaches P a missed OPR is accepted as one revolution of twice the period (ABSOLUTE 65,535 at P = 64,000).
     - minor
     - The host must keep W below P / 2, which the text now states with both consequences. No clamp is built.
     - indexer unit bench ``window_fields`` (RELATIVE 255); bench ``dr_window`` (a missed OPR on spool 1 taken as one turn of 2P)
   * - RW-5
     - PERIOD_MAX = 16,777,215 equals a saturated P_c, so an OPR a second after the seed is accepted.
     - minor
     - Not changed. The limit of 8,388,607 samples is stated (R6-7).
     - configuration register unit bench (reset value)
   * - RW-6
     - The lock timeout still runs from PERIOD_MAX, so at 60,000 rpm a stopped spool keeps its lock for about 106 turns.
     - minor
     - Not changed. The text states it.
     - none
   * - RW-7
     - After ``rst_n`` tracking starts as before seeding, not as after it, and the register reads its reset value, not the value written.
     - minor
     - Both sentences are corrected.
     - bench ``resets``; indexer unit bench ``window_core_reset``
   * - RW-8
     - Whether the seeding OPR counts as accepted was not stated, so the first sweep followed "the third accepted OPR" only if it did.
     - minor
     - The seeding OPR is not accepted and does not count in REVOLUTION_s. The first sweep follows the third OPR after seeding.
     - bench ``dr_opr`` (REVOLUTION counters)
   * - RW-9
     - "A write applies from the next OPR" had no fixed starting point across the register port's clock crossing.
     - minor
     - The register is read in the cycle in which the indexer takes the OPR. An OPR taken after ``reg_ack`` uses the new value, one taken during the write the old or the new one, never a mix.
     - indexer unit bench ``window_write_in_flight``
   * - RW-10
     - A 1.0 setting of 4,096 would have set a window of 16 samples in the first draft, which put RELATIVE in bits 7:0.
     - minor
     - ABSOLUTE is in bits 15:0 and RELATIVE in bits 23:16, so every 1.0 setting up to 65,535 keeps its meaning.
     - configuration register unit bench; indexer unit bench ``window_fields``

Found in verification and layout
================================

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - Failing case
     - Severity
     - Fix
     - Found by
   * - With the passage phase a_b + p_j taken as a 17-bit sum, a blade whose phase passes a full turn was booked to the revolution before, and half of the blade and probe pairs were written after their sweep had read and cleared the word.
     - serious
     - The passage phase is (a_b + p_j) mod 2^16 in the indexer and the sequencer.
     - reference model and bench ``full_load``
   * - A spool at exactly 8,000,000 samples, the reset ``PERIOD_MAX`` and the lowest specified speed, is never tracked: each OPR arrives a sample after the lock timeout, so the spool loses its lock every revolution.
     - minor
     - Fixed. ``PERIOD_MAX`` resets to 8,200,000 samples, 2.5% above the slowest specified period.
     - ``make bench-long`` ``dr_slow_spool``: the spool at 8,000,000 samples with ``PERIOD_MAX`` never written; bench ``registers``: the reset value
   * - After a BIST run started in mid-sweep, the stream sent one all-zero record read from the cleared result SRAM.
     - serious
     - No stream read in the cycle the hold falls, and only written records count.
     - bench ``dr_mbist``
   * - A coefficient access pending when A_BIST_EN fell started in the next cycle, against the SRAM datasheet.
     - minor
     - A one-cycle delay after the fall.
     - SRAM wrapper assertions in the lane bench
   * - The configuration read mux missed setup by 0.19 ns on the routed layout.
     - minor
     - The read is split over two cycles.
     - sign-off timing, run 03
   * - The SRAM clock taps of five SRAMs were taken above their unit's clock gate.
     - serious
     - The early branch stops at the gate.
     - sign-off equivalence, run 05
   * - Synchronizer first stages were read by scan lockup latches.
     - serious
     - The stitcher keeps first stages away from clock-domain changes.
     - sign-off crossings, before run 05
   * - The bench's host-read check took a blade-angle or result word that was never written to read zero. Gate simulation fills the SRAMs from random starts, so dr_speed and dr_stream failed on both netlists.
     - minor (bench)
     - The bench checks only words it has loaded or seen streamed; the interface states that reset clears no table.
     - sign-off gate simulation, run 06
   * - Each SRAM's clock branch hung on its unit's clock gate, which then drove up to 1 mm of wire and ran 0.6 ns slow. The stream registers behind the result unit's gate arrived 1.1 ns after the other port registers, and hold repair padded every path into the late registers (2.43% of cell area).
     - serious
     - The branch starts with a buffer beside its tap, every SRAM has a clock gate of its own with its unit's enable, and ``res_data`` and ``res_valid`` are clocked on the free clock. Port skew 0.22 ns and hold buffers 1.53% in run 08.
     - sign-off port skew and the floorplan check, run 06
   * - In idle the configuration registers, the merge's banks, the deflection store, the BIST controller and the detectors' sample history were clocked every cycle, 30.2% of full load.
     - serious
     - Each of these units has a clock gate that opens only for work, and the history is split into two banks that take alternate samples.
     - own idle-power check, run 06
   * - After the phase error became a filtered update, a gap of about a fifth of a turn without arrivals (indexing disabled, a BIST hold) on a spool accelerating by P / 104 left the drift beyond the update window, so c never caught up and the rest of the revolution was booked a blade off.
     - minor
     - Not changed, because the records of such blades saturate and are flagged. The specification states the limit (a quarter of a turn at P / 256 with 128 blades).
     - indexer unit bench; ``make bench-long`` ``dr_slow_surge``: no pulse for 0.06 of a turn at P / 64, and every record of that revolution flagged

Faults at the ports of release 1.2
==================================

Release 1.2 (the logic of 1.1) was checked at its ports against the
requirements, the specification, the interface note, the integration notes,
IEEE 1149.1 and the SRAM datasheet. Release 1.3 mends each fault at its
cause, and each case below fails on the 1.2 logic.

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After ``rst_n`` in a BIST run, or at the first access after power-up, a lane or the result unit raised a memory enable on the macro edge after an A_BIST_EN change, because the macro's gated clock was closed through the reset.
     - serious
     - The lanes' and the result unit's macro gates stay open in reset and for two cycles after it, with every enable low, and no access starts in those cycles.
     - bench ``resets``: ``rst_n`` 150 and 2,000 cycles into a BIST run, then a coefficient write and a result read, with the SRAM wrapper assertions; lane and result unit benches
   * - When the guards of both stages ended in one sample, stage 1 was swept first, because the elapsed-time subtractor serves the spools on alternate cycles.
     - minor
     - Spool 1 judges its guard one sample back in the cycle after the count moves, so stage 0 closes first on a common guard end.
     - bench ``dr_sweep_order``; indexer unit bench ``window_stage_order``
   * - A ``BLADE_COUNT`` field of 0 or above 128 numbered blades with the raw field, so most records were flagged.
     - serious
     - The indexer maps the field to 128 as the sequencer does.
     - bench ``dr_blade_count`` (fields 0 and 220); indexer unit bench ``window_blade_count``
   * - An arrival in the cycle after the BIST hold fell was numbered against the cleared blade-angle table and counted ``UNMATCHED``.
     - minor
     - ``TABLES_VALID`` is cleared at the edge that releases the hold.
     - bench ``tap_mbist``: a burst of 16 probe arrivals across the release in two runs one cycle apart; register unit bench (34 runs)
   * - A blade-angle access whose table request came the cycle before the BIST hold was never served, and the register port and the BIST hung.
     - serious
     - The indexer serves a host request under the hold, and its idle flag waits for that request.
     - bench ``registers``: blade-angle reads and writes taken 30 ns before the start update at five phases against ``clk``; register and indexer unit benches
   * - After ``BLADE_COUNT`` was lowered and raised, the words of the blades past the lower count kept their valid bits, so new arrivals were counted ``DUPLICATE`` and old deflections were fitted unflagged.
     - serious
     - Every sweep clears all 128 words of its stage and parity.
     - bench ``dr_count_change``; sequencer unit bench
   * - ``hrst_n`` in the last part of a register write cleared the request fields before the core took them, so the write was lost or could land torn.
     - serious
     - The request fields have no reset and change only when a request is taken.
     - bench ``resets``: ``GUARD_SHIFT`` written with ``hrst_n`` 20, 22 and 25 ns after the request edge; host port unit bench
   * - ``tdo`` changed on the rising edge of ``tck``, against IEEE 1149.1, which a retime at the package pin cannot mend in the chip's daisy chain.
     - serious
     - A falling-edge flop drives ``tdo`` (row DR-5).
     - bench ``tap_mbist``: ``tdo`` edges over an IDCODE and a BYPASS scan; TAP unit bench
   * - At 60,000 rpm with the eight probes of each stage 16 pitches apart, the merge's two snapshots overflowed and dropped whole samples of arrivals (58% of the records flagged).
     - serious
     - Every channel has a buffer of one arrival, served oldest first, so 18 arrivals are held.
     - ``make bench-long`` ``dr_merge_burst``: no drop and no flagged record; merge unit bench
   * - With probes at 0, 10, ... 70 degrees the order-1 weights reached 2.72 and saturated at 2, so order 1 beat order 9 (review case 1 at its own layout).
     - serious
     - A per-order weight shift in word 6 of the coefficient words.
     - bench ``dr_probe_span``; lane unit bench
   * - The specification bounded a still blade's amplitude at k = 0 by 32 units on any probe layout, which does not hold.
     - minor
     - The floor is stated by its cause, the interpolation error times the order's gain.
     - not tested (documents only)

