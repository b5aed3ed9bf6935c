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
