==========================================
Matlockite-BTT tip-timing processor
==========================================

Matlockite-BTT times every blade passing under 16 tip probes on two turbine
stages, turns each arrival into a deflection from the blade's expected time,
and after each revolution fits engine orders 1 to 32 to every blade. The best
order's amplitude, phase and frequency go into a result table and out on a
64-bit stream. It is one flat level, ``btt_top``, in IHP SG13G2 at 155 MHz,
with full scan, at-speed memory BIST and an IEEE 1149.1 TAP.

This note is the specification. Port timing, the register map and the
outcome of colliding requests are given in *Matlockite-BTT interface*.

Data flow
=========

.. code-block:: text

   adc_data --> 18 x pulse_detector --> arrival_merge --> blade_indexer
                                                              |
                               blade angle SRAM <-------------+--> deflection_store (8 SRAMs)
                                                                        |
                                         fit_sequencer <----------------+
                                              |  (8 deflections per blade, broadcast)
                                  LANES x fit_lane (coefficient SRAM each)
                                              |
                                         result_unit --> result SRAM --> res_data stream

Channels 0 to 7 are the stage 0 tip probes, channel 8 is the spool 0
once-per-revolution (OPR) sensor, channels 9 to 16 are the stage 1 tip probes
and channel 17 is the spool 1 OPR. Probe number g (0 to 15) is channel g for
g < 8 and channel g + 1 above. Within a stage, probe j is g mod 8.

Units and number formats
========================

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample
     - 10 bits unsigned, one per ``adc_valid`` cycle
   * - Sample count
     - 40 bits, counts ``adc_valid`` cycles from reset; the first sample after reset has index 0
   * - Arrival time t
     - 48 bits, sample index times 256 plus an 8-bit fraction (1/256 sample)
   * - Time since OPR
     - 31 bits unsigned, 1/256 sample, saturated
   * - Period P
     - 24 bits, samples; P256 is the same period in 1/256 sample (32 bits)
   * - Probe angle
     - 24 bits unsigned, 2^24 per turn
   * - Blade angle, phase in the indexer
     - 16 bits unsigned, 2^16 per turn
   * - Deflection
     - 16 bits signed, 2^k / 256 sample for the sweep's scale k, with a valid flag
   * - Fit weight
     - 16 bits signed, 2^(s-14) per bit, with the order's weight shift s (0 to 3)
   * - Gram term
     - 16 bits signed, 2^-11 per bit
   * - Amplitude
     - 16 bits unsigned, 1/256 sample, saturated
   * - Phase
     - 16 bits, 2^16 per turn
   * - Frequency
     - 17 bits unsigned, 1/4 Hz, saturated

All time differences are taken modulo 2^48 and then saturated to their
field. The sample rate is 77.5 MS/s, so one sample is two ``clk`` cycles.

Pulse detector
==============

Each channel has its own 10-bit input register, loaded in every cycle in which
``adc_valid`` is high. For sample n the detector forms the constant-fraction
signal

  y[n] = k * x[n] - 8 * x[n - D]

where k is ``CFD.fraction`` (1 to 7, so f = k/8) and D is ``CFD.delay``
(1 to 7 samples). Samples before the first one after reset count as 0. With
k or D at 0 the channel never fires.

- The detector arms at sample n when x[n] is above the channel's threshold
  and it is not in hold-off. Arming lasts until the crossing is found.
- While armed, the first n with y[n-1] > 0 and y[n] <= 0 is the crossing.
  The test applies in the sample that arms the detector too.
- The fraction is ``frac = min(255, floor(256 * y[n-1] / (y[n-1] - y[n])))``,
  computed by an 8-stage restoring divider, so it is exact.
- The arrival time is ``256 * (n - 1) + frac``.
- After the crossing the detector disarms and ignores samples n + 1 to
  n + H, where H is ``CFD.holdoff`` (values below 16 act as 16).

The arrival leaves the detector exactly 13 ``clk`` cycles after the input
register took sample n, on every channel. The divider and the CFD arithmetic
are clock-gated off while the detector is not armed.

Arrival merge
=============

The merge counts samples (40 bits) and stamps each detector arrival with its
48-bit time. Every channel has a buffer for one arrival, so the merge holds
up to 18 arrivals, and its output register holds one more for the indexer.
Arrivals leave one per cycle, oldest first. Arrivals of the same cycle go
with the OPR channels 8 and 17 first, then the probe channels in channel
order, so the indexer always knows a new OPR before the arrivals that share
its sample. An arrival is dropped and counted (``MERGE_OVERFLOW``) only when
its own channel's buffer is still full. Within the envelope given under
Revolution tracking every buffer is empty again long before its channel
fires next, so no arrival is dropped there.

Blade indexer
=============

Revolution tracking
-------------------

Each spool is tracked separately from its OPR channel, whatever ``CONTROL``
and ``TABLES_VALID`` hold. Let O_last and O_prev be the last two accepted OPR
times. On an OPR at time O:

1. d = (O - O_last) mod 2^48, saturated to 32 bits; P_c = d >> 8 (samples).
2. With no O_last yet, O becomes O_last and the spool is *seeded*.
3. If P_min <= P_c <= P_max and, when locked, P - W <= P_c <= P + W, with
   the lock window W below, the OPR is accepted. The revolution [O_last, O) is complete. It is *valid* if the
   spool was locked during all of it, and a valid revolution is queued for a
   sweep with its own period P256 = d. Then P = P_c, the phase rate
   R = floor(2^48 / d) is recomputed, O_prev = O_last, O_last = O, the
   revolution parity toggles and the spool is locked.
4. If the spool is locked and P_c < P_min or P_c < P - W, the OPR is a
   glitch: it is counted (``OPR_REJECT``) and ignored.
5. Otherwise (too long, or shorter than P_min on a spool that is not
   locked) the OPR is counted (``OPR_REJECT``), the lock is dropped and the
   spool is re-seeded at O. A spool that turns faster than P_min therefore
   never locks, where ignoring its OPRs would lock it onto every second
   one.

A locked spool loses its lock (``LOCK_LOSS``) and becomes unseeded when
the sample count exceeds floor(O_last / 256) + P_max. Because of the
detector and queue latency, an OPR within about 30 samples of that limit
may lose to the timeout. A too-long OPR counts only ``OPR_REJECT``, and
``REVOLUTION_s`` counts accepted OPRs.

R is 30 bits and saturates for periods of 1,024 samples or less. While R
is being divided (about 31 cycles after an accepted OPR) the spool's
arrivals and OPRs wait, while the other spool's go on. The indexer takes a
probe arrival in 16 cycles, or up to 18 when its blade-angle reads wait
behind the sequencer's, and holds two more in a queue. At the shortest
period (64,000 samples) with 128 blades a blade pitch lasts 1,000 cycles, of
which the 16 probe arrivals of the pitch take at most 288. A burst from every
channel at once, with both OPRs and their divisions, leaves the merge in
less than 450 cycles, so each channel's buffer is empty before its next
blade arrives. A
revolution in progress when the lock is lost is discarded and never swept. The seeding OPR is not an
accepted one and does not count in ``REVOLUTION_s``, so the first sweep
follows the third OPR after seeding, which is the second accepted.

Lock window
-----------

The lock window follows the last accepted period P, so that one setting
serves every speed:

    W = RELATIVE * floor(P / 256) + ABSOLUTE   (samples)

RELATIVE is ``LOCK_TOLERANCE[23:16]``, in units of floor(P / 256), and
ABSOLUTE is ``LOCK_TOLERANCE[15:0]``, in samples. floor(P / 256) is bits
23:8 of P, 16 bits. The product is at most 16,711,425 and W at most
16,776,960, so W fits 24 bits and nothing saturates or wraps. P - W and
P + W are formed to 26 bits, P - W signed, and compared with P_c as in
revolution tracking.

The indexer reads ``LOCK_TOLERANCE`` and the spool's P in the cycle in
which it takes the OPR. It then sums the product one RELATIVE bit a cycle,
starting from ABSOLUTE and up to RELATIVE's highest set bit, and forms both
limits in one more cycle. An OPR therefore takes as long as in release 1.0
at RELATIVE = 0, two cycles more at the reset value and up to eight more at
RELATIVE 128 or above.

The reset value is 0x030000 (RELATIVE = 3, ABSOLUTE = 0), so
W = 3 * floor(P / 256), which is within 0.4% of 3P / 256 from
``PERIOD_MIN`` up:

- A period change of up to W, just under three times the largest tracked
  acceleration (P / 256 a revolution, see Acceleration), is accepted at
  every speed. A ramp at P / 256 a revolution stays locked, and so does
  one at twice that, which lies beyond the tracked acceleration (its
  deflection error is given there).
- An OPR that comes more than W early is a glitch. At 60,000 rpm
  (P = 77,500) W is 906 samples, 1.2% of a turn. At 581 rpm
  (P = 8,000,000) it is 93,750 samples.
- An OPR that comes more than W late drops the lock and re-seeds the spool,
  as any too-long OPR does.
- The window covers a speed change of 66 rpm/s at 581 rpm and about
  701,000 rpm/s at 60,000 rpm.

With RELATIVE = 0 the window is ABSOLUTE samples, as ``LOCK_TOLERANCE``
was in release 1.0, so a 1.0 setting of up to 65,535 samples keeps its
meaning. RELATIVE = 0 and ABSOLUTE = 0 accept only an OPR at exactly the
last period. The host must keep W below P / 2. From P / 2 up an OPR half a
turn early is accepted, from P a missed OPR is accepted as one revolution
of twice the period, and as W nears P only ``PERIOD_MIN`` still rejects a
glitch.

The window applies only while the spool is locked:

- After seeding, the next OPR is judged against ``PERIOD_MIN`` and
  ``PERIOD_MAX`` alone. If accepted it sets P and the lock, and W applies
  from the OPR after it.
- A rejected glitch changes neither O_last nor P, so the next OPR is
  measured from O_last against the same W. A true OPR after a glitch is
  accepted if it lies within W of P.
- A too-long OPR re-seeds the spool at its own time, and a lost lock
  (timeout) leaves the spool unseeded. Either way the window applies again
  only after the next accepted OPR.
- ``rst_n`` returns ``LOCK_TOLERANCE`` to its reset value and leaves both
  spools unseeded, so tracking starts again from the first OPR after the
  release, whatever part of a revolution had passed. ``hrst_n`` resets only
  the host half of the register port: the window, P and the lock are kept.

The lock timeout still runs from ``PERIOD_MAX``, not from W, so a spool
whose OPR stops keeps its lock for up to ``PERIOD_MAX`` samples (about 106
turns at 60,000 rpm with the reset value).

A write to ``LOCK_TOLERANCE`` applies to every OPR that the indexer takes
after ``reg_ack`` rises for it. An OPR taken while the write is in flight
is judged with the old or the new value, never a mix of the two. The host
sees a rejected OPR in
``OPR_REJECT``, a lost lock in ``LOCK_LOSS`` and the lock in ``STATUS``.

Blade numbering by phase
------------------------

Arrivals are numbered by phase, never by counting. For an arrival at time t
on probe g (stage s, probe angle p_g):

1. Drop the arrival if the spool is not locked, indexing is disabled, the
   tables are invalid or the store is clearing.
2. O_k is O_last if t >= O_last, otherwise O_prev. Delta = t - O_k,
   saturated to 31 bits.
3. phi = (Delta * R) >> 32, saturated to 18 bits. If O_k is O_last,
   psi = phi - c_s, where c_s is the spool's running phase error (below);
   otherwise psi = phi.
4. u = psi - q_g (signed) and w = u mod 2^16, where q_g = p_g >> 8 is the
   probe angle in 16-bit units.
5. The first guess is ``b0 = ((w * N_s + 2^15) >> 16) mod N_s`` for N_s
   blades. The blade angles a of b0 - 1, b0 and b0 + 1 (modulo N_s) are read
   from the blade-angle table, and the one nearest to w on the circle is
   taken, the lower number on a tie. If it lies further than
   ``HALF_PITCH_s`` from w the arrival is dropped and counted
   (``UNMATCHED``).
6. The blade passes the probe at phase x = (a_b + q_g) mod 2^16 of every
   revolution. e = psi - x decides the revolution: e < -2^15 gives the
   previous one, e >= 2^15 the next one, otherwise the revolution of O_k.
   Only passages within half a pitch of an OPR can fall to a neighbouring
   revolution, so every arrival of a revolution is written before the
   guard time after its closing OPR.
7. The stored value is t minus the OPR of that revolution, modulo 2^31 and
   not saturated, so an arrival just before its OPR reads as a small
   negative number. An arrival with O_k = O_prev that falls to the next
   revolution is written at once with O_last. An arrival for the next
   revolution of O_last is held (one entry per probe) until
   the next OPR is accepted, then written with that OPR's time. It is
   dropped if the lock is lost first. A second arrival for an occupied
   entry counts ``DUPLICATE`` for the same blade and ``UNMATCHED`` for
   another. A lone arrival for the previous revolution is written if its
   crossing sample lies 17 or more samples before sample n + (P >>
   GUARD_SHIFT), where n is the crossing sample of the OPR that closed the
   revolution and P its period. One at 15 or fewer samples before that
   sample, or later, is dropped and counted ``UNMATCHED``, and at 16 samples
   the outcome is free. These limits hold while ``adc_valid`` comes every
   second cycle. A pause of ``adc_valid`` in between can let an arrival up
   to 3 samples before that sample be written, and from 2 samples before it
   every arrival is dropped. An arrival for a revolution that was not valid
   is dropped without a count. The figures are those of run 37.
8. The indexer reads the half word first. If its valid bit is set, the
   arrival is a duplicate: it is counted (``DUPLICATE``) and the first is
   kept. Otherwise it writes {1, value}.
9. When an arrival with O_k = O_last is written for the revolution of
   O_last and abs(e) <= ``HALF_PITCH_s`` >> 2, the running phase error moves a
   quarter of the way towards it: c_s = c_s + (e >>> 2), 16 bits signed
   (e >>> 2 is an arithmetic shift). Held arrivals, arrivals with
   O_k = O_prev, duplicates and unmatched arrivals leave c_s alone. c_s is
   set to 0 by every accepted OPR and whenever the spool is seeded or loses
   its lock.

Acceleration
------------

phi uses the rate of the previous revolution, so on a spool whose period
changes by dP a revolution the phase of a late arrival is off by about
dP / P of a turn, and half a pitch (1/256 turn at 128 blades) is reached at
dP = P / 256. The running phase error follows that drift. It moves by a
quarter of each close arrival's error, so a single noise pulse that is
matched to a blade shifts it by at most ``HALF_PITCH_s`` / 16, and an
arrival further than ``HALF_PITCH_s`` / 4 from its blade does not move it
at all. Arrivals of the revolution before O_last need no correction,
because R already comes from that revolution's own period.

Because only close arrivals move c_s, it follows the drift only while
arrivals keep coming. If no arrival is written for a stretch of the
revolution (indexing disabled, a BIST hold, missing blades) and the drift
grows by more than about ``HALF_PITCH_s`` / 4 meanwhile, c_s stays where it
was for the rest of that revolution, and later blades can be matched to a
neighbour as described below. At the largest tracked acceleration with 128
blades that stretch is a quarter of a turn.

The expected times use the revolution's own period and a curvature term
from the period change (see Fit sequencer), which together follow a steady
acceleration closely. The largest tracked acceleration is a period change
of P / 256 a revolution. At that rate, with one probe, the error seen by
the matching stays under 13 units (a fifth of the update window), and the
deflection error after the curvature term stays under 0.0011 degrees, a
tenth of the largest specified vibration. At the lowest speed (P =
8,000,000 samples, 581 rpm) that is 22 rpm/s, at 2,000 rpm 260 rpm/s, and
at 60,000 rpm 234,375 rpm/s.

Beyond that limit:

- The deflection error grows with the square of the period change (about
  0.005 degrees at P / 128 and 0.02 degrees at P / 64).
- Blades are still numbered right up to about P / 64 a revolution with one
  probe, and further with the stage's probes spread round the casing.
  Past that, an arrival can be matched to a neighbouring blade. Its
  deflection is then a whole pitch, which saturates at every speed, so the
  record is flagged and never carries a wrong valid value.
- A period change larger than the lock window W rejects the OPR
  (``OPR_REJECT``) as in revolution tracking. At its reset value the
  window is three times the largest tracked acceleration at every speed,
  so the host need not set it for a speed band (see Lock window).

Deflection store
================

SRAM d (0 to 7) holds probes 2d and 2d + 1, probe 2d in bits 31:0 and probe
2d + 1 in bits 63:32, at address {parity, blade}. A half word is {valid,
value[30:0]}. SRAMs 0 to 3 belong to stage 0 and 4 to 7 to stage 1.

- After reset the store clears all 256 words of every SRAM (256 cycles)
  before the indexer may use it.
- Every sweep clears all 128 words of its stage and parity, whatever
  ``BLADE_COUNT`` holds, so a missed arrival in a later revolution of the
  same parity reads as invalid, also after the count was lowered and raised
  again.
  A discarded revolution's parity is cleared the same way.
- Indexer accesses win a collision with a sequencer access. The sequencer
  reads one blade ahead, so a collision costs no fit cycle.

Fit sequencer
=============

A valid revolution of stage s is queued when its closing OPR is accepted,
and is due for its sweep once its guard of ``P >> GUARD_SHIFT`` samples after
that OPR has passed, so that late arrivals of the revolution are written
first. The guard must exceed the largest deflection plus the detector,
merge and indexer latency, which is 17 samples for a lone arrival (Blade
numbering by phase, step 7) and up to about 220 samples for the last
arrival of a burst from every channel. The default of 8 gives 302 samples
at 60,000 rpm. One sweep of each stage can wait. Sweeps run one at a time,
in the order in which their guards end, stage 0 first when both end in the
same sample. When the guard of stage 1 ends one or two samples before that
of stage 0, either may go first: a deflection write in flight holds back a
due sweep for up to five cycles, and when both stages are due as it ends,
stage 0 starts first. Every record carries its stage, so the order of the
two stages' sweeps changes no record.

A queued sweep that starts while ``CONTROL.fit_enable`` or ``TABLES_VALID``
is clear, or with a period of 0, only clears all 128 words of its stage and
parity. It forms no deflection and sends nothing to the lanes. A sweep that
has started always finishes. A ``BLADE_COUNT`` field of 0 or above 128 acts
as 128, in blade numbering as in the sweeps. A sweep clears the words of
blades 0 to N_s - 1 as it reads them, and those of blades N_s to 127 in the
cycles that its reads leave the store free. A sweep therefore lasts at
least 129 cycles, which lengthens only a sweep of up to 4 blades at 8 lanes
or up to 2 blades at 4 lanes.

With the sequencer idle, a due sweep of stage 0 starts 8 or 9 ``clk``
cycles after the input register takes sample n + (P >> GUARD_SHIFT) - 2,
where n is the closing OPR's crossing sample, and a sweep of stage 1 one
cycle later. Which of the two applies depends on the phase of that sample
against the indexer's guard check, which serves each spool every second
cycle. The start does not wait for a later sample, so a pause of
``adc_valid`` does not delay it. A deflection write in flight delays it by a
few cycles, and a sweep in progress until that sweep ends. These figures
hold for a guard of 13 samples or more (run 37).

For each blade b = 0 to N_s - 1 the sequencer reads the four SRAMs of the
stage at {parity, b} and the blade angle a_b, and forms eight deflections:

  theta_j = (a_b * 2^8 + p_j) mod 2^24

  r_j = (theta_j * (2^24 - theta_j)) >> 24

  E_j = ((P256 * theta_j) >> 24) - ((dP256 * r_j) >>> 25)

  D_j = (v_j - E_j) mod 2^31, read as a signed 31-bit number

  F_j = (D_j + 2^(k-1)) >> k for k > 0 (arithmetic shift), F_j = D_j for k = 0

dP256 is the revolution's period minus the previous one, both in 1/256
sample (signed, saturated to 32 bits), taken by the indexer when it queues
the sweep. The second term is the curvature of a steady acceleration
within the revolution, which would otherwise read as low orders. The scale
k = max(0, n - 16) is chosen once a sweep, where n is the index of
the highest set bit of the sweep's own period P = P256 >> 8. The
deflection is F_j saturated to 16 bits, in units of 2^k / 256 sample. It is
valid if the stored half word was valid and F_j did not saturate. k goes
with the blade's stage and number through the lanes to the result unit,
because sweeps of the two stages can overlap there. The eight deflections and flags
are broadcast to every lane with the stage and blade number, and held for
the blade's sweep of 256 / LANES cycles. A blade with an invalid deflection
is still fitted, with that deflection as 0, and its record is flagged.

Speed range and resolution
--------------------------

Tracking serves periods from 64,000 samples (72,656 rpm) to 8,000,000
samples (581 rpm), which cover 600 to 60,000 rpm with margin. The reset
values of ``PERIOD_MIN`` (64,000) and ``PERIOD_MAX`` (8,200,000) hold that
range. ``PERIOD_MAX`` sits 2.5% above the slowest period because an OPR
reaches the indexer about 30 samples after its crossing, while the lock
timeout runs from the OPR's own time, so a spool at exactly ``PERIOD_MAX``
would lose its lock on every revolution. ``PERIOD_MAX`` must not exceed
8,388,607 samples, where Delta saturates. The scale k keeps the deflection
range between P / 1,024 and P / 500 (0.35 to 0.72 degrees) over the whole
range.

.. list-table::
   :header-rows: 1

   * - Period P (samples)
     - k
     - Deflection unit
     - Deflection range
     - Probe angle step
   * - 64,000 (72,656 rpm)
     - 0
     - 1/256 sample, 0.0000220 degrees
     - +-128 samples, +-0.72 degrees
     - 0.0038 sample
   * - 77,500 (60,000 rpm)
     - 0
     - 1/256 sample, 0.0000181 degrees
     - +-128 samples, +-0.59 degrees
     - 0.0046 sample
   * - 8,000,000 (581 rpm)
     - 6
     - 1/4 sample, 0.0000113 degrees
     - +-8,192 samples, +-0.37 degrees
     - 0.48 sample

The amplitude field saturates at 65,535 / 256 samples, which is 0.0115
degrees at the lowest speed and 1.44 degrees at the highest, so the largest
specified vibration (0.01 degree) is reported at every speed.

Probe angles are 24 bits because a rounding error in one probe's angle
looks like vibration to the fit. At 16 bits it is up to 61 samples at 581
rpm. Blade angles stay 16 bits (the blade-angle SRAM is 16 bits wide). A
blade angle's rounding moves all eight expected times of that blade by the
same amount, which the fit's offset term C takes up, so A and B do not
see it. A blade that does not vibrate, on probes at any 24-bit angles,
still reports an amplitude, its floor. At k = 0 the floor is the
interpolation error of the probe channels, and of the OPR channel through
P256, times the reported order's gain sqrt((sum abs(Ws_j))^2 + (sum abs(Wc_j))^2),
plus the rounding above, so it depends on the pulse shape and on the probe
layout, and no bound holds for every layout. Above k = 0 the floor is at
least 3 x 2^k units (192 units, 0.75 sample, at the lowest speed), from the
amplitude's own tolerance of 2 units before the shift.

Fit lanes
=========

Lane k sweeps orders m = k * 32 / LANES + 1 to (k + 1) * 32 / LANES. For
each order it reads eight coefficient words, one per probe, at address
{stage, local order, probe} of its own SRAM (64x64 at 8 lanes, 256x64 below).

.. list-table:: Coefficient word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - sine weight Ws[j], 2^(s-14)
   * - 31:16
     - cosine weight Wc[j], 2^(s-14)
   * - 47:32
     - offset weight Wo[j], 2^(s-14)
   * - 63:48
     - words 0 to 5: Gram term j of the order (0 Gss, 1 Gcc, 2 Goo, 3 Gsc, 4 Gso, 5 Gco), 2^-11. Word 6: the order's weight shift s in bits 49:48, bits 63:50 zero. Word 7: zero

The weights are the rows of (X^T X)^-1 X^T for the regressors sin(m theta_j),
cos(m theta_j) and 1 at the probe angles theta_j, and the Gram terms are the
entries of X^T X. The host computes and loads them. The weights of an order
are at 2^(s-14) per bit, a range of +-2^(s+1) (up to +-16 at s = 3), and the
host takes for each order the smallest s at which every weight of the order,
rounded to the nearest unit, fits 16 bits signed. At s = 0 the words are
those of earlier releases. With probes at 0, 10, ... 70 degrees the order-1
weights reach 2.72 and take s = 1. The lane ignores the zero bits.

Each cycle the lane multiplies one probe's deflection by the three weights
and adds the products into three 35-bit sums in a one-cycle loop. After eight
cycles the sums are rounded, ``X_r = (S + 2^(13-s)) >> (14-s)`` saturated to
20 bits signed, for A (sine), B (cosine) and C (offset). The order is rated by its
explained energy

  E = (Gss A^2 + Gcc B^2 + Goo C^2 + 2 Gsc A B + 2 Gso A C + 2 Gco B C) >> 11

saturated to 48 bits unsigned (a negative result counts as 0). Each lane
keeps its largest E, the lower order on a tie, with its A and B.

Result unit
===========

For each blade the unit takes the largest E over all lanes, the lower order
on a tie, and forms:

- amplitude = M * 2^k saturated to 16 bits, where M = sqrt(A^2 + B^2)
  within 2 units of the rounded exact value and k is the sweep's scale, so
  that the amplitude is in 1/256 sample at every speed;
- phase = atan2(B, A) in 2^16 per turn, within 4 units;
- frequency = min(2^17 - 1, m * floor(79,360,000,000 / P256)) in 1/4 Hz,
  exact (the spool frequency is 310e6 / P in 1/4 Hz).

.. list-table:: Result record
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - flagged: a deflection of the blade was invalid
   * - 62
     - overrun: this sweep overwrote unsent records of its stage
   * - 61
     - stage
   * - 60:54
     - blade
   * - 53:49
     - order minus 1
   * - 48:33
     - amplitude
   * - 32:17
     - phase
   * - 16:0
     - frequency

The record goes to the result SRAM at {stage, blade}. A queue of started
sweeps (stage) sets the stream's order. The stream sends the oldest sweep's
records in blade order, each once it is written, then the next sweep's. A
sweep that starts while its stage still has unsent records is an overrun.
It is counted (``OVERRUN``), the unsent records are skipped, and the new
sweep's records carry the overrun flag. A record already offered on
``res_data``, or read from the SRAM on its way out, counts as sent. No record
is sent twice. A sweep's start takes effect once the previous sweep of the
same stage has produced its last record, and the overrun test is made then.

- A = B = 0 gives amplitude 0 and phase 0. Phase is rounded to the nearest
  unit, so A = 0, B = 1 gives 16,384 within the stated error.
- The frequency of order m saturates for P256 <= m x 605,468.75 (orders 28
  to 32 at P = 64,000), and the record carries the saturated frequency.
- With ``res_ready`` high a record goes out as it is written. After a stall
  the stream catches up from the SRAM at one record per 5 cycles, or 6 where
  a result write takes the SRAM in between.
- Records completed during a BIST hold are neither written nor sent, and
  never count as written. The stream issues no read in the cycle in which
  the hold falls.
- A coefficient access pending when A_BIST_EN falls starts no earlier than
  the second cycle after the fall.

Throughput
==========

A blade takes 256 / LANES cycles in every lane, so both stages of 128 blades
take 2 x 128 x 256 / LANES cycles plus the pipeline, which is 8,192 at 8 lanes and
16,384 at the 4 lanes that this implementation has (see Size). The first
record of a sweep leaves the stream at most 2 x 256 / LANES + 64 cycles
after the sweep starts when ``res_ready`` is high (192 at 4 lanes, 128 at
8), because blade 0 can wait one blade slot for the previous sweep's last blade,
then takes a blade's sweep, the lanes' 25-cycle pipeline and the result
unit.

The figure ``fit_cycles`` is measured at the ports on a pair of sweeps, one
of each stage, with ``res_ready`` high. It counts the cycles from the start
of the first sweep to the last record of both stages. The start is placed
from the closing OPR as the ADC pins show it: the ``clk`` edge at which the
input register takes the sample n of the OPR's crossing, then the
detector's 13 cycles, then the guard of P >> GUARD_SHIFT samples at two
cycles a sample, where P is the period that the OPR closes. Its goal is at
most 16,600 cycles at 4 lanes.

Size
====

The planned size is 8 lanes at about 108,000 cells, and 2 to 8 lanes are
accepted.
The first synthesis of the complete RTL at the slow corner gave:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - SRAMs
   * - 2
     - 89,668
     - 17,343
     - 12
   * - 4
     - 115,546
     - 20,473
     - 14
   * - 8
     - about 167,000 (extrapolated, 12,900 a lane)
     - about 26,700
     - 18

``LANES`` is 4, the value nearest to the planned size. Each lane then sweeps
8 orders from a 256x64 coefficient SRAM, there are 14 SRAMs, and both stages
take 16,384 cycles, a ninth of a revolution at 60,000 rpm. The lanes came
out at 12,900 cells against 6,750 planned, mostly in the exact
explained-energy datapath and its pipeline registers.

Memory BIST
===========

All collars, one per SRAM (10 + LANES, so 14), run March C- together at
155 MHz through the BIST ports:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

"0" and "1" are solid words. One operation is issued per cycle, so a 256-word
macro takes 2,560 cycles. Every read word enters the collar's 16-bit
signature register S, which starts at 0, as 16-bit slices, low slice first,
one register step per slice (four steps for a 64-bit word, one for a 16-bit
word), all in the cycle that the read register holds the word:

  step(S, w) = {S[14:0], S[15] ^ S[11] ^ S[8] ^ S[6]} ^ w

This is the feedback X^16 + X^12 + X^9 + X^7 + 1 from *Design of a signature
analyzer*, section "Signature analysis". A solid all-ones error in a 64-bit
word changes the signature by 0x0005, where an XOR fold of the slices would
cancel it. Each collar also compares every read with the expected word and
keeps a sticky fail flag.

A run is started from the TAP (``MBIST_CTRL``), as a four-phase handshake of
levels that reset to 0:

1. The host sets ``start``. The core synchronizes it. A run begins on a
   rising edge of the synchronized level, and only if the level has been
   seen low since the core's reset, so no reset of either domain alone can
   start a run.
2. The controller raises ``bist_hold``. The indexer, the fit sequencer, the
   stream, the lanes and host table accesses finish what is in flight and
   issue no new access. Once every functional memory enable has been low for
   a cycle, ``A_BIST_EN`` rises, and the collars start a cycle later.
3. When all collars are done, ``A_BIST_MEN`` falls, ``A_BIST_EN`` falls a
   cycle later, and after one more idle cycle the hold is released and
   ``done`` rises. ``TABLES_VALID`` is cleared at the edge of the release,
   so no unit sees the hold low with the tables still valid.
4. The host clears ``start``, and the core then lowers ``done``.

A host table access that reaches its table before the hold rises completes
before the run. A later one waits for the end of the run, so a write then
survives the run in a cleared table, with ``TABLES_VALID`` clear. Under the
hold the fit sequencer finishes a sweep in progress and starts no new one,
the indexer drops probe arrivals, and the stream keeps a record already
offered but reads no more. When the hold is released the result unit
discards every unsent record and its queue of sweeps, and the sequencer drops
queued sweeps because ``TABLES_VALID`` is clear, so no record is ever built
or sent from BIST data. Revolution tracking goes on under the hold, so only
probe arrivals are lost.

March C- leaves every table cleared, so fitting stays stopped until the host
reloads the coefficients and blade angles and sets ``TABLES_VALID``.

A core reset clears ``A_BIST_EN``. Every SRAM clock runs while the reset is
held, with all memory enables low, so each macro samples the new level on an
idle edge. The lanes and the result unit also keep their gates open for two
cycles after the release and start no access in them, so this holds however
short the reset is.

Timing in BIST
--------------

The mbist mode constrains the same paths as the functional mode, and we keep
it as a mode of its own so that the chip's list of modes maps onto ours. A
run uses the functional clocks at their functional periods, and the block's
pins stand as in functional mode (``scan_en`` and ``test_mode`` low). Inside,
nothing in functional mode holds the BIST side still. The enable, the
collars and the SRAMs' BIST ports are driven by registers, so the functional
constraints already time every collar path and every A_BIST_* pin. On the
run 08 layout at the slow corner that is setup and hold on all 1,002 BIST
address, data and enable pins of the 14 macros.

Case analysis on the BIST enable would change none of these checks. The SRAM
Liberty has no check or arc on A_BIST_EN, and its checks on either port are
conditioned on A_MEN or A_BIST_MEN, which are driven by logic and not by the
enable. Holding A_MEN low instead would be true only between the quiesce and
the end of a run. It would remove the functional SRAM paths from this mode
while the functional mode times them at the same clocks and corners, so it
would take coverage away and add none.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n``
resets it directly (asynchronous, not synchronized). ``tdo`` comes from a flop on the
falling edge of ``tck``, which loads bit 0 of the selected register in
Shift-IR and Shift-DR, so it changes only on the falling edge and every
register keeps its standard length. Outside these two states, and while
``trst_n`` is low, ``tdo`` is low.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
     - Length
   * - 0x1
     - IDCODE (after reset)
     - 0x1B770001 (the manufacturer field is assigned at chip level)
     - 32
   * - 0x8
     - MBIST_CTRL
     - capture {fail[N-1:0], done, start} for N SRAMs; update takes ``start`` from bit 0
     - N + 2 (16)
   * - 0x9
     - MBIST_SIG
     - signatures of SRAMs 0 to N-1, SRAM 0 in bits 15:0; all zero unless done
     - 16 N (224)
   * - 0xA
     - STATUS
     - {24'b0, status[7:0]} as in the STATUS register
     - 32
   * - 0xF and others
     - BYPASS
     - 0
     - 1

The instruction register captures 0b0001. SRAM numbering for BIST: 0 to 7
deflection SRAMs D0 to D7, 8 the result SRAM, 9 the blade-angle SRAM, and
10 onwards the coefficient SRAMs of lanes 0 to LANES - 1.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.4516 ns (155 MHz)
     - everything but the two below
   * - ``hclk``
     - 20 ns
     - register port, host half of ``host_port``
   * - ``tck``
     - 40 ns
     - TAP

The clocks are asynchronous to each other. Each reset is active low, asserted
asynchronously, and released through a two-flop synchronizer in its own
domain (``trst_n`` excepted). ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 40 ns (two ``hclk`` periods)
     - all ``clk`` logic and configuration; the hclk copy holds ``reg_ack`` low. SRAM contents are kept, ``TABLES_VALID`` is cleared, the deflection store is cleared after release.
   * - ``hrst_n``
     - 40 ns
     - the host half of the register port, except the request fields, which have no reset. A request that has reached the core completes there with the address and data it was raised with, and its acknowledge is not delivered.
   * - ``trst_n``
     - 80 ns (two ``tck`` periods)
     - the TAP, and ``tdo`` goes low at once. ``start`` falls, which ends a finished run's handshake. A run in progress completes.

Clock gating
============

Each unit's registers hang on one clock gate at the root of its subtree
(sg13g2_slgcp_1, test enable ``scan_en``). Every gate's enable comes from a
register next to the gate, with exceptions in the detectors. The input
register's gate takes ``adc_valid`` from its pin, and the hold-off gate and
the gate of history entry 0 take decoded enables. Each of these clocks ten
flops or fewer, so its subtree takes almost nothing from the enable path.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - detector input register
     - ``adc_valid`` (77.5 MHz)
   * - detector front end
     - the cycle after ``adc_valid`` (77.5 MHz)
   * - detector hold-off counter
     - a sample, from a crossing until the count is back at zero
   * - detector history, one gate per entry
     - the entry that takes the sample (every ninth sample)
   * - detector CFD and divider
     - the channel is armed above threshold
   * - arrival merge
     - an arrival is one cycle away or pending
   * - blade indexer, fit sequencer
     - the unit has work
   * - each lane
     - the lane has work, and in reset and two cycles after it
   * - deflection store
     - the indexer's or sequencer's clock runs, an access is in flight, or after reset for the clear
   * - result unit
     - a sweep start, a host table request, a record in flight, and in reset and two cycles after it
   * - configuration registers
     - a host request or a BIST hold
   * - BIST controller
     - a start edge until the end of the handshake

The sample counter, the configuration request and event registers, the
BIST start synchronizer and the stream registers stay on the free clock.
In idle (ADC noise, no OPR, fit idle) only the detector input registers,
front ends and one history entry a sample, the sample counter, the trunk
and the host port are clocked. The nine history gates of a detector hang on
its front-end gate, the only gates in the block fed from another gate, so
they see one clock edge a sample. The CFD operands are held at zero while
the CFD gate is closed, so ADC noise does not reach the arithmetic.

Every SRAM macro has a gate of its own with its unit's enable, so the two
gates open in the same cycles. The macro's gate is fed from an early branch
of the free tree, which the unit's gate would otherwise block (see Sizes
and margins).

Floorplan
=========

Data flows west to east. The ADC pins are on the west edge in channel
order, channel 0 at the top, and the 18 detectors sit beside their pins.
The deflection SRAMs D0 to D7 stand in back-to-back pairs in a column from
x = 596 um, with the result and blade-angle SRAMs as the middle pair, so
every deflection channel is about 150 um tall. The four coefficient SRAMs
stand in a second column from x = 1,551 um, pins facing south into their
own lane's channel. The east strip holds the lane tails, the stream
registers and the host port, with the result stream and register pins on
the east edge. Test and JTAG pins are on the south edge, and each scan pin
sits under its chain's first or last flop. Macros are R0 or MX only, and
signals use Metal1 to Metal5.

Each SRAM's read registers are placed in a fence of three rows along its
pin edge, just beyond the 12 um blockage that keeps the pins free, so every
read register is within 26 um of the pin edge. Other cells stay out of the
fences. The scan chains are stitched on the detailed placement, after its
repairs and legalization, and only the cells that stitching adds or moves
are legalized after it.

Sizes and margins
=================

- Timing. Of the 6.4516 ns period, 0.2 ns of uncertainty, 5% derate and
  0.78 ns of scan-flop clock-to-output and setup leave about 5.2 ns of logic
  at the slow corner. An ADC input keeps about 2.55 ns to its input
  register once the 3.2 ns outside budget is taken off.
- SRAM clocks. DOUT is valid 5.2 to 5.4 ns after the SRAM clock at the slow
  corner, and A_ADDR needs up to 1.38 ns of hold. Every SRAM's clock gate
  hangs on an early branch of the free tree aimed 1.2 ns ahead of the SRAM's
  read register. Run 08 reached 0.99 to 1.45 ns on twelve SRAMs and 0.38
  and 0.66 ns on two, where hold repair covers the rest.
- Read register fences. A 256x64 SRAM has 64 read registers of
  18.24 x 3.78 um, 1,167 um of row along a 784 um pin edge. Three rows give
  2,353 um of row, so the fence is filled to about 50% and legalization
  finds room in it without leaving the pin edge.
- Scan stitches. The stitcher aims at 150 um per step and accepts up to the
  200 um limit where no closer neighbour exists. The clock-tree and routing
  repairs that follow move flops by a few sites (at most 28 um in run 15),
  well inside the 50 um left.
- Outline. The release 1.3 logic routed in the release 1.2 outline (run 38)
  holds 2.78 mm2 of standard cells and 1.24 mm2 of SRAMs. At 62%
  utilization, with about 1% more cells in a larger die, they need a core
  of 6.54 mm2. The core is 3,023.52 x 2,162.16 um (6,299 sites by 572 rows,
  61.75% used when routed) inside a die of 3,054.24 x 2,290.68 um (6,363
  sites by 606 rows, 6,996,286 um2), exactly 4:3 and under the limit of
  7,050,000 um2. The margins are 32 sites at the sides and 17 rows at the
  north and south edges, where the supply ring's collectors lie. The two
  SRAM columns share the width they leave 42.5 : 12.5 : 45 between the
  detector side, the spine and the east strip, and each moves by whole
  sites until every placed SRAM edge lies at least 4.4 um clear of a
  TopMetal1 strap (4.66 um at the closest).
- IR drop. Static drop scales with current, so 2% at 1.25 times full load
  is 1.6% at full load, the limit that sign-off applies with the full-load
  bench run as the workload. The block is fed at six points per rail on its
  TopMetal1 straps, three at the north edge near x = W/6, W/2, 5W/6 and
  three at the south edge. Most of the current flows along the north and
  south collectors to the straps, so each collector is 28 um of Metal5
  (under the 30 um at which the kit asks for slits) beside 4 um of
  TopMetal1, and the straps are 10 um of TopMetal1 at a 60 um pitch. With
  9.6 um collectors and 4 um straps the drop was 2.10% (run 06). Run 08
  reads 1.23% on VDD and 1.05% on VSS.

This is one flat level, so timing across a hierarchy of levels does not
apply.

RTL freeze
==========

The RTL is frozen at commit 8e25b5e, the netlist of run 08. A later RTL
change needs a reason from a report, a review or a failing test, and is
listed in the design review. The die of releases 1.0 to 1.2,
2,963.52 x 2,222.64 um, was sized from that netlist; the die of release 1.3
is sized from the mended logic (Outline above).

Changes after the freeze, each listed in the design review:

- Review cases 2 and 6 (24-bit probe angles, the per-sweep deflection
  scale, the running phase error and the curvature term), with the
  findings of their own review.
- The detectors' input and hold-off gates and the history ring, for the
  idle-power target.
- The lock window that follows the period (release 1.1).
- The ten mends at the ports of release 1.2 (release 1.3), whose
  per-channel merge buffers and lane weight-shift stage add 1,040 flops.

The die of release 1.3 holds all of them at 61.75% routed.
