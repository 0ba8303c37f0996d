==============================================================
Run 45: whole sign-off of release 1.3 with one repair round
==============================================================

Run 45 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 8eaf23b with ``build/`` empty and an empty ``HOME``, 8 threads. It
is the first whole run with the flow of run 43 (one repair round on the
layout's own extraction, the faster spare plan) and with the hold-cell and
shift reports. It ended with exit 0 after 8,220 s, against 9,152 s for
run 41.

.. code-block:: text

   OPEN  sdc          36 of 40 items passed, 2929 s
   SIGNOFF OPEN btt_top (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The routed DEF is byte for byte run 41's, and ``--record`` left
``runs/signoff.csv`` unchanged, so every sign-off figure of run 41 stands:
setup +0.091 ns, hold +0.059 ns, IR drop 1.27%, power 185.9 mW, port skew
0.26 ns. The four ``output_delay`` items of ``tdo`` remain the only open
items, as listed in ``signoff/pending``.

The own checks passed with run 41's figures: floorplan and scan on the
routed layout (hold cells 0.78%, 61.75% routed, 16 chains of 1,416, longest
stitch 137.2 um), the four-state reset, the scan shift (41,345 bits), the
netlist BIST (983 TCK cycles, 327 tdo bits, and the forced fault fails),
TopMetal2, idle power (10.65%), scan inputs, insertion delays and the spare
pool with its two bad copies. Both equivalence proofs are EQUIVALENT.

The hold-cell report gave the figures of run 43 (it ran in the form of
commit 8eaf23b, before the line on the gates' mean arrivals). The shift
report gave:

.. code-block:: text

   hold from clk to tck, endpoints under 1 ns of slack:
   u_tap.tdo$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)   21.622   21.812    0.190 (MET)
   u_tap.instruction[0]$_DFFE_NN1P_/SCD (sg13g2_sdfrbpq_1)   21.605   21.796    0.191 (MET)
   hold from tck to clk, endpoints under 1 ns of slack:
   u_indexer.div_quotient[16]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)    1.720    1.869    0.149 (MET)
   u_tap.tdo$_DFF_NN0_/D (sg13g2_sdfrbpq_1)   21.672    8.055   13.617 (MET)
   tdo (output)                           27.332   23.064    4.268 (MET)
   lockup latches after clk 76
   lockup latches after hclk 15
   lockup latches after tck 61

The other four pairs of clocks have no hold endpoint under 1 ns.

Not run: the extra DRC rules of the kit and the release bars, since an
item is open.
