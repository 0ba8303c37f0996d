=================
Integration notes
=================

``btt_top`` is one flat hard block with 369 signal pins, its own supply grid
up to TopMetal1 and no TopMetal2. This note lists what the chip must provide
and what it gets back. The port list and the register map are in the
interface note, the behaviour in the specification.

Hand-off views
==============

``make handoff`` builds every view from the committed sources into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``btt_top.gds`` (merged with the kit's cells and SRAMs), ``btt_top.def``
   * - Abstract
     - ``btt_top.lef`` (pins, obstructions Metal1 to TopMetal1)
   * - Timing
     - ``btt_top_slow.lib``, ``btt_top_typ.lib``, ``btt_top_fast.lib``, one session a corner
   * - Netlist
     - ``btt_top.v`` (routed, with scan), ``btt_top_chains.txt`` (scan chains in shift order)
   * - Parasitics
     - ``btt_top_slow.spef``, ``btt_top_fast.spef``
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
   * - Test
     - ``mbist_signatures.hex`` (expected signature of each SRAM)

Clocks and resets
=================

- ``clk`` (155 MHz) enters on the west edge, ``hclk`` (50 MHz) on the east
  edge and ``tck`` (25 MHz) on the south edge. The three are asynchronous.
- In scan shift the chip drives all three clock pins from its scan clock
  with one 40 ns waveform. In capture each clock runs at its own period.
- Each reset is active low and may be asserted at any time. Releases are
  synchronized inside the block, so the chip needs no reset synchronizer.
  The minimum low times are in the specification.
- ``test_mode`` must be 1 during scan shift and capture and 0 otherwise.

Test access
===========

- Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``, all on the
  south edge. The chain definitions come with the netlist. A lockup latch
  sits wherever a chain changes clock domain, so the chains shift correctly
  with all three clocks in step.
- The TAP is a standard IEEE 1149.1 slave without boundary scan. The chip
  daisy-chains ``tdi`` and ``tdo`` with its other TAPs and gives ``tdo`` its
  falling-edge change at the package pin. ``trst_n`` resets the TAP
  directly.
- A BIST run is started and read through the TAP. The expected signatures
  are in the specification and in ``mbist_signatures.hex``.

Power
=====

- The block's grid is Metal1 rails, vertical TopMetal1 straps 10 um wide
  at a 60 um pitch, Metal5 straps over the SRAMs, and a ring whose north
  and south sides are 28 um Metal5 collectors under 4 um TopMetal1. The
  chip feeds each rail from its TopMetal2 straps at six taps, three over
  the north edge and three over the south edge, each on the rail's
  TopMetal1 strap nearest to x = W/6, W/2 and 5W/6:

  .. list-table::
     :header-rows: 1

     * - Rail
       - x of the taps (um)
       - y, south and north (um)
     * - VDD
       - 520.0, 1480.0, 2440.0
       - 5.26, 2217.38
     * - VSS
       - 490.0, 1510.0, 2470.0
       - 5.26, 2217.38

- TopMetal2 belongs to the chip. The block draws nothing on it, so the
  chip's straps may cross anywhere, keeping the kit's TM2 spacing to each
  other.
- The static IR drop inside the block is at most 1.6% at full load, which
  is 2% at 1.25 times full load. The chip's share of the drop comes on top.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Inside the block
   * - ``adc_data``, ``adc_valid``
     - clk
     - input register at the west edge; 3.2 ns of the period is the chip's
   * - ``res_data``, ``res_valid``, ``res_ready``
     - clk
     - registers at the east edge; 2.6 ns in and out are the chip's
   * - ``reg_*``
     - hclk
     - 8 ns in and out are the chip's
   * - scan and JTAG pins
     - their clock
     - 20 ns in and out are the chip's
