First placement of lane and top
===============================

We placed both levels on their designed floorplans for the first time, at the slow corner with
ideal clocks and placement parasitics. Scan flops were swapped in after the floorplan and stitched
by location after global placement. SRAM timing rests on the typical-only macro views and is an
estimate.

Run place_01 (RTL of 6ee894e)
-----------------------------

The lane placed at 61.7% with +27.5 ps in func_a and +137.1 ps in func_b. The top missed func_a by
12.9 ps:

.. code-block:: text

   startpoint u_buf3_bank_a.u_macro (fakeram7_256x256, clk_a)
   endpoint   u_replay_engine.wr_data_q[117]
   slack      -12.9 ps

The replay read data left the SRAM, went through the bank mux of row 3 and travelled to the replay
engine in the south band within one cycle. Global routing of the top ended with 18 tracks of
overflow near the middle of the spine.

Fix. The replay word is now registered beside its banks, and the sample bus, replica bus, slot
timing and the replay engine's requests get one register stage toward the subband rows (RTL
09611c5).

Run place_02 (RTL of 09611c5)
-----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - func_a before
     - func_a after
     - func_b before
     - func_b after
   * - lane
     - +27.5 ps
     - +25.3 ps
     - +137.1 ps
     - +134.9 ps
   * - top
     - -12.9 ps
     - -80.8 ps
     - +72.4 ps
     - +47.1 ps

The SRAM path is gone. The new worst top path is a shift path that functional timing should never
see: it starts at the lockup latch at the entry of lane 4, which took the clock of the last top flop
of its chain (clk_fe), and ends at the lane's scan input on clk_a. The lane's timing view now carries
scan_in arcs, so the path appeared. The stitching is being changed to group each chain by clock and
to clock every lockup latch from its launching segment. The next paths (-62 and -60 ps, from the
row 1 bank data) are ordinary functional paths.
