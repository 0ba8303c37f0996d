======================================================================
Run 33: the 1.2 spare ECO passes sign-off on the 1.1 database
======================================================================

``make spare-signoff SIGNOFF_FLAGS=--record`` ran in the working tree of
commit b75379b, which holds the 1.2 scripts, configuration and checks, on
the 1.1 ECO database of run 26, built on run 22's release database, which
run 29 reproduced. The notes and the sign-off order of commit f656743 were
written while it ran. It placed the 117 clusters and 48 spare flops of ``eco/spare_plan.txt``,
tied them, moved ten flops of chain 7 into six other chains, routed the
changed nets and signed the result off. The target ended with exit 0 after
4,188 s, 3,309 s of it in the sign-off run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 420 s
   PASS  slack        78 of 78 items passed, 711 s
   PASS  frozen       8 of 8 items passed, 790 s
           note: clock_tree: frozen.except allows 48 changes
           note: logic: frozen.except allows 73 changes
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  lvs          11 of 11 items passed, 2272 s
   PASS  gatesim      24 of 24 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3309 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS btt_top_spares: 30 passed; not applicable: rebuilt, levels, faults, record

Record was not applicable because this run wrote the first
``btt_top_spares`` rows of ``runs/signoff.csv``. The own checks on the 1.2
layout:

.. code-block:: text

   PASS utilization: 63.96% (cells 2688767 um2, macros 1239474 um2, core 6141635 um2)
   PASS chains: 16 chains of 1350 to 1353 flops, spread 0.22%
   PASS off_chain: 0 scan flops on no chain , 48 spare flops off the chains: spare_c004_flop ...
   PASS stitches: longest stitch 147.2 um, 0 over 200 um
   SCAN PASS: 42369 bits shifted through 16 chains, every cell in its place
   BIST PASS: 983 TCK cycles, 327 tdo bits as the SVF expects
   PASS ratio: idle 16.954 mW over full load 151.025 mW is 11.23% (limit below 15%)
   PASS count: 1383 spare instances, 1383 expected, 14647.7 um2
   PASS spread: largest 195.9 um (hold32726 to spare_c010), 0 of 158077 logic cells over 200 um
   PASS flop spread: largest 382.8 um (g_lane\[2\]...bracket_2\[31\] to spare_c040_flop), 0 over 400 um
   cluster_removed: FAIL spread: largest 379.5 um (rebuffer17531 to spare_c072), 2243 of 158077 logic cells over 200 um
   input_open: FAIL inputs: 2112 spare input pins on 282 tie nets, 1 fault
   Verdict: EQUIVALENT (synthesized and final 1.2 netlists against the patched RTL)

The two FAIL lines are the pool check on its bad copies, as required. The
chain check also failed, as it must, on a copy of the 1.2 chain file with
one flop of chain 0 left out (``off_chain`` and ``chain_order``).

Re-stitch and setup
===================

The first layout of the stage moved chain 7's flops with only the hold of
the new capture flops as a condition. The flow's own timing then read
+0.14 ns at the worst ``clk`` endpoint where 1.1 read +0.30 ns. The path
started at ``u_indexer.front_state[0]``, whose Q net also drove the scan
input of the next flop on chain 7. The move gave that net to a flop farther
away, and its load rose from 0.122 to 0.174 pF, with 0.23 ns more delay at
the flop's output. Each move now also asks for 0.6 ns of setup at the
driver of every net that changes its scan load, and every flop takes part
in one move at most, so that the timing read before any edit holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold condition only
     - Hold and driver setup
   * - Flow's worst ``clk`` setup after the stage (1.1: +0.30 ns)
     - +0.14 ns (``u_indexer.product_low[41]``)
     - +0.30 ns
   * - Worst hold of the moved scan inputs
     - +0.096 ns
     - +0.096 ns
   * - Sign-off setup and hold at slow and fast
     - not run
     - +0.065 ns, +0.025 ns (1.1: +0.065, +0.024)

The plan itself went through two forms before this one. The first had twelve
gates and a MUX2 a cluster and would have taken 16,800 um2, 64.0% of the
core. The second placed flops for a reach of 390 um and left 15 logic cells
over 400 um once the legalizer had moved two flops 50 um. The committed plan
has nine gates a cluster, plans the flops for 365 um, and keeps flops where
the 40 um square around them is below 55% standard-cell area.

Not run: the kit's extra DRC rules on the 1.2 layout (see the README).
