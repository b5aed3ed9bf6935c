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

Third route (route_03)
----------------------

route_02 left two misses, and route_03 took a fix for each through the whole flow of commit
32c8403, on the RTL of ac9f757 (about 14 minutes for both levels, to GDS and hand-off views).

- scan_out in mission mode. The chain ends sit in the north lanes, 500 um from the pins, and the
  lane's own tree and wire used up the 800 ps bound. Each top scan_out now leaves through an AND
  gate on test_mode and a buffer at the pin. Outside test the ports are constant and have no path,
  and they are known from reset on, which also closed the four-state reset miss on the stitched
  netlists.
- Static drop. The replay register files sit in the south-east corner, 35 um of upper metal from
  the nearest VDD strap on M9, and sign-off gives each about 5.9 mW (Liberty's internal power plus
  the specification's 0.8 mW). M8 and M9 straps now alternate every 5 um, M7 straps stand every
  10.8 um, and each register file has M5 and M6 straps every 1.08 um. A grid-only analysis with the
  macros' sign-off powers went from 14.6% to 0.71% on VDD before the run.

.. list-table::
   :header-rows: 1

   * - figure
     - route_02
     - route_03
   * - setup func_a / func_b / scan_shift, SS (sign-off)
     - -67.3 / -67.8 ps / met
     - +22.6 / +48.8 / +87.3 ps
   * - hold, FF (sign-off)
     - +10.35 ps
     - +11.1 ps
   * - static drop (sign-off)
     - 11.46% VDD, 4.49% VSS
     - 0.72%
   * - overflow, router violations
     - 0, 0
     - 0, 0

Sign-off's timing and layout groups (top_tl_03) then passed every check. The first whole run of
the top (top_whole_03, recorded in ``runs/top_signoff.rst``) found the shorts that led to route_04.

Fourth route (route_04) and the ECO stage
-----------------------------------------

top_whole_03 traced 18 shorts in the top's GDS (two of them joining VDD and VSS), and DRC found
spacing faults on M3 to V4 along the lane edges, while the router's database was clean. The top
had routed 947 M4 and 2,326 M5 segments inside the lanes' outlines, through the gaps of the
placed lane's abstract, where the routed lane put its own wires. The lane's abstract now blocks M1
to M5 over the whole lane (4b5659d), so the top reaches the lane pins at the edge and crosses the
lanes on M6 and M7 only.

With those tracks gone the route ended 12.7 ps short of setup in func_a at SS, on the fe reset's
fan-out into the read side of the ingress FIFO (``u_fe_reset_core.sync_retime[1]`` to
``u_ingress_fifo.output_entry[57]``, about 180 ps of it in buffers and five hold buffers). The new
ECO stage (``flow/top/eco.tcl``) repairs setup on the extracted wires of the routed database to a
10 ps margin, keeps hold at 5 ps, and routes only the changed nets again.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS setup and FF hold)
     - route_03
     - route_04 routed
     - route_04 after ECO
   * - setup func_a / func_b / scan_shift
     - +20.5 / +39.7 / +89.0 ps
     - -12.7 / +70.4 / +92.7 ps
     - +11.4 / +70.4 / +92.7 ps
   * - hold
     - +11.6 ps
     - +11.0 ps
     - +11.0 ps
   * - top wires inside the lanes (M3, M4, M5)
     - 244, 947, 2,326 segments
     - none
     - none

A first ECO at 0 ps of margin reached +2.7 ps. The clean-checkout rebuild of the release gave the
same figures to the tenth of a ps (about 17 minutes from synthesis to the hand-off views).

Rebuild after the script clean-up (verify_ab67f73)
--------------------------------------------------

ab67f73 moved the top's fast lane view, the slack report and the extracted-timing steps of the
stages after the tree into shared procs. Both levels were rebuilt from the release's placement
through the hand-off views. The DEF, netlist and SPEF of both levels were byte for byte those of
the release, strmcmp found the GDS of both equal, and the top's hand-off constraints differed
only in the library list of their header. No sign-off was run on this rebuild, since it holds the
release's layouts.
