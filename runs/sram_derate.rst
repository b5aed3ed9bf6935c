SRAM read path under a 1.4 macro derate
=======================================

The kit gives the SRAMs a typical view only, with 218 ps from clock to output and 50 ps of setup
and hold. The constraints derate the macros 1.10 late and 0.90 early, while the specification
budgets their access at 1.4 times typical (305 ps), the kit's cell ratio from TT to SS. Run
sram_derate_02 timed the routed release layout flat at SS with the macros' late cell delay at 1.1
and at 1.4, to see what each macro path keeps under the plan's own figure. Every figure here rests
on the typical-only view and is an estimate.

The design has three macro types, 18 macros in all, every one in the top: 12 fakeram7_256x256 (the
IQ buffer banks), 4 fakeram_256x64 (the replica tables) and 2 fakeregfile_64x64 (the replay FIFO).
The script fails if the top holds a macro of any other type, since that macro would keep the
constraints' derate.

How it was run
--------------

``make sram-derate`` runs ``scripts/sram_derate.tcl`` in one OpenROAD session per mode and derate,
one after the other, with four threads. In sram_derate_02 it read the routed layouts of the
release of 5e0f2bd, whose top has the doubled M8 and M9 straps of 982f0a0 and the trunk rule and
held trunk buffers of 7fa67ec. The new straps moved the top's placement. The lane did not change,
and its final netlist, extraction and DEF are the same files, byte for byte, as in the previous
layout. The lane's final netlist and extraction are linked under each of u_lane0 to u_lane7, and
the top's final netlist and extraction come from its ECO database with the built clock tree. The
four sessions took 1,889 s together.

- The constraints are not changed. The script sets the late cell derate of the three macro library
  cells after they are read (``SRAM_DERATE``, 1.4 unless set).
- The early derate stays at 0.90. It enters only hold, where a macro at SS is no faster than its
  typical view, and hold then stays as sign-off has it.
- The derate belongs to the mode, so the session's FF scene would carry it too. Only setup at SS is
  reported.
- Reads are grouped through the macro outputs and writes by the macro inputs they end at. The bank
  reads are split into those that end in a lane and those that end in a top register (the replay
  word). A last check requires that the worst path from any macro clock and the worst path into any
  macro input both fall in a group.

The earlier run sram_derate_01 timed the previous release layout (that of bd6ef57, which
verify_ab67f73 rebuilt) in the same way. Its figures at 1.4 are kept in the last column below for
comparison only.

Results
-------

Worst setup slack at SS in ps. Nothing is negative in sram_derate_02.

.. list-table:: Worst setup slack by group (sram_derate_02, release layout of 5e0f2bd). The last
   column is sram_derate_01 on the previous layout.
   :header-rows: 1
   :widths: 20 8 8 8 44 12

   * - group
     - mode
     - at 1.1
     - at 1.4
     - worst path (start -> end)
     - sram_derate_01 at 1.4
   * - bank reads into the lanes
     - func_a
     - 90.8
     - 25.4
     - ``u_buf1_bank_c.u_macro/rd_out[128]`` -> ``u_lane3/u_input.rd_data_q[0]``
     - 29.2
   * - bank reads into the lanes
     - func_b
     - 201.5
     - 136.1
     - the same
     - 125.2
   * - bank reads into the top
     - func_a
     - 201.0
     - 135.6
     - ``u_buf1_bank_a.u_macro/rd_out[242]`` -> ``u_buf1.replay_data[242]``
     - 97.2
   * - bank reads into the top
     - func_b
     - 310.6
     - 245.2
     - the same
     - 206.8
   * - bank address and enables
     - func_a
     - 312.0
     - 312.0
     - ``u_buf3.command_row[0]`` -> ``u_buf3_bank_c.u_macro/addr_in[0]``
     - 301.7
   * - bank address and enables
     - func_b
     - 421.7
     - 421.7
     - the same
     - 411.4
   * - bank write data
     - func_a
     - 236.1
     - 236.1
     - ``u_buf0.write_word[220]`` -> ``u_buf0_bank_c.u_macro/wd_in[220]``
     - 177.6
   * - bank write data
     - func_b
     - 345.7
     - 345.7
     - the same
     - 287.3
   * - replica reads
     - func_a
     - 115.1
     - 49.7
     - ``u_rep1.u_sram.u_macro/rd_out[29]`` -> ``u_lane2/u_input.rep_data_q[29]``
     - 85.9
   * - replica reads
     - func_b
     - 225.8
     - 160.4
     - the same
     - 183.5
   * - replica address, enables and write data
     - func_a
     - 152.6
     - 152.6
     - ``u_rep3.sram_write`` -> ``u_rep3.u_sram.u_macro/addr_in[6]``
     - 138.1
   * - replica address, enables and write data
     - func_b
     - 262.3
     - 262.3
     - the same
     - 247.7
   * - replay reads (clk_dm)
     - func_a
     - 699.2
     - 633.8
     - ``u_replay_fifo.u_data_high.u_macro/rdata_out[22]`` -> ``u_replay_fifo.output_data[86]``
     - 628.4
   * - replay reads (clk_dm)
     - func_b
     - 699.2
     - 633.8
     - the same
     - 628.4
   * - replay read address and enable (clk_dm)
     - func_a
     - 171.2
     - 171.2
     - ``rp_tready`` -> ``u_replay_fifo.u_data_low.u_macro/ren_in``
     - 121.3
   * - replay read address and enable (clk_dm)
     - func_b
     - 171.2
     - 171.2
     - the same
     - 121.3
   * - replay writes
     - func_a
     - 140.9
     - 140.9
     - ``u_replay_engine.wr_data[122]`` -> ``u_replay_fifo.u_data_high.u_macro/wdata_in[58]``
     - 127.9
   * - replay writes
     - func_b
     - 250.5
     - 250.5
     - the same
     - 237.5

Every read group loses 65.4 ps from 1.1 to 1.4, which is 0.3 times 218 ps, and every write group
is unchanged, as expected from a derate on the macros' delays alone. The worst path from a macro
is the bank read into lane 3 in every session. The worst path into a macro is the replay write in
func_a and ``rp_tready`` to the replay read enable in func_b, and both fall in their groups, so no
macro path is left out.

Against sram_derate_01, every group gained except the bank read into the lanes in func_a, which
lost 3.8 ps, and the replica reads, which lost 36.2 ps in func_a and 23.1 ps in func_b. The later
SRAM clock described below accounts for most of these losses.

.. code-block:: text

   sram_derate: func_a SS setup, bank reads into the lanes, worst 25.4 ps,
     u_buf1_bank_c.u_macro/rd_out[128] -> u_lane3/u_input.rd_data_q[0]$_DFF_P_/D
   sram_derate: PASS func_a, bank reads into the lanes 25.4 ps, bank reads into the top 135.6 ps, ...
     (macro derate 1.4 late, final.v and final.v, lane extracted (final.spef),
     top extracted (final.spef), clocks propagated)

The buffer read in func_a
-------------------------

The full path is in the func_a report at 1.4 (``sram_derate_func_a_1.4.rpt`` in the run's report
folder), with the clock paths expanded. The report gives one delay per stage, and each stage's
delay includes the wire in front of it. It does not split wire from cell delay and gives no wire
lengths, so the table keeps to stages, and the positions further down come from the final DEF of
the same layout.

.. code-block:: text

     2.24  515.19 ^ u_buf1_bank_c.u_macro/clk (fakeram7_256x256)
   305.20  820.39 v u_buf1_bank_c.u_macro/rd_out[128] (fakeram7_256x256)
    88.54  908.93 v _42093_/Y (AO222x2_ASAP7_75t_R)
    ...
    37.14 1171.70 v rebuffer16720/Y (BUFx2_ASAP7_75t_R)
    26.98 1198.68 v u_lane3/port_buffer2807/Y (BUFx2_ASAP7_75t_L)
    ...
     0.05 1297.66 v u_lane3/u_input.rd_data_q[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    ...
     1.01 1344.97 ^ u_lane3/u_input.rd_data_q[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   -27.13 1317.84   clock uncertainty
    19.86 1337.70   clock reconvergence pessimism
   -14.63 1323.07   library setup time
           25.41   slack (MET)

.. list-table:: Worst bank read, func_a at SS with 1.4 (ps). The two runs' worst paths are not the
   same bit (sram_derate_01 read bank B bit 183 into lane 1 on the previous layout).
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - budget
     - sram_derate_01
     - sram_derate_02
   * - SRAM clock to output
     - 305
     - 305.2
     - 305.2
   * - 3:1 bank mux, with the wire in front of it
     - 40
     - 66.9 (``_42020_``, AO332x1)
     - 88.5 (``_42093_``, AO222x2)
   * - wire and buffers in the top
     - 80
     - 295.7 (seven buffers)
     - 262.8 (six buffers)
   * - lane port buffer and wire
     - 40
     - 27.1
     - 27.0
   * - hold buffers in the lane
     - none
     - 114.6 (four)
     - 98.9 (three)
   * - SRAM clock later than the lane register's, less the removed pessimism
     - 156 (56 unshared and 100 skew)
     - 19.0
     - 54.6
   * - lane register setup
     - 25
     - 19.4
     - 14.6
   * - setup uncertainty
     - 27.13
     - 27.13
     - 27.13
   * - left of 904.22
     - 208
     - 29.2
     - 25.4

The run's figures include the 5% derate, which the budget lists apart (23 ps). The read keeps
25.4 ps of the 208 ps that the specification's budget leaves, for three reasons.

- The mux of bit 128 is not where the plan puts it. Bank C's pins face the east lane channel, 8 um
  from lane 3, and the specification (section Floorplan) puts the east half of the mux (bits
  255:128) in that channel. By the cell positions in the final DEF, ``_42093_`` sits at (98.9,
  190.1) um in the channel between banks A and B, about 70 um west of bank C's pin at x 168.7 um.
  That wire has no buffer and is counted in the mux's 88.5 ps. The six buffers then run about 17 um
  down the A-B channel, about 70 um east in the strip south of the banks (y 170.1 um, the banks
  start at 172.0 um) and about 20 um up the east channel to lane 3's edge at x 176.7 um. The
  replica word passes eight buffers and 290.6 ps between the replica SRAM of row 1 and lane 2.
- The SRAM's clock arrives 74.4 ps after the lane register's, where sram_derate_01 had 38.5 ps.
  The clock stage pads the top's tree at its input to the lanes' insertion delay, and the delay
  chain in front of the top's mux now has three buffers (71.3 ps) where it had one (33.7 ps). The
  top's mux output is 45.6 ps later, while the lane register's clock is 2.7 ps earlier. The
  replica SRAM's clock is 57.9 ps later than in sram_derate_01, more than the 34.4 ps that its
  shorter buffer chain saved (290.6 ps against 325.0 ps). Reads that end in the top launch and
  capture on the same tree and do not lose this.
- Every rd_data input of the lane passes two to four hold buffers (8 bits with two, 84 with three,
  36 with four in the lane's final netlist), and rep_data[29] passes three (121.6 ps). The lane's
  constraints give rd_* and rep_* a minimum input delay of 0, so its hold repair adds them. In the
  flat design these inputs cannot change before the macro's early access (196 ps at 0.90) and the
  mux.

Seen from the lane's pin, the data arrive about 731 ps after the lane register's clock at 1.4 and
about 666 ps at 1.1, against the lane's input delay of 605 ps. The lane's own timing does not see
this, since it reads the read data as that input delay. Flat timing does, and the path still
passes because the lane uses 141 ps of its 272 ps (126 ps of buffers and 15 ps of setup).

What the layout could give back
-------------------------------

We have not run any of these changes, so these are bounds, not results.

- Mux placement and spine wiring. Holding the east half of the mux in the channel east of bank C,
  as the plan has it, would take bank C's bits to lane 3 in about 8 um. On this bit the mux and the
  top's wire take 351.3 ps where the budget has 120 ps, so up to 231 ps could come back, less what
  the bits of banks A and B then need to cross the banks on M5 and M6.
- Lane hold buffers. A minimum input delay on rd_* and rep_* that counts the macro's early access
  would let the lane's hold repair leave most of them out, up to 99 ps on the worst read. That is
  a change to the lane's constraints and a rebuild of the lane, and hold at FF would have to be
  timed flat again.

Check seen to fail
------------------

``make sram-derate-fail`` leaves the read outputs of the four replica SRAMs unconnected in a copy of
the top's final netlist and runs func_a at 1.4. The replica group then has no path, and the script
names it and fails. We ran it on the previous layout, with sram_derate_01 (8 minutes), and not
again on this one.

.. code-block:: text

   sram_derate: FAIL, replica reads: no constrained path in ss_func_a
   sram_derate: FAIL func_a, no path in replica reads (macro derate 1.4 late, top_replica_cut.v and
     final.v, lane extracted (final.spef), top extracted (final.spef), clocks propagated)
   sram_derate failed the replica group with its reads cut, as it must

Not run
-------

- Hold at SS and FF. The late macro derate does not enter hold, no macro sits on a clock path, and
  the early derate is the constraints' 0.90.
- The macros' setup and hold checks kept their typical 50 ps. Scaled by 1.4, setup would take 20 ps
  more from every write group, whose worst in sram_derate_02 is +140.9 ps. That figure is
  arithmetic, not a run.
- The lane alone. It has no macro, and its read inputs already carry the 305 ps access in their
  605 ps input delay, so its figures do not depend on the macro derate.
- scan_shift, and every path that touches no macro. Those are left to flat timing and sign-off.
- We did not count how many other mux cells of bits 255:128 were placed in the A-B channel.

sram_derate_03 (release 1.2)
----------------------------

``make sram-derate`` ran again on the working build of release 1.2's layout, whose final DEF and
netlists are the same files as those of make_signoff_08. The script now runs in OpenSTA on the
joined flat parasitics (``flat.spef``), as the flat own checks do. Worst setup at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - func_a, 1.1
     - func_a, 1.4
     - func_b, 1.1
     - func_b, 1.4
   * - bank reads into the lanes
     - +94.5
     - +29.1
     - +204.5
     - +139.1
   * - bank reads into the top
     - +218.0
     - +152.6
     - +327.6
     - +262.2
   * - replica reads
     - +114.6
     - +49.2
     - +226.6
     - +161.2
   * - replay reads
     - +728.1
     - +662.7
     - +728.1
     - +662.7
   * - bank address and enables
     - +213.7
     - +213.7
     - +323.4
     - +323.4
   * - bank write data
     - +129.3
     - +129.3
     - +238.9
     - +238.9
   * - replica address, enables and write data
     - +232.8
     - +232.8
     - +342.5
     - +342.5
   * - replay read address and enable
     - +236.8
     - +236.8
     - +236.8
     - +236.8
   * - replay writes
     - +94.4
     - +94.4
     - +204.1
     - +204.1

Every group passes at 1.4. The worst is a bank read into a lane in func_a, +29.1 ps (+25.4 ps in
sram_derate_02 on release 1.0's layout and flat link). The check was not run on a damaged input
again.

sram_derate_04 (release 1.3)
----------------------------

``make sram-derate`` ran on the working build of release 1.3's layout (top_13_c), whose final DEF
and netlists are the same files as those of make_signoff_09, flat in OpenSTA on the joined
parasitics as in sram_derate_03. On top_13_b the bank reads into the lanes had missed func_a by
4.8 ps at 1.4 (u_buf1_bank_c rd_out[152] to lane 3's rd_data_q[24], seven BUFx2 from the design
repair on the way), and the ECO stage now repairs setup with the SRAMs at 1.4 (record *Release
1.3: a clock switch bounded for every stream*). Worst setup at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - func_a, 1.1
     - func_a, 1.4
     - func_b, 1.1
     - func_b, 1.4
   * - bank reads into the lanes
     - +71.4
     - +6.0
     - +180.5
     - +115.1
   * - bank reads into the top
     - +205.6
     - +140.2
     - +315.3
     - +249.9
   * - replica reads
     - +114.0
     - +48.6
     - +224.1
     - +158.7
   * - replay reads
     - +703.2
     - +637.8
     - +703.2
     - +637.8
   * - bank address and enables
     - +340.7
     - +340.7
     - +450.4
     - +450.4
   * - bank write data
     - +171.1
     - +171.1
     - +280.7
     - +280.7
   * - replica address, enables and write data
     - +216.1
     - +216.1
     - +325.7
     - +325.7
   * - replay read address and enable
     - +95.1
     - +95.1
     - +95.1
     - +95.1
   * - replay writes
     - +89.8
     - +89.8
     - +199.5
     - +199.5

Every group passes at 1.4. The worst is the bank read into lane 3 in func_a, +6.0 ps, far closer
than release 1.2's +29.1 ps. The check was not run on a damaged input again.

sram_derate_05 (release 1.4)
----------------------------

``make sram-derate`` ran on the working build of release 1.4's layout (top_14_a), flat in OpenSTA
on the joined parasitics as in sram_derate_04. The ECO stage repairs setup with the SRAMs at 1.4
as in release 1.3, and found nothing to repair on this layout. Worst setup at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - func_a, 1.1
     - func_a, 1.4
     - func_b, 1.1
     - func_b, 1.4
   * - bank reads into the lanes
     - +112.6
     - +47.2
     - +227.2
     - +161.8
   * - bank reads into the top
     - +177.3
     - +111.9
     - +286.9
     - +221.5
   * - replica reads
     - +138.7
     - +73.3
     - +252.2
     - +186.8
   * - replay reads
     - +725.3
     - +659.9
     - +725.3
     - +659.9
   * - bank address and enables
     - +197.4
     - +197.4
     - +307.0
     - +307.0
   * - bank write data
     - +225.4
     - +225.4
     - +335.1
     - +335.1
   * - replica address, enables and write data
     - +182.9
     - +182.9
     - +292.6
     - +292.6
   * - replay read address and enable
     - +111.2
     - +111.2
     - +111.2
     - +111.2
   * - replay writes
     - +114.5
     - +114.5
     - +224.1
     - +224.1

Every group passes at 1.4. The worst is the bank read from u_buf1_bank_c into lane 2 in func_a
(rd_out[7] to rd_data_q[7]), +47.2 ps. The check was not run on a damaged input again.

sram_derate_06 (release 1.5)
----------------------------

``make sram-derate`` ran on the working build of release 1.5's layout (top_15_a), flat in OpenSTA
on the joined parasitics as in sram_derate_05. The top was laid out anew from the RTL of 69c8f27,
and the lane is that of release 1.4. The ECO stage repairs setup with the SRAMs at 1.4 and found
no setup violation on this layout. Every driver with loads had parasitics in all four timing
runs. Worst setup at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - func_a, 1.1
     - func_a, 1.4
     - func_b, 1.1
     - func_b, 1.4
   * - bank reads into the lanes
     - +101.4
     - +36.0
     - +214.0
     - +148.6
   * - bank reads into the top
     - +170.4
     - +105.0
     - +280.1
     - +214.7
   * - replica reads
     - +127.9
     - +62.5
     - +240.1
     - +174.7
   * - replay reads
     - +700.8
     - +635.4
     - +700.8
     - +635.4
   * - bank address and enables
     - +435.0
     - +435.0
     - +544.6
     - +544.6
   * - bank write data
     - +203.0
     - +203.0
     - +312.7
     - +312.7
   * - replica address, enables and write data
     - +129.9
     - +129.9
     - +239.6
     - +239.6
   * - replay read address and enable
     - +205.0
     - +205.0
     - +205.0
     - +205.0
   * - replay writes
     - +64.9
     - +64.9
     - +174.6
     - +174.6

The worst paths from and into a macro in func_a at 1.4:

.. code-block:: text

   sram_derate: func_a SS setup, every path from a macro, worst 36.0 ps, u_buf1_bank_c.u_macro/rd_out[47] -> u_lane2/u_input.rd_data_q[47]$_DFF_P_/D
   sram_derate: func_a SS setup, every path to a macro, worst 64.9 ps, u_replay_engine.wr_data[41]$_DFFE_PP_/QN -> u_replay_fifo.u_data_low.u_macro/wdata_in[41]

Every group passes at 1.4. The worst is again a bank read from u_buf1_bank_c into lane 2 in func_a,
now on bit 47, with 36.0 ps. The read groups lost 6.9 to 24.5 ps at 1.4 against release 1.4's
layout. Of the paths into the macros, the replica address, enables and write data lost 53.0 ps and
the replay write data 49.6 ps, which is now the closest path into a macro (+64.9 ps in func_a).
The bank address and enables gained 237.6 ps. The derate does not touch a path that ends at a
macro input, so those figures are the same at 1.1 and 1.4.

.. list-table:: sram_derate_05 against sram_derate_06, func_a at 1.4 (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - sram_derate_05 (release 1.4)
     - sram_derate_06 (release 1.5)
     - change
   * - bank reads into the lanes
     - +47.2
     - +36.0
     - -11.2
   * - bank reads into the top
     - +111.9
     - +105.0
     - -6.9
   * - replica reads
     - +73.3
     - +62.5
     - -10.8
   * - replay reads
     - +659.9
     - +635.4
     - -24.5
   * - bank address and enables
     - +197.4
     - +435.0
     - +237.6
   * - bank write data
     - +225.4
     - +203.0
     - -22.4
   * - replica address, enables and write data
     - +182.9
     - +129.9
     - -53.0
   * - replay read address and enable
     - +111.2
     - +205.0
     - +93.8
   * - replay writes
     - +114.5
     - +64.9
     - -49.6

The check was not run on a damaged input again.
