=================================
Run 01: first synthesis and LANES
=================================

The first synthesis of the complete RTL at the slow corner (1.08 V, 125 C),
6.4516 ns, with every register kept by name, decided the number of lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area incl. SRAMs (mm2)
   * - 2
     - 89,668
     - 17,343
     - 2.65
   * - 4
     - 115,546
     - 20,473
     - 3.21
   * - 8
     - about 167,000 (a partial RTL gave 175,516)
     - about 26,700
     - about 4.3

A lane came out at about 12,900 cells against 6,750 planned. Most of the
difference is the exact explained-energy datapath (Gram products over 20-bit
sums) and its pipeline registers, about 1,400 flops a lane. The rest of the
design is 30% over its estimates, mainly the indexer (12,300 cells against
5,000) and the detectors (1,550 each against 1,400).

The specification accepts 2 to 8 lanes and asks for the value nearest to the
planned 108,000 cells, so ``LANES`` is 4. At 8 lanes the block would also
exceed the size at which a whole sign-off run fits this machine at 130 nm
(about 150,000 cells). The cost is throughput: both stages now take 16,384
cycles plus the pipeline, and the 8,300-cycle goal is open.

Cells by unit at 4 lanes (hierarchy kept, 117,663 in all):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - fit_lane x 4
     - 47,712
   * - pulse_detector x 18
     - 27,954
   * - blade_indexer
     - 12,302
   * - result_unit
     - 6,814
   * - fit_sequencer
     - 5,855
   * - mbist_collar x 14, mbist_ctrl
     - 4,820, 842
   * - config_regs, host_port
     - 4,399, 392
   * - deflection_store
     - 2,639
   * - arrival_merge
     - 2,461
   * - jtag_tap
     - 1,115
   * - top-level glue
     - 358
