First route of the top
======================

route_01 took the top of 6ee0da8 from placement through its clock tree (top mux at the spine
centre, 131.2 x 271.2 um; the SRAM clock pins hung on the register tree after the tree was built)
to detailed routing and GDS, with the lanes' placed views.

.. code-block:: text

   route: func_a setup -204.3 ps, -2295.1 ps total at the slow corner, hold 8.9 ps at the fast corner
   route: func_b setup -204.3 ps, -2296.1 ps total at the slow corner, hold 8.9 ps at the fast corner
   route: scan_shift setup 121.4 ps, 0.0 ps total at the slow corner, hold 8.9 ps at the fast corner

The same worst slack in both functional modes points at paths whose clocks do not change between
them; the paths have not been read into a diagnosis yet, and the top's sign-off timing and layout
run had not finished when this record was written. Not closed.

Second route (route_02)
-----------------------

Reading the paths of route_01 showed two causes. Placement repair had strung about 35 buffers in
series on the bank-select nets, about 300 ps of the read path, and the rp_tdata outputs carried
hold buffers added for shift. The clock stage now removes the 581 placement buffers on the
bank-select nets before repair, the trunks of clk_a, clk_b and clk_scan are built by hand up the
spine on M7 so that all eight lanes arrive within 1 ps, and the top mux branch is delayed until
the top registers meet the lanes' registers (lane views of the routed lane, with its tree).

.. list-table::
   :header-rows: 1

   * - figure
     - route_01
     - route_02
   * - setup func_a / func_b, SS
     - -204.3 / -204.3 ps
     - -56.2 / -56.7 ps (router), -67.3 / -67.8 ps (sign-off)
   * - hold, FF
     - +8.9 ps
     - +10.35 ps
   * - overflow, router violations
     - 
     - 0, 0

Sign-off's timing and layout groups then passed 12 checks and failed two:

.. code-block:: text

   output_setup scan_out[6], scan_out[7]: -67 ps (func_a and func_b)
   ir: 11.46% on VDD, 4.49% on VSS at u_replay_fifo.u_data_low, limit 1.8%

The scan_out bound in mission mode (800 ps) does not hold the lane's 220 ps of tree plus about 500
um of wire from the north lanes to the south pins; a chain end nearer the pins or a derived bound
is the next step. The drop comes from the grid around the replay register files. Insertion delay
is 532 ps at worst and the lanes' registers sit 29 to 68 ps after the top's, inside 590 ps and
100 ps. The double-width rule on the trunks was not kept by the router. DRC and LVS were not run.
