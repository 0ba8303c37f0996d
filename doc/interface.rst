===============================
Matlockite-BTT interface
===============================

``btt_top`` is seen from outside only through the ports and registers given
here. Wherever two requests can meet on one address or resource, the outcome
is stated.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock 155 MHz, core reset (active low)
   * - ``hclk``, ``hrst_n``
     - in
     -
     - host clock 50 MHz, host reset
   * - ``tck``, ``trst_n``
     - in
     -
     - test clock 25 MHz, TAP reset
   * - ``adc_data[179:0]``
     - in
     - clk
     - channel k at bits 10k+9 to 10k, unsigned
   * - ``adc_valid``
     - in
     - clk
     - one cycle per sample, qualifies all 18 channels; at most every second cycle
   * - ``res_data[63:0]``, ``res_valid``
     - out
     - clk
     - result record stream
   * - ``res_ready``
     - in
     - clk
     - a record is taken in a cycle with ``res_valid`` and ``res_ready`` high
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - hclk
     - register request (word address)
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - hclk
     - acknowledge and read data
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - in/out
     - all
     - scan chains, shift enable, test mode
   * - ``tms``, ``tdi``, ``tdo``
     - in/out
     - tck
     - IEEE 1149.1 serial port

Result stream
=============

``res_valid`` rises with a record and stays high, with ``res_data`` stable,
until ``res_ready`` is high at a rising edge of ``clk``. Records follow the
order in the specification. While ``rst_n`` is low ``res_valid`` is low.

Register port
=============

A transfer is a four-phase handshake on ``hclk``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them
until ``reg_ack`` is high. ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then lowers ``reg_req``, and ``reg_ack`` falls. A new request may be
raised once ``reg_ack`` is low. A write to an unmapped or read-only address
is acknowledged and has no effect. A read of an unmapped address returns 0.

- While either ``rst_n`` or ``hrst_n`` is low, ``reg_ack`` is low and no
  request is taken.
- After either reset ends, a request is taken only once the core's
  synchronized acknowledge reads 0, so no stale acknowledge can complete it.
- A request that is high when ``hrst_n`` ends is taken as a new request.
- A request that has reached the core when ``hrst_n`` falls completes there
  with its own address and data, and its acknowledge is not delivered.
- After ``hrst_n`` the first transfer can wait until an access that the reset
  abandoned has finished, which after a coefficient access is up to one
  sweep.

Register map
============

Addresses are word addresses on ``reg_addr``. Unnamed bits read 0. An RW
register reads back as last written (its reset value after ``rst_n``).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x42545401
   * - 0x001
     - CONTROL
     - RW
     - [0] fit_enable (0), [1] index_enable (0)
   * - 0x002
     - TABLES_VALID
     - RW
     - [0] tables valid (0); cleared by a BIST run and by ``rst_n``
   * - 0x003
     - STATUS
     - RO
     - [0] spool 0 locked, [1] spool 1 locked, [2] fit busy, [3] BIST running, [4] BIST done, [5] tables valid
   * - 0x004
     - CFD
     - RW
     - [2:0] delay D (2), [6:4] fraction k (4), [15:8] hold-off H (32)
   * - 0x005
     - PERIOD_MIN
     - RW
     - [23:0] samples (64,000)
   * - 0x006
     - PERIOD_MAX
     - RW
     - [23:0] samples (8,200,000)
   * - 0x007
     - LOCK_TOLERANCE
     - RW
     - [15:0] ABSOLUTE, window in samples (0); [23:16] RELATIVE, window in units of floor(P / 256) (3). The lock window is RELATIVE * floor(P / 256) + ABSOLUTE samples, and a 1.0 setting of up to 65,535 samples keeps its meaning.
   * - 0x008
     - GUARD_SHIFT
     - RW
     - [3:0] sweep start delay is P >> GUARD_SHIFT samples (8)
   * - 0x009
     - BLADE_COUNT
     - RW
     - [7:0] stage 0, [15:8] stage 1, 1 to 128 (128, 128)
   * - 0x00A, 0x00B
     - HALF_PITCH_0, _1
     - RW
     - [15:0] match window in angle units (256)
   * - 0x010 + g
     - PROBE_ANGLE[g]
     - RW
     - [23:0] angle of probe g, 2^24 per turn (0)
   * - 0x020 + k
     - THRESHOLD[k]
     - RW
     - [9:0] arming threshold of channel k (0x3FF)
   * - 0x040 + i
     - COUNTER[i]
     - RO, a write clears
     - [15:0] saturating event count: 0 OPR_REJECT_0, 1 OPR_REJECT_1, 2 LOCK_LOSS_0, 3 LOCK_LOSS_1, 4 DUPLICATE, 5 UNMATCHED, 6 MERGE_OVERFLOW, 7 OVERRUN, 8 REVOLUTION_0, 9 REVOLUTION_1
   * - 0x400 + 2W + h
     - COEFFICIENT
     - RW
     - half h of coefficient word W = {stage, order - 1, probe} (9 bits)
   * - 0x800 + {stage, blade}
     - BLADE_ANGLE
     - RW
     - [15:0] nominal blade angle
   * - 0xC00 + 2{stage, blade} + h
     - RESULT
     - RO
     - half h of the result record

64-bit tables are written low half first. A write of half 0 is held in a
staging register, which ``rst_n`` clears and ``hrst_n`` keeps, and a write of
half 1 writes {wdata, staged} to the table.
A read of either half reads the word from the table and returns that half.
The two halves of a result word are read by two transfers, so they can
belong to different records if the result unit writes the word in between.
Reset clears no table. A blade-angle or result word that has not been
written since power-up, or since a BIST run, reads whatever the SRAM holds.

A coefficient word holds the sine, cosine and offset weights in bits 15:0,
31:16 and 47:32 and Gram term j in bits 63:48. Word 6 of each order carries
the order's weight shift s (0 to 3) in bits 49:48, with bits 63:50 zero, and
bits 63:48 of word 7 are zero. All weights of the order are at 2^(s-14) per
bit, a range of +-2^(s+1), and the host takes the smallest s at which every
weight of the order, rounded to the nearest unit, fits 16 bits signed.

Collisions
==========

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Indexer write and sequencer read on one deflection SRAM
     - The write wins; the read is issued in a later cycle. No fit cycle is lost.
   * - Host coefficient access and a running sweep
     - The access waits until the lane's sweep has ended; the acknowledge is delayed by up to one sweep (about 8,200 cycles). A written word is used from the next sweep.
   * - Host blade-angle access and indexer or sequencer reads
     - The sequencer goes first, then the indexer, then the host, in the first free cycle.
   * - Host result read, stream read and result write
     - Result write first, then the stream, then the host.
   * - BIST start and live traffic
     - Traffic in flight completes and new accesses wait. The run starts once all memory enables have been low for a cycle. A host table access that reaches its table before the hold completes before the run, and a later one after it. Probe arrivals during the run are dropped while OPRs are still tracked, and fitting stays stopped until ``TABLES_VALID`` is set again.
   * - Host write of a configuration register and its use
     - The new value takes effect in the cycle after the write; an arrival or sweep in progress may see either value.
