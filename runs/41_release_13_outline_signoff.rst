===========================================================
Run 41: whole sign-off of release 1.3 in the 606-row die
===========================================================

Run 41 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit b98d993 with ``build/`` empty and an empty ``HOME``, 8 threads. It
ran synthesis, the layout of run 40, the hand-off views, the whole
sign-off run with the netlist activity and the scan and BIST pattern
checks, every own check and both equivalence proofs, and ended with exit
0 after 9,152 s. Its routed DEF is byte for byte the one of the trial
(run 40), so the placed-layout figures of run 40 stand for it.

.. code-block:: text

   OPEN  sdc          36 of 40 items passed, 3198 s
           fail output_delay/func: tdo: [0, 15] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 20)
   SIGNOFF OPEN btt_top (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

The four ``output_delay`` items of ``tdo`` (one for each mode) are the
rows in ``signoff/pending``. Nothing else failed, and the floorplan check
no longer reports the utilization as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41 (606-row die)
     - Runs 38 and 39 (release 1.2 die)
   * - Die, core (um)
     - 3,054.24 x 2,290.68, 3,023.52 x 2,162.16
     - 2,963.52 x 2,222.64, 2,932.8 x 2,094.12
   * - Utilization after placement, routed
     - 59.62%, 61.75%
     - 63.53%, 65.48%
   * - Setup WNS at slow, every mode
     - +0.091 ns (``u_sequencer.fetch_state[2]`` to ``u_store.ram_ren[0]``)
     - +0.152 ns
   * - Hold WNS
     - +0.059 ns (``reg_wdata[13]`` at fast)
     - +0.030 ns
   * - Wire length, vias
     - 9.65 m, 1,255,413
     - 9.70 m, 1,263,692
   * - Full-load power (typical)
     - 185.9 mW
     - 186.3 mW
   * - Idle standard-cell power over full load
     - 10.65% (16.64 of 156.25 mW)
     - 10.71%
   * - Static IR drop, VDD and VSS
     - 1.27% (15.2 mV), 1.14% (13.6 mV)
     - 1.15% (13.8 mV) on the worse rail
   * - Port skew, mean ``clk`` arrival at slow
     - 0.26 ns, 2.542 ns
     - 0.23 ns, 2.688 ns
   * - Timed endpoints, endpoints under exceptions
     - 212,302, 48,808
     - 212,414, 49,144
   * - Scan chains
     - 16 of 1,416 flops, 152 lockup latches, longest stitch 137.2 um
     - 16 of 1,416 flops, 180 lockup latches, 147.0 um
   * - Hold buffers
     - 2,232 (0.78%)
     - 834 (0.34%)
   * - Spare pool
     - 123 clusters, 53 flops, 1,459 cells; 196.7 and 372.4 um at most
     - 117 clusters, 51 flops, 1,389 cells; 196.8 and 381.1 um

The synthesized netlist, ``fit_cycles`` (16,451), coverage (98.7% of
lines, 98.4% of branches) and the mutant draw are those of run 38. The
draw ran with the bench of the head, which checks ``TABLES_VALID`` during a
BIST run, and caught 28 of 30 and 17 of 20 mutants, with the same five
survivors (4, 9, 96, 106 and 108). Gate simulation passed 24 of 24 items.

The own checks all passed: the routed floorplan check (outline 4:3,
utilization 61.75%, macros, keep-outs, pins, layers, chains, stitches and
lockups), x-propagation after reset, the scan shift of 41,345 bits by the
hand-off STIL file, the netlist BIST by the hand-off SVF (983 TCK cycles,
327 tdo bits, and 10 of them wrong with D0 forced), TopMetal2 (none drawn),
the power ratio, the scan inputs in func, capture and mbist, the insertion
delays and the spare pool, which failed on its two bad copies. The
equivalence proofs found the synthesized and the routed netlist
EQUIVALENT to the RTL.

The integration notes take their figures from this run. The shift-skew
figures there (three endpoints where a lockup latch beside a falling-edge
TAP flop opens on the capture edge, 0.149 to 0.191 ns of hold slack at
fast with the 0.5 ns in place) come from OpenSTA on the routed netlist
with sign-off's fast parasitics and the shift constraints, reporting hold
between each pair of clocks. The per-clock lockup counts (76 ``clk``, 15
``hclk``, 61 ``tck``) come from the same session with the functional
constraints. Neither script is kept in the tree.

Not run: the extra DRC rules of the kit and the release bars, since an
item is open.
