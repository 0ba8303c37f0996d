===========================================
Run 02: first layouts at 8 and at 4 lanes
===========================================

The first layout used the 8-lane netlist (175,516 cells) on a 3,332 x 2,529 um
die. It placed at 55.9% utilization before the tree, routed with no router
violation and no antenna violation in 3.5 minutes of detailed routing, and
the floorplan check found two faults that the flow then fixed: the die was
1.2% off 4:3 (the core, not the die, had been made 4:3), and five scan
stitches were over 200 um.

.. code-block:: text

   FAIL outline: die 3332.16 x 2528.82 um, ratio 1.3177 against 4:3
   FAIL stitches: longest stitch 297.4 um, 5 over 200 um

The same scripts then took the 4-lane netlist to a routed layout on a
2,960.64 x 2,252.88 um die. Sign-off timing on it failed one path by 29 ps
and two pins on slew:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.028749 ns, u_config.addr[10]$_DFFE_PP0P_/Q to u_config.cfg_rdata[2]$_DFFE_PP0P_/D
   fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_req, scan_in[15]

Ports now get buffers, and the stitcher walks 40 um tiles so that every
stitch stays short.
