=============================================
Run 03: scan enable tree and the read mux
=============================================

Two layouts of the 4-lane netlist showed the last two faults before the
final run.

``scan_en`` reached 20,500 scan-enable pins with no buffer tree, because
its case analysis hid it from repair:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 20525 pins over; worst g_detector[1].u_detector.step_divisor[6][0]$_DFF_P_/SCE 585.7 ns (at most 2.507)

Detailed placement now repairs with ``-case_ports``, so ``scan_en`` and
``test_mode`` become buffer trees. The next layout passed electrical checks but missed setup on ten
paths of the configuration read mux, which gathers registers from across
the die:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1859 ns, u_config.addr[2]$_DFFE_PP0P_/Q_N to u_config.cfg_rdata[6]$_DFFE_PP0P_/D; 10 of 43708 endpoints miss, by 0.6275 ns in all
   fail hold/func/fast_1p32V_m40C: -0.00331 ns; 3 of 43519 endpoints miss

The read mux is now split over two cycles (a READ state after DECODE), and
hold repair runs with shift as a second mode at the fast corner. The last
layout before that RTL change already met setup by 16 ps and hold by 17 ps
in every mode and corner and passed every electrical check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew faults
   * - scan_en without a tree
     - +0.000
     - +0.000
     - 20,525 pins
   * - read mux in one cycle
     - -0.186
     - -0.003
     - 0
   * - repair of shift at the fast corner
     - +0.016
     - +0.017
     - 0
