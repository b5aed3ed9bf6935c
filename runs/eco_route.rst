ECO route of the top: only the changed nets
===========================================

Run eco_route_01 proved the routing step of release 1.1 on release 1.0's routed top
(build/top/final.def, copied to a scratch folder, where the test's inputs, scripts and logs
were kept). The step routes only the nets that an ECO changes, with every other net held as
a special net whose shapes are its routed shapes, and splices the new wiring into the original DEF
(signoff help closing, "ECOs").

.. code-block:: text

   python3 scripts/eco_route.py split  --def ECO.def --nets NETS.txt --out SCRATCH.def
   ECO_DEF=SCRATCH.def ECO_NETS=NETS.txt ECO_OUT=ROUTED.def ECO_DRC=ROUTED_drc.rpt \
     $(LAYOUT) flow/top/eco_route.tcl
   python3 scripts/eco_route.py splice --def ECO.def --nets NETS.txt --routed ROUTED.def --out OUT.def

How it was tested
-----------------

300 nets lost their wiring (``eco_route.py strip``): 299 small signal nets of the south band (all
pins below the first lane row, y < 29 um; 2 to 4 pins, under 25 um of half-perimeter), of them the
12 whose pins sit nearest the clock trunks (24 to 846 nm from trunk wire), and the clock leaf
clknet_leaf_6__13508_ (44 pins). The configuration decoder and the decision logic are not in the
south band of this layout (u_config at y 266 to 321 um, u_decision from 125 um); the band holds
the replay FIFO, port buffers, rebuffers and the trunk bases. The split held the other 74,307
nets as special nets with 1,400,752 shapes, and put back the non-default rules of 117 of them
(clock_trunk, CTS_NDR_0) in the route session.

- The layout tool read the held shapes of the scratch DEF exactly as it reads the regular wiring of the
  input DEF: all 1,400,752 shapes (wires with their half-width or rule extensions, TAPER pieces,
  RECT patches, vias) compared equal.
- Router: 300 of 300 nets routed, 0 violations (report empty), 31.7 s wall for the routing step
  (global route 1.2 s, detailed route 27.0 s), peak 1.5 GB. Split 10 to 14 s (0.44 GB), splice
  27 s (1.0 GB, with its checks), about 75 s in all.
- The spliced DEF differs from the input only in the 300 listed statements: 0 other nets differ
  in text or shapes, and every byte outside NETS is the same (eco_route.py compare, and an
  independent awk and cmp). 134 of the 300 nets came back with release 1.0's wiring, 166 with
  new wiring.
- The whole spliced top, read back: detailed_route -check_only 0 violations, check_wiring 0
  faults. scripts/report_trunks.tcl gives the same trunk table as on release 1.0 (M6 and M7 under
  the rule, 0.0% closer than 64 nm); one typical gap of a 0.0 um M5 piece of clk_scan_trunk_far
  fell from 96 to 24 nm, the default spacing, where the rule asks none.
- Seen to fail: a listed net without wiring and a held net moved by 4 nm in the routed scratch
  DEF (splice), an input that was not split (route step); a report with 23 violations parses as 23.

Stock alternative
-----------------

The same input, read whole: global_route -start_incremental, odb::dbWire_destroy on the listed
nets, global_route -end_incremental, detailed_route (4 threads; run record
route-work/stock/stock_record.json, check stock_disturbed_nets).

.. list-table::
   :header-rows: 1

   * - stock route
     - other nets changed
     - violations left
   * - first detailed_route
     - 77
     - 149 (DRT-9910, most over u_replay_fifo.u_data_high)
   * - second detailed_route, as DRT-9910 advises
     - 176, with clk_scan_trunk_far39292 and three tree nets
     - 0

It took 108 s (with one comparison of 15 s between the calls), against about 75 s for the split,
route and splice.

Limits
------

- The split takes the syntax that write_def gives this design (wires, TAPER, RECT, vias) and,
  untested, MASK, VIRTUAL and explicit extensions; it stops on rotated vias, STYLE, NOSHIELD and
  net options that a special net cannot carry.
- The router sees held nets as fixed, so a changed net that has no room cannot push a neighbour
  aside; the step then fails with violations left rather than moving the neighbour.
- An antenna cure that adds cells stops the step, since the splice carries wiring only.
- A listed net with fewer than two pins needs no wire; the splice keeps it as it is and says so.
