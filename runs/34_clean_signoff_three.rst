=======================================================================
Run 34: clean build of 1.0, 1.1 and 1.2 at f656743, all three pass
=======================================================================

``make signoff`` ran in a fresh clone of commit f656743 with ``build/``
empty and an empty HOME. It rebuilt release 1.0 from synthesis to GDS,
repeated the ECO round on sign-off's extraction and built the hand-off
views, and then started the 1.0 sign-off beside the preparation of the 1.1
ECO. The two makes of that step both walked the release's stage digests
and wrote ``build/flow/digests/synth`` at the same moment. The ECO's make
stopped (``mv: cannot stat 'build/flow/digests/synth.new'``), and the
sign-off's make synthesized 1.0 again, to a netlist equal to the first.
The layout was not touched, since the digest's content had not changed.
The 1.0 sign-off went on and passed, and ``make signoff`` then ended with
exit 2 after 1 h 17 min.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  gatesim      24 of 24 items passed, 3166 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit 4f46593 builds the ECO layouts one at a time before any step that
runs side by side, and the makes beside a sign-off now take the finished
layouts as they are. The same build was finished by running the remaining
steps of that order by hand, in the clone at f656743, whose Makefile has
every target they need:

.. list-table::
   :header-rows: 1

   * - Step, as 4f46593 orders it
     - Started
     - Ended
   * - ``make signoff`` of f656743 up to and with the 1.0 sign-off
     - 00:57
     - 02:15 (exit 2)
   * - ``make eco-frozen``, ``make spare-frozen`` (the two ECO layouts, one at a time), beside the 1.0 sign-off
     - 01:35
     - 01:42
   * - ``make eco-prepare``, ``make spare-prepare`` (hand-off views and the spare plan, compared), beside the 1.0 sign-off
     - 01:52
     - 02:03
   * - ``make -j2 signoff-release-checks eco-signoff-run``
     - 02:15
     - 03:07
   * - ``make -j2 signoff-eco-checks spare-signoff-run``
     - 03:07
     - 04:02
   * - the 1.2 own checks with ``check-spares``, and its equivalence proof
     - 04:02
     - 04:09

The two ECO layouts were built while the 1.0 sign-off ran, by hand and
after the sign-off's make had passed its digests. Memory then peaked at
43.2 GB of 48.3 GB, which is why 4f46593 builds them before the sign-off
starts. The regenerated [frozen] tables of both ECOs and the spare plan
were equal to the committed files.

A clean ``make signoff`` of 4f46593 in one command has not been run, so
the issue's condition for release 1.2 is not met in full. Every layout,
hand-off view, sign-off run and own check of this run comes from the clean
checkout of f656743.

All three configurations passed, each with its record check equal to the
figures of runs 22, 29 and 33:

.. code-block:: text

   SIGNOFF PASS btt_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 651 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS btt_top_spares: 31 passed; not applicable: rebuilt, levels, faults

The own checks on the 1.2 layout, and the proofs:

.. code-block:: text

   PASS utilization: 63.96% (cells 2688767 um2, macros 1239474 um2, core 6141635 um2)
   PASS chains: 16 chains of 1350 to 1353 flops, spread 0.22%
   PASS off_chain: 0 scan flops on no chain , 48 spare flops off the chains: spare_c004_flop ...
   PASS stitches: longest stitch 147.2 um, 0 over 200 um
   XPROP PASS: res_valid, reg_ack, tdo and scan_out known for 20 us after reset
   SCAN PASS: 42369 bits shifted through 16 chains, every cell in its place
   BIST PASS: 983 TCK cycles, 327 tdo bits as the SVF expects
   PASS ratio: idle 16.954 mW over full load 151.025 mW is 11.23% (limit below 15%)
   PASS count: 1383 spare instances, 1383 expected, 14647.7 um2
   PASS spread: largest 195.9 um (hold32726 to spare_c010), 0 of 158077 logic cells over 200 um
   PASS flop spread: largest 382.8 um (... to spare_c040_flop), 0 of 158077 logic cells over 400 um
   cluster_removed: FAIL spread: largest 379.5 um (rebuffer17531 to spare_c072), 2243 of 158077 logic cells over 200 um
   input_open: FAIL inputs: 2112 spare input pins on 282 tie nets, 1 fault
   Verdict: EQUIVALENT (synthesized and final 1.2 netlists against the patched RTL)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Setup WNS at slow (ns)
     - +0.149
     - +0.065
     - +0.065
   * - Hold WNS at fast (ns)
     - +0.029
     - +0.024
     - +0.025
   * - Cells added, removed, moved, resized
     - n/a
     - 1,585, 146, 0, 0
     - 1,383, 0, 0, 0
   * - Routed utilization (sign-off)
     - 63.50%
     - 63.72%
     - 63.96%
   * - Full-load power, static IR drop
     - 180.5 mW, 1.11%
     - 180.7 mW, 1.11%
     - 180.7 mW, 1.11%
   * - Idle over full-load standard-cell power
     - 11.24%
     - 11.22%
     - 11.23%
   * - Scan chains
     - 1,350 to 1,352
     - 1,350 to 1,363
     - 1,350 to 1,353

The run took 3 h 11 min from the clone to the last proof (00:57 to 04:09),
of which the three sign-off runs took about 52 minutes each. The 1.0 own
checks and the 1.1 own checks and proofs all passed beside the next
sign-off. Not run: the kit's extra DRC rules on any of the three layouts,
and the release bars (``--release``) on the 1.2 build. The hand-off
manifest of each ECO reports its stage inputs as unknown, because it looks
for stage digests in the layout folder and the ECOs keep theirs one folder
up.
