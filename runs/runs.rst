====
Runs
====

Slack is sign-off's (extracted, 5% derate, worst mode and corner) where a
sign-off run exists, else the flow's own. Area is the standard cells plus
the SRAMs. The records beside this table give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Global-route overflow
     - Router DRC
     - Area (mm2)
   * - 01
     - 8, 4 and 2 lanes
     - synthesis
     - -0.38 / n/a (estimate, ideal clocks)
     - n/a
     - n/a
     - n/a
     - 4.10, 3.21, 2.65
   * - 02a
     - 8 lanes
     - routed
     - not signed off
     - not signed off
     - 0
     - 0
     - 4.57 placed
   * - 02b
     - 4 lanes, e1ce4ee
     - routed, sign-off timing
     - -0.029 / -0.029
     - >= 0
     - 0
     - 0
     - 3.81
   * - 03a
     - 4 lanes
     - routed, sign-off timing
     - >= 0
     - >= 0
     - 0
     - 0
     - 3.8 (scan_en slew fails)
   * - 03b
     - 4 lanes
     - routed, sign-off timing
     - -0.186 / -0.628
     - -0.003
     - 0
     - 0
     - 3.8
   * - 03c
     - 4 lanes
     - routed, sign-off timing
     - +0.016
     - +0.017
     - 0
     - 0
     - 3.76
   * - 05
     - 96c4fca
     - whole sign-off (stopped in DRC)
     - >= 0
     - >= 0
     - 0
     - 0
     - 3.79
   * - 06
     - 96c4fca, flow 53d6095
     - whole sign-off
     - +0.116 / 0
     - -0.282
     - 0
     - 0
     - 3.81 (2.57 cells, 1.24 SRAMs)
   * - 07
     - 96c4fca, ECO round
     - sign-off of the layout checks
     - +0.116 / 0 (no setup repair needed)
     - -0.282 (scan_in, slow); fast met
     - 0
     - 0
     - 3.81
   * - 08
     - 8e25b5e, flow e83be7c
     - whole sign-off
     - +0.015 / 0
     - +0.053
     - 0 (6,098 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 3.82 (2.58 cells, 1.24 SRAMs)
   * - 09
     - as run 08, bench of a51c32b
     - whole sign-off
     - +0.015 / 0
     - +0.053
     - 0
     - 0
     - 3.82
   * - 10
     - 5bb1bce (idle follow-up), flow e83be7c and d530153
     - sign-off to the timing checks; stitch check failed; undone
     - >= 0
     - >= 0
     - 0
     - 0
     - 3.81 (2.57 cells, 1.24 SRAMs)
   * - 11
     - as run 08, layout in ``build/flow4``
     - hand-off views, shift and BIST checks by the hand-off files
     - as run 08
     - as run 08
     - as run 08
     - as run 08
     - 3.82
   * - 12
     - as run 08, shift with 0.5 ns of clock pin skew
     - static timing of shift only, not rebuilt
     - +12.960 / 0 (shift, slow)
     - -0.331 (shift, fast)
     - as run 08
     - as run 08
     - 3.82
   * - 13
     - 8c94cbc and 5d695e7 (review cases 2 and 6), 7ddadb2 (shared product bank)
     - synthesis
     - -1.55, -1.70, -1.70 / n/a (estimate, ideal clocks)
     - n/a
     - n/a
     - n/a
     - 3.30, 3.40, 3.37
   * - 14
     - RTL of the amended cases 2 and 6
     - bench and long runs on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 15
     - 5bb1bce and 8e25b5e, flow of 1e79e31
     - routed, sign-off slack and crossings, floorplan check
     - +0.295 / 0 (after the ECO round) and +0.349 / 0
     - +0.049 and +0.082
     - 0 (5,317 and 4,994 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 3.82 and 3.85 (2.58 and 2.61 cells, 1.24 SRAMs)
   * - 16
     - 1cbf344 (review cases 2 and 6, idle gating, shared product bank)
     - whole sign-off, SIGNOFF FAIL (slack, electrical, constrained)
     - -0.102 / -0.102
     - +0.031
     - 3448 gcell edges over the adjusted capacity
     - 0
     - 4.01 (2.77 cells, 1.24 SRAMs)
   * - 17
     - 7bba7cd, clean checkout
     - make signoff, stopped after timing; electrical failed (one fanout of 9)
     - met (78 of 78 slack items)
     - met
     - n/a
     - 0
     - n/a
   * - 18
     - RTL of 1cbf344, bench of 201cbf5
     - bench runs with each mutant survivor applied by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 19
     - 81f412e, clean checkout
     - make signoff, SIGNOFF PASS; own checks pass but utilization (open)
     - +0.017 / 0
     - +0.031
     - n/a
     - 0
     - 4.02 (2.78 cells, 1.24 SRAMs)
   * - 20
     - 670042c, work tree
     - ``make layout``, slack and electrical checks, utilization 63.5%
     - +0.149 / 0
     - +0.029
     - n/a
     - 0
     - 3.90 (2.66 cells, 1.24 SRAMs)
   * - 21
     - 579378f, clean checkout
     - make signoff, SIGNOFF FAIL on four exception reasons, 28 checks passed
     - +0.149 / 0
     - +0.029
     - n/a
     - 0
     - 3.90 (2.66 cells, 1.24 SRAMs)
   * - 22
     - 19fffe6, clean checkout
     - make signoff, SIGNOFF PASS, every own check passes
     - +0.149 / 0
     - +0.029
     - n/a
     - 0
     - 3.90 (2.66 cells, 1.24 SRAMs)
   * - 23
     - d5ef726, run 22's build
     - signoff --release, SIGNOFF PASS
     - +0.149 / 0
     - +0.029
     - n/a
     - 0
     - 3.90 (2.66 cells, 1.24 SRAMs)
   * - 24
     - ECO forms of the lock window, on run 22's database
     - ECO layouts and partial sign-off runs
     - -6.53 to -0.033 (forms dropped); +0.25 own extraction (kept form)
     - +0.04 (own extraction)
     - n/a
     - 0
     - 3.91 (2.67 cells, 1.24 SRAMs)
   * - 25
     - 0b78d36 ECO, on run 22's database
     - make eco-signoff SIGNOFF_FLAGS=--record, SIGNOFF FAIL on frozen alone (start database not found)
     - +0.065 / 0
     - +0.024
     - n/a
     - 0
     - 3.91 (2.67 cells, 1.24 SRAMs)
   * - 26
     - 54aa88c ECO, on run 22's database
     - make eco-signoff, SIGNOFF PASS (31 checks); own checks by make eco-checks at 69e1b0e
     - +0.065 / 0
     - +0.024
     - n/a
     - 0
     - 3.91 (2.67 cells, 1.24 SRAMs)
   * - 27
     - 5f63307 ECO targets, run 26's layout
     - partial sign-off: frozen and goals pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 28
     - 69e1b0e, clean clone
     - .ci/run (make ci), passed in 2,090 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 29
     - 162022b, clean clone: 1.0 and the ECO
     - make signoff, SIGNOFF PASS for btt_top and btt_top_eco, every own check passes
     - +0.149 / 0 (1.0); +0.065 / 0 (ECO)
     - +0.029; +0.024
     - n/a
     - 0
     - 3.90; 3.91
   * - 30
     - f33c4b4, ECO with dr_window, run 29's clone
     - make eco-signoff, SIGNOFF PASS for btt_top_eco, every own check passes
     - +0.065 / 0
     - +0.024
     - n/a
     - 0
     - 3.91 (2.67 cells, 1.24 SRAMs)
   * - 31
     - c23e922, clean clone
     - .ci/run (make ci), passed in 1,785 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 32
     - d2e5e6d ECO, run 29's clone
     - signoff --release, SIGNOFF PASS (a first attempt was killed by memory); drc with the extra rules passes
     - +0.065 / 0
     - +0.024
     - n/a
     - 0
     - n/a
   * - 33
     - b75379b 1.2 spare ECO on run 26's 1.1 database
     - make spare-signoff, SIGNOFF PASS btt_top_spares, own checks and equivalence pass
     - +0.065 / 0
     - +0.025
     - n/a
     - 0
     - n/a
   * - 34
     - f656743, clean clone (finished by hand in 4f46593's order)
     - 1.0, 1.1 and 1.2 from a clean checkout, SIGNOFF PASS for all three, own checks and equivalence pass
     - +0.065 / 0
     - +0.025
     - n/a
     - 0
     - n/a
   * - 35
     - c7f7733, clean clone
     - .ci/run, stopped at 32 min in the layout checks (every earlier step passed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 36
     - 6e2c388 with the spare stage, then 3ba70c0 (mended RTL), clone
     - make gds, trials of the spare stage; floorplan and spare checks
     - +0.36 / 0 (flow)
     - +0.04 (flow)
     - 0 over the real capacity
     - 0
     - 4.02 (65.46% of the core)
   * - 37
     - 6840516, RTL
     - measurement bench of the sweep start and the late-arrival limit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 38
     - 8c95c15, then 6840516 from routing on, clean clone
     - make signoff, SIGNOFF FAIL on the sdc check alone (a pending row under the wrong item key); stopped before the own checks
     - +0.152 / 0
     - +0.030
     - 0 over the real capacity
     - 0
     - 4.02 (2.78 cells, 1.24 SRAMs)
   * - 39
     - 273a229 on run 38's build
     - whole sign-off run again, SIGNOFF OPEN (28 passed, sdc open on tdo); own checks and equivalence on the same build pass, utilization open
     - +0.152 / 0
     - +0.030
     - n/a
     - 0
     - 4.02
   * - 40
     - b98d993 flow, run 38's netlist
     - make layout in the 606-row die, floorplan check on both stages; utilization 59.62% placed and 61.75% routed
     - +0.09 / 0 (repair round on sign-off's parasitics)
     - +0.06
     - 0 over the real capacity
     - 0
     - 4.04 (2.80 cells, 1.24 SRAMs)
   * - 41
     - b98d993, clean clone
     - make signoff, SIGNOFF OPEN (28 passed, sdc open on tdo); every own check and both equivalence proofs pass
     - +0.091 / 0
     - +0.059
     - 0 over the real capacity
     - 0
     - 4.04 (2.80 cells, 1.24 SRAMs)
   * - 42
     - 67d3c1a, clean clone
     - .ci/run with an empty HOME, pass in 3,740 s
     - n/a (slack check of the layout checks passes)
     - n/a
     - 0 over the real capacity
     - 0
     - 4.04
   * - 43
     - run 38's netlist, flow of 9c11033 from the spare stage on
     - make layout with one repair round on the layout's own sign-off-equal extraction: final DEF identical to run 41's; hold-cell and shift reports on run 41's layout
     - +0.09 / 0 (repair round, same parasitics as sign-off)
     - +0.06
     - n/a (routing of run 40)
     - 0
     - 4.04
   * - 44
     - f6da50b, clean clone
     - .ci/run with an empty HOME, pass in 2,799 s
     - n/a (slack check of the layout checks passes)
     - n/a
     - 0 over the real capacity
     - 0
     - 4.04
   * - 45
     - 8eaf23b, clean clone
     - make signoff, SIGNOFF OPEN (28 passed, sdc open on tdo); routed DEF and recorded figures equal to run 41; every own check, both reports and both equivalence proofs pass
     - +0.091 / 0
     - +0.059
     - 0 over the real capacity
     - 0
     - 4.04 (2.80 cells, 1.24 SRAMs)
   * - 46
     - be5a1ad bench on run 45's netlists
     - bench, gate simulation, mutants and coverage with dr_late_arrival: all pass, mutants 29 of 30 and 17 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.04
   * - 47
     - 6e19144, clean clone
     - .ci/run with an empty HOME, pass in 2,591 s with the late-arrival case and nothing else running
     - n/a (slack check of the layout checks passes)
     - n/a
     - 0 over the real capacity
     - 0
     - 4.04
