=======================================
Run 25: first whole sign-off of the ECO
=======================================

``make eco-signoff ECO_FROM=build/release4/flow SIGNOFF_FLAGS=--record``
at commit 0b78d36 (with the ECO benches of the following commit) built the
ECO layout from the release 1.0 database of run 22, its hand-off views and
ran the whole sign-off of ``signoff/btt_top_eco.toml``. 29 checks passed.
The frozen check could not run::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/flow/final.def
    SIGNOFF FAIL btt_top_eco (not signed off): 29 passed; failed: frozen; ...

The configuration names the release database as ``$release/final.def``,
with ``release`` at ``build/flow``, where ``make`` builds release 1.0. This
run took the release database from run 22's build instead, and the ECO
sub-make did not pass it on. It now passes ``-D release=$(ECO_FROM)``.
Because the make target stopped at the sign-off run, the own checks did not
run in this run.

The recorded figures of ``btt_top_eco`` in ``runs/signoff.csv`` come from
this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 22)
     - ECO (run 25)
   * - Setup, slow
     - +0.149 ns
     - +0.065 ns
   * - Hold, fast
     - +0.029 ns
     - +0.024 ns
   * - Synthesized cells
     - 135,975
     - 136,580
   * - Cell area
     - 2.661 mm2
     - 2.674 mm2
   * - Full-load power
     - 180.5 mW
     - 180.7 mW
   * - IR drop
     - 1.11%
     - 1.11%
   * - Mutants
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
