=================
Integration notes
=================

``btt_top`` is one flat hard block of about 141,000 synthesized cells and
14 SRAMs in IHP SG13G2, 3,054.24 x 2,290.68 um, with 369 signal pins, its
own supply grid up to TopMetal1 and nothing on TopMetal2. These notes give
what the chip must provide around it and what it can rely on. Ports and
registers are specified in the interface note, behaviour in the
specification.

Measured figures come from run 41, ``make signoff`` from a clean checkout
of commit b98d993: its routed layout, sign-off's extracted parasitics and
its whole sign-off run. Run 45, from commit 8eaf23b with one repair round,
built the same routed DEF and recorded the same sign-off figures.

Pins
====

Every signal pin sits on the die edge. Pins on the west and east edges are
Metal3 shapes of 0.72 x 0.2 um, and pins on the south edge are Metal2 shapes
of 0.2 x 0.72 um. The north edge has no signal pin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - Metal3
     - ``adc_data[179:0]`` in channel order, channel 0 at the top; ``adc_valid``, ``clk``, ``rst_n`` at mid-height
     - y 26.0 to 2,265.1; ``clk`` at y 1,145.3
   * - east
     - Metal3
     - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - y 1,242.8 to 2,061.8
   * - east
     - Metal3
     - ``hclk``, ``hrst_n``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - y 112.1 to 1,157.9; ``hclk`` at y 1,157.9
   * - south
     - Metal2
     - ``scan_in[15:0]``, ``scan_out[15:0]``, each under its chain's first or last flop
     - x 25.9 to 2,902.1
   * - south
     - Metal2
     - ``scan_en``, ``test_mode``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - x 1,497.1 to 1,557.6; ``tck`` at x 1,517.3

The block routes signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1, and its abstract blocks every layer up to TopMetal1. The chip may
cross the block on TopMetal2 only.

Supplies
========

The grid is Metal1 followpins, TopMetal1 straps of 10 um at a 60 um pitch
over the whole core, Metal5 straps over the SRAMs and the logic, and a ring
for each rail. The ring's sides along the north and south edges are 28 um
Metal5 collectors under the TopMetal1 straps, and its sides along the west
and east edges are 4 um TopMetal1.
The chip feeds each rail from its TopMetal2 straps through TopVia2 at six
taps, three over the south edge and three over the north edge, each on the
rail's TopMetal1 strap nearest to x = W/6, W/2 and 5W/6.

.. list-table::
   :header-rows: 1

   * - Rail
     - x of the taps (um)
     - y of the taps, south and north (um)
   * - VDD
     - 520.0, 1,540.0, 2,560.0
     - 5.26, 2,285.42
   * - VSS
     - 490.0, 1,510.0, 2,530.0
     - 5.26, 2,285.42

The taps of the two rails lie at the same y, 30 um apart in x, so a
TopMetal2 line running east to west along an edge would join VDD to VSS.
The chip reaches the taps with lines or stubs running north to south. The
kit's rule TM2.bR asks for 5 um between TopMetal2 lines that are wider than
5 um and run side by side for over 50 um. A pair of such lines centred on a
VDD and a VSS tap can therefore be at most 25 um wide each. The block draws
no TopMetal2, so the rule binds only the chip's own straps and rings.

Static IR drop
--------------

Sign-off measures the static drop inside the block, from the taps to every
cell, at the power of the full-load bench run at the typical corner. Static
drop scales with current, so the drop at 1.25 times full load follows
directly.

The full-load power of run 41 is 185.9 mW, about 155 mA on each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Full load
     - 1.25 x full load
     - Left to the chip at 1.25 x full load
   * - VDD
     - 1.27% (15.2 mV)
     - 1.59% (19.0 mV)
     - 0.41% (5.0 mV)
   * - VSS
     - 1.14% (13.6 mV)
     - 1.42% (17.0 mV)
     - 0.58% (7.0 mV)

The limit of 2% of 1.2 V at 1.25 times full load covers the whole path from
the chip's supply to the cells, and the drops of the two levels add. The
chip's own drop, from its supply to the six taps of each rail, must
therefore stay within what the block leaves of that limit.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Registers
   * - ``clk``
     - 6.4516 ns (155 MHz)
     - west
     - 22,315, and the 14 SRAMs on an early branch
   * - ``hclk``
     - 20 ns (50 MHz)
     - east
     - 85
   * - ``tck``
     - 40 ns (25 MHz)
     - south
     - 256

The three clocks are asynchronous to each other in functional mode, in
capture and in BIST. Each has its own tree from its pin. The hclk and tck
trees start with delay cells, so that their registers see the clock about
when those of clk do, which shift needs.

Insertion delay
---------------

Port budgets count from the mean clock arrival at the block's registers, so
the chip can time a port against its clock pin plus the mean of its corner.
Sign-off takes that mean over every clock pin of the clock, lockup latches
included, with the 5% derates in place. The SRAM clock pins are not in it,
because they hang on an early branch of the ``clk`` tree, ahead of their
read registers on purpose. Run 41 gives these means:

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk``
     - 22,391
     - 2.542 ns
     - 1.643 ns
     - 1.124 ns
   * - ``hclk``
     - 100
     - 2.423 ns
     - 1.535 ns
     - 1.049 ns
   * - ``tck``
     - 317
     - 2.411 ns
     - 1.555 ns
     - 1.067 ns

The spread of the tree comes from ``make check-insertion``
(``checks/insertion_delay.tcl``), which measures the latency from the clock
pin to every register clock pin on the layout of run 41, with sign-off's
extracted parasitics and the functional constraints, and without the
derates. The SRAM clock pins are listed apart.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Pins
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
   * - slow (1.08 V, 125 C)
     - ``clk`` registers
     - 22,315
     - 2.282
     - 2.542
     - 2.853
   * - slow
     - ``clk`` SRAMs
     - 14
     - 0.848
     - 1.162
     - 1.759
   * - slow
     - ``hclk`` registers
     - 85
     - 2.421
     - 2.430
     - 2.436
   * - slow
     - ``tck`` registers
     - 256
     - 2.348
     - 2.414
     - 2.477
   * - fast (1.32 V, -40 C)
     - ``clk`` registers
     - 22,315
     - 0.991
     - 1.124
     - 1.330
   * - fast
     - ``clk`` SRAMs
     - 14
     - 0.369
     - 0.531
     - 0.824
   * - fast
     - ``hclk`` registers
     - 85
     - 1.047
     - 1.053
     - 1.058
   * - fast
     - ``tck`` registers
     - 256
     - 1.035
     - 1.067
     - 1.113

Clock pin skew in shift
-----------------------

In shift the chip drives ``clk``, ``hclk`` and ``tck`` from its one scan
clock through three of its own paths, to pins on three edges. The block
tolerates up to 0.5 ns between any two of these pins, in either direction,
and the shift constraints carry it as inter-clock uncertainty on top of
each clock's own (0.2 ns setup, 0.05 ns hold).

The shift report of run 45 (``make shift-report``) shows where the figure
binds, with the 0.5 ns in place:

- Setup is far from binding. At a 40 ns shift period every register path
  keeps at least 13.62 ns of setup slack at the slow corner. The worst shift
  setup slack, 4.27 ns, is on ``tdo`` against its 15 ns budget.
- A lockup latch holds a bit for the next domain until the launching clock
  falls, so a chain that changes domain has about half a period of hold
  margin against the skew.
- Hold binds where a path leaves one clock and is captured by another on
  the same edge. There are three such endpoints, on chains 2 and 9, where
  a lockup latch sits beside a falling-edge TAP flop and opens on the
  capture edge (``u_tap.tdo`` and ``u_tap.instruction[0]`` after ``clk``
  latches, one indexer flop after a ``tck`` latch). At the fast corner they
  keep 0.149 to 0.191 ns of hold slack with the skew in place, so the
  layout as built tolerates 0.64 ns.
- We leave the chip 0.5 ns, which a balanced scan clock at 25 MHz can keep
  across a 3 mm block with margin.

The functional crossings between the clocks end on D pins of scan flops,
which ``scan_en`` deselects in shift, so the shift constraints leave hold
from registers to those pins out (the scan shift simulation shows that
every chain cell takes its scan input). Shift hold is met at every corner,
with +0.059 ns at fast as the worst, on the input ``reg_wdata[13]`` at its
zero-delay budget. The hold buffers take 0.78% of the standard-cell area.

Resets
======

Each reset is active low and may be asserted at any time, asynchronously.
Releases are synchronized inside the block in the reset's own domain, so
the chip needs no reset synchronizer. ``trst_n`` resets the TAP directly,
without a synchronizer, to stay in step with the chip's other TAPs. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 40 ns (two ``hclk`` periods)
     - all ``clk`` logic and the configuration; ``reg_ack`` is held low. SRAM contents are kept, ``TABLES_VALID`` is cleared.
   * - ``hrst_n``
     - 40 ns
     - the host half of the register port
   * - ``trst_n``
     - 80 ns (two ``tck`` periods)
     - the TAP; a BIST run in progress completes

``test_mode`` bypasses the reset synchronizers, so in shift and capture the
resets act straight from their pins. They must be held high during shift.

Port budgets
============

Budgets are the chip's share of each path, counted from the mean clock
arrival at the block's registers. Inputs are driven by an sg13g2_buf_4 and
outputs see 20 fF in the block's own timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (chip's share)
     - Output delay (chip's share)
   * - ``adc_data``, ``adc_valid``
     - ``clk``
     - 0 to 3.2 ns
     -
   * - ``res_data``, ``res_valid``, ``res_ready``
     - ``clk``
     - 0 to 2.6 ns
     - 0 to 2.6 ns
   * - ``reg_*``
     - ``hclk``
     - 0 to 8 ns
     - 0 to 8 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 0 to 20 ns
     - 0 to 15 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - 0 to 20 ns
     - 0 to 20 ns

``tdo`` is launched on the falling edge of ``tck`` and taken by the next TAP
on the rising edge, so its path has half a period. The block takes 5 ns of
it and leaves 15 ns to the chip, in every mode. In shift every other port
has 20 ns in and out against the 40 ns scan clock.
Resets are asynchronous inputs, and each is bounded inside the block by one
period of the clock whose registers it resets.

Timing exceptions
=================

The hand-off constraints carry the block's exceptions, one file per mode,
each with its written reason beside it, and the chip's timing should take
them over as they stand. The block has no multicycle path, clock group,
disabled arc or generated clock. The clock pin skew of shift is added as
inter-clock uncertainty (see Clock pin skew in shift) and cuts no path.
Endpoint counts are sign-off's at the slow corner, from run 38, and those of
the lockup latches from run 41. Run 41 has the same synthesized netlist and
28 fewer lockup latches, and sign-off counts 48,808 excepted endpoints in
all against 49,144 in run 38. The other counts were not taken again.

.. list-table::
   :header-rows: 1
   :widths: 12 28 25 35

   * - Modes
     - Exception
     - Covers
     - Reason
   * - all
     - ``set_case_analysis`` on ``scan_en``, 1 in shift and 0 in the others
     - ``scan_en`` and its fanout (scan muxes, clock gate test enables, SRAM enables)
     - Shift takes every scan input. The other modes keep shift off, and capture takes the functional inputs at speed.
   * - all
     - ``set_case_analysis`` on ``test_mode``, 1 in shift and capture, 0 in func and mbist
     - the reset synchronizer bypass
     - In shift and capture the resets come straight from their pins, and shift holds them inactive. Func and mbist take them through their synchronizers.
   * - func, capture, mbist
     - ``set_max_delay 6.4516 -ignore_clock_latency`` between ``clk`` and ``hclk``, both ways
     - the register port crossing, 54 ``hclk`` and 67 ``clk`` endpoints
     - A qualified crossing. Address and data have no reset and stay still, through a host reset too, while request and acknowledge pass two-flop synchronizers, and the bound keeps the bits of a word together.
   * - func, capture, mbist
     - ``set_false_path -hold`` between ``clk`` and ``hclk``, both ways
     - the same endpoints
     - The clocks are asynchronous, so there is no hold relation.
   * - func, capture, mbist
     - ``set_max_delay 6.4516 -ignore_clock_latency`` between ``clk`` and ``tck``, both ways
     - the BIST handshake and result crossing, 300 ``tck`` and 70 ``clk`` endpoints
     - BIST start and done are level handshakes through synchronizers, and signatures and status are read only after done has been synchronized.
   * - func, capture, mbist
     - ``set_false_path -hold`` between ``clk`` and ``tck``, both ways
     - the same endpoints
     - The clocks are asynchronous, so there is no hold relation.
   * - func, capture, mbist
     - ``set_max_delay 6.4516 -ignore_clock_latency -through scan_lockup_*/Q``
     - the scan data pins after the 152 lockup latches, 152 pins
     - The scan data pin after a lockup latch is checked whatever ``scan_en`` says. Outside shift such a path crosses asynchronous clocks and carries nothing, so it is bounded like the other crossings.
   * - func, capture, mbist
     - ``set_false_path -hold -through scan_lockup_*/Q``
     - the same pins
     - No hold relation between asynchronous clocks. Shift times these paths with the clocks in step.
   * - func, capture, mbist
     - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (6.4516 ns to ``clk``, 20 ns to ``hclk``), ``hrst_n`` (20 ns) and ``trst_n`` (40 ns)
     - 2, 2, 3 and 256 endpoints in func and mbist (the synchronizers and the TAP), 5,076, 38, 38 and 256 in capture (every reset pin)
     - Reset pins are asynchronous to every clock. Each path is bounded by one period of the clock whose registers it resets.
   * - func, capture, mbist
     - ``set_false_path -hold`` from ``rst_n``, ``hrst_n`` and ``trst_n``
     - 263 endpoints in func and mbist, 5,372 in capture
     - Reset assertion has no hold relation to any clock.
   * - func, capture, mbist
     - ``set_max_delay 40.0`` from ``scan_in[*]``
     - 16 scan data pins
     - A scan input reaches only scan data pins, which these modes never read, and their setup belongs to shift at 40 ns. Hold stays timed, so the repair covers the shift edge too.
   * - func, capture, mbist
     - ``set_false_path -to scan_out[*]``
     - the 16 scan output ports
     - Scan outputs carry nothing outside shift, where they are timed at 40 ns.
   * - shift
     - ``set_false_path -hold`` from every register to the D pins of the scan flops
     - 22,446 D pins
     - ``scan_en`` selects the scan input, so D is not sampled. This leaves the 0.5 ns pin skew to the scan paths alone, and ports keep their hold checks.
   * - shift
     - ``set_max_delay 40.0 -ignore_clock_latency`` from ``rst_n``, ``hrst_n`` and ``trst_n``
     - 5,372 reset pins
     - The resets are asynchronous to the scan clock and held inactive while it runs. Each is bounded by one shift period.
   * - shift
     - ``set_false_path -hold`` from ``rst_n``, ``hrst_n`` and ``trst_n``
     - the same pins
     - Reset assertion has no hold relation to the scan clock.

Sign-off counts 28 exceptions, case analysis included. It finds a reason
for each, paths under each and no blanket exception. It counts an endpoint
once for every exception that reaches it, so an endpoint under both a
bound and a hold cut counts twice.

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints under an exception
     - Timed endpoints
   * - func
     - 1,900
     - 53,729
   * - shift
     - 33,190
     - 51,228
   * - capture
     - 12,154
     - 53,728
   * - mbist
     - 1,900
     - 53,729
   * - all modes
     - 49,144
     - 212,414

Sign-off cannot prove the shift hold cut to the D pins where it lies inside
one clock, so that cut rests on the scan shift simulation of the routed
netlist, which moves every chain cell through its scan input.

Test access
===========

TAP
---

The TAP is an IEEE 1149.1 controller without boundary scan, which belongs
to the chip. The chip puts it in its daisy chain between its other TAPs.
``tdo`` is driven by a flop on the falling edge of ``tck``, as IEEE 1149.1
requires, and is low outside Shift-IR and Shift-DR. The flop loads bit 0 of
the selected register half a cycle before the rising edge that shifts it
out, so every register has its standard length. The next TAP in the chain
samples it at that rising edge, and the chip needs no retiming at the
package pin.

The instruction register is 4 bits long and captures 0b0001. IDCODE is
selected after reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
     - Length
   * - 0x1
     - IDCODE
     - 0x1B770001; the manufacturer field is the chip's to assign
     - 32
   * - 0x8
     - MBIST_CTRL
     - capture {fail[13:0], done, start}; update takes ``start`` from bit 0
     - 16
   * - 0x9
     - MBIST_SIG
     - the 14 signatures, SRAM 0 in bits 15:0; all zero unless done
     - 224
   * - 0xA
     - STATUS
     - {24'b0, status[7:0]} as in the STATUS register
     - 32
   * - 0xF and every other code
     - BYPASS
     - 0
     - 1

Scan
----

Every flop is on one of 16 chains from ``scan_in[k]`` to ``scan_out[k]``,
1,416 flops each and 22,656 in all, with 152 lockup latches where a chain
changes clock domain. The chain definitions come with the netlist. The six
falling-edge TAP flops sit on chains 1, 2 and 9. Where such a flop follows a
rising-edge ``tck`` flop it takes its bit in the same cycle, and where it
lies between the lockup latches at which a chain enters and leaves ``tck``
the latch after it adds a cycle. Chain 1 therefore shifts in 1,414 cycles,
chain 2 in 1,417 and every other chain in 1,416. A full load or unload takes
1,417 shift cycles (56.68 us). The spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Shift cycles
     - Clocks
   * - 0
     - 1,416
     - 0
     - 1,416
     - ``clk``
   * - 1
     - 1,416
     - 8
     - 1,414
     - ``clk``, ``tck``
   * - 2
     - 1,416
     - 6
     - 1,417
     - ``clk``, ``tck``, ``hclk``
   * - 3
     - 1,416
     - 0
     - 1,416
     - ``clk``
   * - 4
     - 1,416
     - 8
     - 1,416
     - ``clk``, ``hclk``
   * - 5
     - 1,416
     - 14
     - 1,416
     - ``clk``, ``tck``
   * - 6
     - 1,416
     - 2
     - 1,416
     - ``clk``, ``tck``
   * - 7
     - 1,416
     - 20
     - 1,416
     - ``clk``, ``tck``
   * - 8
     - 1,416
     - 34
     - 1,416
     - ``clk``, ``tck``, ``hclk``
   * - 9
     - 1,416
     - 16
     - 1,416
     - ``clk``, ``hclk``, ``tck``
   * - 10
     - 1,416
     - 44
     - 1,416
     - ``clk``, ``tck``
   * - 11
     - 1,416
     - 0
     - 1,416
     - ``clk``
   * - 12
     - 1,416
     - 0
     - 1,416
     - ``clk``
   * - 13
     - 1,416
     - 0
     - 1,416
     - ``clk``
   * - 14
     - 1,416
     - 0
     - 1,416
     - ``clk``
   * - 15
     - 1,416
     - 0
     - 1,416
     - ``clk``

The test pins are set as below in each step.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - shift
     - 1
     - 1
     - ``clk``, ``hclk`` and ``tck`` from one scan clock, 40 ns period, pins within 0.5 ns of each other; ``rst_n``, ``hrst_n``, ``trst_n`` high
   * - capture
     - 1
     - 0
     - each clock at its functional period; the domains stay asynchronous
   * - functional and BIST
     - 0
     - 0
     - functional clocks

In shift ``scan_en`` also holds both memory enables of every SRAM low, so
shifting never writes an SRAM. Every clock gate's test enable is
``scan_en``, so all gates are open in shift and their scanned enables act
in capture.

Memory BIST
-----------

A run tests all 14 SRAMs at once with March C- through their BIST ports at
155 MHz. The steps below count TCK cycles from Run-Test/Idle, with the
bench's state sequences (an instruction scan takes 10 TCK, a data scan of n
bits n + 5).

.. list-table::
   :header-rows: 1

   * - Step
     - TAP access
     - TCK cycles
   * - select MBIST_CTRL
     - IR scan of 0x8
     - 10
   * - start
     - DR scan with ``start`` (bit 0) set
     - 21
   * - wait for the run
     - none; about 2,570 ``clk`` cycles (16.6 us), of which 2,560 are March C- on the 256-word macros
     - about 415
   * - poll for ``done`` (bit 1) and read the fail flags (bits 15:2)
     - DR scan with ``start`` still set, repeated until ``done`` reads 1
     - 21 a poll
   * - read the signatures
     - IR scan of 0x9, DR scan of 224 bits
     - 239
   * - end the handshake
     - IR scan of 0x8, DR scan with ``start`` clear
     - 31

A run with one poll takes about 740 TCK cycles (30 us). The wait assumes
that the block is idle, as on a tester. Otherwise the quiesce before BIST
lets the fit sequencer finish the sweep in progress and start no other, and
a sweep queued for the other stage is dropped after the run, so at most one
sweep of one stage delays the run. A sweep of 128 blades takes
128 x 256 / 4 = 8,192 cycles at the 4 lanes built, plus its fetch and
pipeline. The full-load bench of run 41 measures 16,451 cycles
(``fit_cycles``) for a pair of sweeps, one of each stage, of which the
second alone takes at least 8,192. The wait can therefore grow by up to
16,451 - 8,192 = 8,259 ``clk`` cycles (53.3 us, about 1,330 TCK). Polling
for ``done`` covers it, but the fixed wait of the SVF does not.

A run passes when every fail flag is 0 and each signature equals its word
in ``mbist_signatures.hex``. March C- leaves every table cleared, so the
host must reload the coefficients and blade angles and set
``TABLES_VALID`` before fitting resumes.

Estimates
=========

These figures rest on a model that is abstract or typical only, and are
estimates:

- Power (185.9 mW at full load, standard-cell idle power 10.65% of the
  standard cells' full-load power) is at the typical corner only, and the
  SRAMs' share (30.7 mW) comes from their typical Liberty tables.
- The IR drop takes the SRAMs' current at their LEF supply pins. The drop
  inside each macro's own grid is not in the figure.
- The BIST signatures and the netlist BIST run use the kit's behavioural
  SRAM model, not the array.
- The BIST run time is counted from the RTL's sequence and was not measured
  on the netlist as a whole procedure.
- SRAM timing comes from the kit's Liberty, whose fast corner is at -55 C
  against -40 C for the cells.

Sign-off and limits
===================

The whole sign-off run of this layout (run 41) ended SIGNOFF OPEN: 28
checks passed, and the ``sdc`` check stands open on the output budget of
``tdo`` alone (see Port budgets), so the block is not signed off. The item
stands in ``signoff/pending``.

- The extra DRC rules of the kit are left out, as a release does above
  10,000 cells.
- The scan chain file and the BIST patterns were read only by our own
  converters for the netlist simulations, not by a pattern tool or a
  tester.
- The chip's side is outside our sign-off: its TopMetal2 straps and their
  spacing, its share of the drop, and the balance of its scan clock at the
  three pins.

Hand-off views
==============

``make handoff`` builds every view from the routed layout into
``build/handoff``. It also writes ``MANIFEST``, which lists each file with
its corner or mode, size and SHA-256, the commit that built it and whether
the tree was clean. The target fails if a view is missing.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner or mode
   * - ``btt_top.odb``
     - routed database, in the router's own format
     - all
   * - ``btt_top.def``
     - routed layout with a SCANCHAINS section
     - all
   * - ``btt_top.gds``
     - layout, merged with the kit's cells and SRAMs
     - all
   * - ``btt_top.lef``
     - abstract, pins and obstructions Metal1 to TopMetal1
     - all
   * - ``btt_top.v``
     - routed netlist with scan, without fill cells
     - all
   * - ``btt_top_lvs.v``
     - the same netlist with supply pins on every cell and SRAM, for LVS
     - all
   * - ``btt_top_slow.lib``, ``btt_top_slow.spef``
     - timing model, parasitics
     - slow (1.08 V, 125 C)
   * - ``btt_top_typ.lib``, ``btt_top_typ.spef``
     - timing model, parasitics
     - typical (1.20 V, 25 C)
   * - ``btt_top_fast.lib``, ``btt_top_fast.spef``
     - timing model, parasitics
     - fast (1.32 V, -40 C, SRAMs -55 C)
   * - ``btt_top_func.sdc``, ``btt_top_shift.sdc``, ``btt_top_capture.sdc``, ``btt_top_mbist.sdc``
     - constraints, one file per mode
     - func, scan shift, scan capture, MBIST
   * - ``btt_top.stil``
     - scan chains (IEEE 1450)
     - scan shift
   * - ``btt_top_mbist.svf``
     - memory BIST patterns with expected tdo
     - MBIST
   * - ``mbist_signatures.hex``
     - expected signature of each SRAM, from the reference model
     - MBIST
   * - ``btt_top_spare_cells.txt``
     - every spare cell with its type and place
     - all

Each timing model holds one corner. The parasitics are extracted from the
DEF with the kit's nominal rules, and the slow and fast files scale the
capacitance by 1.12 and 0.88 through their capacitance unit. The database
opens only in the router that wrote it, so other tools should read the DEF.

Scan chains
-----------

Each ScanChain in ``btt_top.stil`` gives its scan-in and scan-out port, its
shift length in cycles, its clocks and every element in shift order,
lockup latches included. Cell names are instance names of ``btt_top.v``,
where a dot is part of the name. A lockup latch after a rising-edge flop
adds no cycle, and nor does a falling-edge flop that follows a rising-edge
flop. A lockup latch after a falling-edge flop adds one, as on chains 0
and 5. The resulting shift lengths are those of the chain table under
Scan.

The ``load_unload`` procedure holds ``scan_en``, ``test_mode``, ``rst_n``,
``hrst_n`` and ``trst_n`` at 1. It pulses ``clk``, ``hclk`` and ``tck``
together on a 40 ns waveform. Inputs change at 0 ns, which is the clocks'
falling edge, the clocks rise at 20 ns and outputs are strobed at 10 ns.
``test_setup`` sets ``test_mode`` to 1 with ``scan_en`` low. The DEF's
SCANCHAINS section is written from the STIL file, with one partition per
chain so that no cell moves between chains.

Memory BIST patterns
--------------------

``btt_top_mbist.svf`` works through these steps:

- It resets the TAP through ``trst_n`` and checks the IDCODE, with the
  manufacturer field masked.
- It starts a run through ``MBIST_CTRL`` and waits 530 TCK (21.2 us) in
  Run-Test/Idle.
- It compares ``done`` and the 14 fail flags, the STATUS done bit and all
  14 signatures.
- It clears ``start`` and checks that ``done`` falls.

``clk`` and ``hclk`` must run, and ``rst_n`` and ``hrst_n`` must be
released, before the first TCK. The wait is long enough with ``clk`` down
to 124 MHz. For a slower ``clk`` the RUNTEST must grow in proportion.
HIR, TIR, HDR and TDR are 0 in the file, and the chip sets them for the
TAPs chained around this one.

Both test files are the ones simulated on the routed netlist.
``check-scan`` shifts every chain as the STIL file defines it and checks
each cell in its place. ``check-bist`` replays the SVF, and the SVF fails
when D0's read data is forced to a solid all-ones word. In run 41 the scan
check compared 41,345 shifted bits with no error. The SVF took 983 TCK
cycles (39.3 us), all 327 of its tdo bits matched, and 10 of them differed
with D0 forced.

Release 1.3
===========

Release 1.3 mends ten faults found at the ports of release 1.2, which the
design review lists, and is laid out from its RTL in one flow, spare cells
included. For the chip the changes against 1.2 are these:

- ``tdo`` comes from a flop on the falling edge of ``tck`` and changes only
  on that edge, as IEEE 1149.1 asks. Its output budget is 15 ns in every
  mode, against 20 ns in 1.2 (see Port budgets).
- Word 6 of each order's coefficient words carries the order's weight shift
  in bits 49:48, and the order's weights are at 2^(s-14) per bit (see the
  interface note). A 1.2 table has zero there, which is s = 0, so it keeps
  its meaning.
- The arrival merge holds one arrival for each of the 18 channels, served
  oldest first, where 1.2 held two snapshots. ``MERGE_OVERFLOW`` counts an
  arrival only when its own channel's buffer is still full.
- The die is 3,054.24 x 2,290.68 um, 4:3 as before and 6.2% larger than
  the 2,963.52 x 2,222.64 um of 1.2, so that the mended logic fills 62% of
  its core. The 369 signal pins keep their edges, layers and order and are
  placed by the same rules along the longer edges, so every position in the
  pin table has moved; the scan pins sit at the ends of their new chains.
  The supply taps are again on the straps nearest to x = W/6, W/2 and 5W/6
  (see Supplies), and the north taps have moved up with the edge.
- The chains are stitched anew on the 1.3 placement and hold 1,416 flops
  each, where 1.2 had 1,350 to 1,353, with 152 lockup latches. A full load
  or unload takes 1,417 shift cycles (56.68 us) instead of 1,353
  (54.12 us). The 1.3 STIL file and DEF give the new order.
- The spare cells are placed by the flow, between routing and the repair
  round, and are listed with their type and place in
  ``btt_top_spare_cells.txt`` as before. Run 41 has 123 clusters of nine
  gates, 53 of them with a spare flop, and 1,459 cells in all, tie cells
  included.

The other seven mends make the block do what the specification and the
interface note already said, and ask nothing new of the chip.

Releases 1.0 to 1.2 were built at commit 2af932f. Release 1.0 came from
the flow, 1.1 was an ECO on its routed database that changed the
indexer's lock window, and 1.2 an ECO on that of 1.1 that added spare cells
and rebalanced the scan chains. ``eco/`` keeps the 1.1 patches and ECO
stages, and the 1.2 stages other than the spare plan and placement, which
became the flow's spare stage; releases 1.1 and 1.2 build whole only at
that commit. The 1.3 layout does not use them.

Spare cells
-----------

Each cluster's members are named ``spare_cNNN_`` and their function
(``inv1``, ``inv2``, ``buf1``, ``buf4``, ``nand2``, ``nor2``, ``a21oi``,
``o21ai``, ``xnor2``, ``flop``), and its tie cells ``spare_cNNN_tie0`` to
``tie2`` drive nets of the same name with ``_net`` added. Every input is
tied low and every output is open. A spare flop's ``CLK`` and ``RESET_B``
are tied low, so it is off the clock tree and held in reset, and it is on
no scan chain. A metal-only fix cuts a spare's inputs from its tie net,
wires them and its output to the logic it mends, and reroutes those nets.
A fix that uses a spare flop must also join ``CLK`` to a leaf net of the
right clock gate with room for one more pin. The plan and its derivation
are in the spare cells note.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters of nine gates, of them with a spare flop
     - 123, 53
   * - Cells and area of the pool, tie cells included
     - 1,459, 15,578 um2
   * - Largest distance from a logic cell to a full cluster
     - 196.7 um (limit 200 um)
   * - Largest distance from a logic cell to a spare flop
     - 372.4 um (limit 400 um)
   * - Full clusters within 200 um of a register, fewest and median
     - 1 and 1 to 2, by unit

