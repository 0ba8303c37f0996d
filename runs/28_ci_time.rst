=================
Run 28: CI time
=================

``make ci`` now runs the simulations and the layout side by side
(``ci-simulation`` and ``ci-layout``), the layout at 8 threads and the
mutants at 4, and adds the ECO copy's bench, unit benches and long cases.
``.ci/run`` from a clean clone of commit 69e1b0e, with an empty HOME,
passed, the last step being the equivalence proof of the routed netlist,
in 2,090 s with exit status 0.

.. list-table::
   :header-rows: 1

   * - CI
     - Steps
     - Time
   * - Landing of ec9b708 (sequential)
     - 1.0 only
     - 2,646 s, on the CI machine
   * - Run 28 (side by side)
     - 1.0 and the ECO copy's benches
     - 2,090 s, on this machine

The 30-minute aim is still missed by about 5 minutes. The layout half
(flow, sign-off's extraction, the repeated ECO round, the early, layout and
floorplan checks and two equivalence proofs) is the longer one. The machine
also ran the ECO's own checks (two netlist activity simulations) during
this run, so the time is not a clean measure of CI alone.

Later measure
=============

``.ci/run`` from a clean clone of commit c23e922, with an empty HOME and
nothing else running on this machine, passed in 1,785 s (run 31), just
inside the 30-minute aim. It includes the ECO bench with ``dr_window``.
The landing of 162022b had taken 1,888 s on the CI machine, so the margin
depends on the machine.
