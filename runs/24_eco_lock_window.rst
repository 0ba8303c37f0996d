=========================================
Run 24: lock window ECO on the 1.0 layout
=========================================

Release 1.1 makes the lock window follow the period (review finding
R6-6). The change went in as an ECO on the routed database of release 1.0
(run 22's build), with the 1.0 RTL, constraints and flow scripts untouched.
Four RTL forms of the window were taken through the ECO stages before one
met timing, kept the front end's latency and fitted the scan chains.

Netlist change
==============

Synthesis of a patched copy is not local: a one-line change moved the
structure of 14,048 of 69,402 register inputs, so no structural diff of the
two netlists finds the change. The layout tool's netlist change proves nets
of the new netlist equal to nets of the routed database and brings in only
the gates of the rest. With the released chains written into the new
netlist first (``eco/scan_netlist.tcl``) it changed 13 to 62 register
inputs, depending on the form below, and gave up on no net when the patched
copy was synthesized with the released script and constraints. A
synthesis with tighter constraints on the window's registers gave up on 2
or 3 nets and brought in up to 10,400 cells, so the ECO keeps the released
synthesis settings.

Forms of the window
===================

.. list-table::
   :header-rows: 1

   * - Form
     - Cells in / out
     - New flops
     - Setup after routing (own extraction)
     - Outcome
   * - W = RELATIVE x floor(P / 256) + ABSOLUTE in one cycle, limits compared
       with P +/- W in the next
     - 906 / 188
     - 0
     - -6.53 ns, -4.42 after repair of the new cells
     - The 8 x 16 multiplier and the 26-bit compare are 21 to 23 gates deep,
       placed among released cells. Dropped.
   * - W summed one RELATIVE bit a cycle in the OPR state, limits from
       registers only
     - 594 / 184
     - 4
     - +0.40 ns
     - Met, but every OPR took nine cycles more. Bench ``dr_stream`` then
       lost 7 arrivals in the merge (``MERGE_OVERFLOW`` 7, expected 0), and a
       write during the sum mixed old and new RELATIVE bits. Dropped.
   * - Limits of each spool formed after its accept, while R is divided
     - 1,129 / 86
     - 131
     - +0.43 ns
     - No added latency, but 131 new flops near the indexer cannot join the
       two or three chains that pass it within 1% of length: the longest new
       stitch was 1,132.6 um. Dropped.
   * - RELATIVE and ABSOLUTE read when the OPR is taken, W summed up to
       RELATIVE's highest set bit from registers only
     - 673 / 250
     - 11
     - +0.25 ns after the repair stage
     - Kept. An OPR takes as long as in 1.0 at RELATIVE = 0, two cycles more
       at the reset value.

Sign-off on the ECO layout
==========================

A first partial sign-off run (``--only logic,timing,layout,decks``) passed
equivalence, structure, crossings, frozen, placement, grid, antenna,
parasitics, electrical and corners, and missed setup by 0.053 ns on one
endpoint at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.053493 ns (at least 0),
      u_indexer.diff[34]$_DFFE_PP_/Q to u_indexer.decision[0]$_DFFE_PP_/D

The path is the released OPR compare, ending in the new gates of the
re-seed rule (RW-1), which the netlist change placed up to 0.3 mm from the
decision register and the repair reached through 120 to 160 fF buffers. Own
extraction read +0.25 ns there, at the nominal capacitance that sign-off
raises by 12% at its slow corner. The repair stage now aims at 0.45 ns on
the new cells.

The re-seed of an unlocked spool then moved from the decision register to
the OPR events, so the decision's cone is the released one again. With
that, a partial run passed setup in every mode and corner (run 25 is the
whole run).

Tests on the frozen RTL
=======================

The 1.1 test of the glitch at 60,000 rpm was run on the 1.0 RTL (``rtl/``)
with the 1.1 benches and cases, and fails there as it must. In the indexer
unit bench (``+window=window_glitch_60k``) the OPR 1,000 samples early lies
inside 1.0's reset tolerance of 4,096 samples, so 1.0 accepts it and then
rejects the true OPR::

    FAIL at 692977000: spool 0 OPR at sample 233500: indexer decides accept, model accept, specified glitch
    window_glitch_60k: decisions SAAAGA and SAAAA, 6 sweeps, 5120 passings numbered, 0 duplicate, 8 unmatched: 1028 checks failed
    203669 passed, 1028 failed

In the top bench, ``full_load`` carries the same glitch on spool 1 with
``LOCK_TOLERANCE`` at 0x030000, which 1.0 reads as an absolute tolerance of
196,608 samples::

    [2241847000] MISMATCH record 0: flag 1 overrun 0 stage 1 blade 0 order 9 ..., expected flag 0 overrun 0 stage 0 blade 0 order 3 ...
    [2395400000] MISMATCH counter 5 reads 6, expected 0
    ERROR: build/eco/src/tb/btt_tb.sv:867: BENCH FAIL full_load: 273 checks failed

On the patched RTL both pass. Five mutants of the window arithmetic (the
high byte of ABSOLUTE lost, RELATIVE bit 7 lost, P - W and P + W off by
one, P - W compared unsigned) are caught by the unit bench's window tests
but by none of the 12 bench runs that sign-off's mutant check uses.
