===================================================
Run 40: trial layout of release 1.3 in a larger die
===================================================

The specification's outline limit now allows a die of up to 7,050,000 um2.
The floorplan takes 606 rows and 6,363 sites (3,054.24 x 2,290.68 um,
6,996,286 um2, exactly 4:3), with the same margins as before, so the core is
3,023.52 x 2,162.16 um. The SRAM columns take their x from shares of the
width they leave and move by whole sites until their edges clear the
TopMetal1 straps; pins, grid, taps and fences follow the die by query.

The trial ran ``make layout`` with the flow scripts of commit b98d993, 8 threads,
on the synthesized netlist of run 38 (same RTL, constraints and synthesis
script, so the same digest), then the floorplan check on the placed and
the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38 (release 1.2 die)
     - Run 40 (606-row die)
   * - Die (um)
     - 2,963.52 x 2,222.64
     - 3,054.24 x 2,290.68
   * - Column x (deflection, coefficient) (um)
     - 596.10, 1,550.82
     - 625.86, 1,610.34
   * - Utilization after placement (at most 62%)
     - 63.53%
     - 59.62%
   * - Routed utilization (62% +/- 2)
     - 65.48%
     - 61.75% (2,797,549 um2 of cells, 1,239,474 um2 of SRAMs)
   * - Worst setup slack after the tree (flow estimate, ns)
     - +0.33
     - +0.13
   * - Worst setup slack on global routes, before and after repair (ns)
     - -0.11, -0.07
     - -0.67, -0.42
   * - Global-route edges over the adjusted capacity
     - not recorded
     - 4,122 edges, 9,287 tracks; none over the real capacity
   * - Detailed-route violations at the end
     - 0
     - 0
   * - Repair round on sign-off's parasitics, setup / hold (ns)
     - +0.152 / +0.030 (run 39)
     - +0.09 / +0.06, no cell changed
   * - Hold buffers
     - 834 (0.34%)
     - 2,232 (0.78%)
   * - Spare plan
     - 117 clusters, 51 flops, 1,389 cells
     - 123 clusters, 53 flops, 1,459 cells, 15,578 um2
   * - Chains, longest stitch
     - 16 x 1,416, 147.0 um
     - 16 x 1,416, 137.2 um

Every item of the floorplan check passed on both stages. The worst setup
endpoints after the tree are the same kind as in run 38 (lane products,
indexer differences, detector interpolation), each about 0.2 ns worse. On
one lane product path the clock skew was unchanged (0.09 ns against
0.09 ns) and the data path 0.18 ns longer, through the same kind of cells
with more wire load; the lower placement density is a likely cause and was
not tested. The repair round on extracted wires ends with setup met.

The extra hold buffers come from the repair on extracted wires after
detailed routing (1,349 buffers on 104 endpoints reported, against 143 in
run 38). Their last stages feed scan inputs (``SCD``) of the lanes'
deflection copies, the deflection store's read registers and its write data,
and the detectors' sample registers at the ADC pins. The cause between
leaf branches was not traced further; the count stays under the 2% limit.

Sign-off ran only its parasitics step on this trial. The release run is a
clean checkout of the same commit (run 41).
