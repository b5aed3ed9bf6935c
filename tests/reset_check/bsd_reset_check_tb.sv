`timescale 1ps / 1fs

// Four-state power-up of the top: every control output must be known once the resets are released.
module bsd_reset_check_tb;

  localparam real PERIOD_A = 904.224;
  localparam real PERIOD_FE = 4069.010;
  localparam real PERIOD_DM = 1356.336;
  localparam int RESET_CYCLES = 64;          // clk_a cycles with every reset asserted
  localparam int QUIET_FROM = 16;            // in_ready and rp_tvalid low from here in reset
  localparam int KNOWN_LIMIT = 48;           // clk_a cycles after release to known outputs
  localparam int CHECK_CYCLES = 1024;        // clk_a cycles checked after the limit
  localparam int LANES = 8;

  // PORTS
  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         clk_fe = 1'b0;
  logic         clk_dm = 1'b0;
  logic         clk_scan = 1'b0;
  logic [1:0]   clk_sel;
  logic         test_mode;
  logic         rst_core_n;
  logic         rst_fe_n;
  logic         rst_dm_n;
  logic         in_valid;
  logic         in_config;
  logic [127:0] in_data;
  logic [1:0]   in_subband;
  logic         in_ready;
  logic         rp_tvalid;
  logic         rp_tlast;
  logic [127:0] rp_tdata;
  logic [15:0]  rp_tuser;
  logic         rp_tready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bsd_top dut (.*);

  // CLOCKS
  // clk_b and clk_scan stay stopped, so only clk_a can bring up the core.
  always #(PERIOD_A / 2) clk_a = !clk_a;
  always #(PERIOD_FE / 2) clk_fe = !clk_fe;
  always #(PERIOD_DM / 2) clk_dm = !clk_dm;

  // PROBES
  // The netlists keep the mux output and the running flags only as cell pins.
  logic             top_clock;
  logic [1:0]       top_ack;
  logic [LANES-1:0] lane_clock;
  logic [1:0]       lane_ack [LANES];

`ifdef NETLIST
  logic top_running_a;
  logic top_running_b;
  logic top_running_scan;

  assign top_clock = dut.\u_clock_mux.u_clock_or .Y;
  assign top_running_a = !dut.\u_clock_mux.mux_sync_a_running$_DFF_PN0_ .QN;
  assign top_running_b = !dut.\u_clock_mux.mux_sync_b_running$_DFF_PN0_ .QN;
  assign top_running_scan = !dut.\u_clock_mux.mux_sync_scan_running$_DFF_PN0_ .QN;
  assign top_ack = top_running_a ? 2'd0 : top_running_b ? 2'd1 : top_running_scan ? 2'd2 :
                   (top_running_a === 1'b0 && top_running_b === 1'b0 && top_running_scan === 1'b0) ? 2'd3 :
                   2'bxx;
  assign lane_clock = {dut.u_lane7.\u_clock_mux.u_clock_or .Y, dut.u_lane6.\u_clock_mux.u_clock_or .Y,
                       dut.u_lane5.\u_clock_mux.u_clock_or .Y, dut.u_lane4.\u_clock_mux.u_clock_or .Y,
                       dut.u_lane3.\u_clock_mux.u_clock_or .Y, dut.u_lane2.\u_clock_mux.u_clock_or .Y,
                       dut.u_lane1.\u_clock_mux.u_clock_or .Y, dut.u_lane0.\u_clock_mux.u_clock_or .Y};
`else
  assign top_clock = dut.clk_core;
  assign top_ack = dut.top_ack;
  assign lane_clock = {dut.u_lane7.clk, dut.u_lane6.clk, dut.u_lane5.clk, dut.u_lane4.clk,
                       dut.u_lane3.clk, dut.u_lane2.clk, dut.u_lane1.clk, dut.u_lane0.clk};
`endif

  assign lane_ack[0] = dut.u_lane0.clk_ack;
  assign lane_ack[1] = dut.u_lane1.clk_ack;
  assign lane_ack[2] = dut.u_lane2.clk_ack;
  assign lane_ack[3] = dut.u_lane3.clk_ack;
  assign lane_ack[4] = dut.u_lane4.clk_ack;
  assign lane_ack[5] = dut.u_lane5.clk_ack;
  assign lane_ack[6] = dut.u_lane6.clk_ack;
  assign lane_ack[7] = dut.u_lane7.clk_ack;

  // CHECKS
  int errors = 0;
  int last_unknown = -1;                     // last clk_a cycle after release with an unknown output
  int last_unknown_in_reset = -1;
  int clock_checks = 0;
  bit released = 1'b0;
  int cycle = 0;

  function automatic bit outputs_known();
    bit known = !$isunknown({in_ready, rp_tvalid, rp_tlast, rp_tuser, scan_out, top_ack});
    for (int lane = 0; lane < LANES; lane++) begin
      known &= !$isunknown(lane_ack[lane]);
    end
    return known;
  endfunction

  // Outputs seen unknown after the limit, by name
  string late_unknown [$];

  function automatic void note_unknown(string name, bit unknown);
    if (unknown && !(name inside {late_unknown})) begin
      late_unknown.push_back(name);
    end
  endfunction

  function automatic void note_late_outputs();
    note_unknown("in_ready", $isunknown(in_ready));
    note_unknown("rp_tvalid", $isunknown(rp_tvalid));
    note_unknown("rp_tlast", $isunknown(rp_tlast));
    note_unknown("rp_tuser", $isunknown(rp_tuser));
    note_unknown("scan_out", $isunknown(scan_out));
    note_unknown("top clk_ack", $isunknown(top_ack));
    for (int lane = 0; lane < LANES; lane++) begin
      note_unknown($sformatf("lane %0d clk_ack", lane), $isunknown(lane_ack[lane]));
    end
  endfunction

  task automatic report_unknown();
    $display("unknown at clk_a cycle %0d after release: in_ready %b rp_tvalid %b rp_tlast %b rp_tuser %b scan_out %b top clk_ack %b",
             cycle, in_ready, rp_tvalid, rp_tlast, rp_tuser, scan_out, top_ack);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d clk_ack %b", lane, lane_ack[lane]);
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s", message);
    end
  endtask

  // Outputs and acks are sampled in the middle of the low phase of clk_a.
  always @(negedge clk_a) begin
    #(PERIOD_A / 4);
    cycle++;
    if (!released) begin
      if (!outputs_known()) begin
        last_unknown_in_reset = cycle;
      end
      if (cycle >= QUIET_FROM && (in_ready !== 1'b0 || rp_tvalid !== 1'b0)) begin
        fail($sformatf("in reset at clk_a cycle %0d: in_ready %b rp_tvalid %b", cycle, in_ready, rp_tvalid));
      end
    end else begin
      if (!outputs_known()) begin
        last_unknown = cycle;
        if (cycle > KNOWN_LIMIT) begin
          fail("control output unknown");
          note_late_outputs();
          if (errors <= 3) begin
            report_unknown();
          end
        end
      end else if (cycle > KNOWN_LIMIT) begin
        if (top_ack !== 2'd0) begin
          fail($sformatf("top clk_ack %b at cycle %0d", top_ack, cycle));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_ack[lane] !== 2'd0) begin
            fail($sformatf("lane %0d clk_ack %b at cycle %0d", lane, lane_ack[lane], cycle));
          end
        end
      end
    end
  end

  // Proof that the run starts from unknown state
  initial begin
    #(PERIOD_A / 8);
    if (!outputs_known()) begin
      last_unknown_in_reset = 0;
    end
  end

  // Every mux output must follow clk_a, high in its high phase and low in its low phase.
  always @(clk_a) begin
    #(PERIOD_A / 4);
    if (released && cycle > KNOWN_LIMIT) begin
      clock_checks++;
      if (top_clock !== clk_a) begin
        fail($sformatf("top mux output %b while clk_a is %b at cycle %0d", top_clock, clk_a, cycle));
      end
      if (lane_clock !== {LANES{clk_a}}) begin
        fail($sformatf("lane mux outputs %b while clk_a is %b at cycle %0d", lane_clock, clk_a, cycle));
      end
    end
  end

  // SEQUENCE
  int power_up_select;

  initial begin
    if (!$value$plusargs("clk_sel=%d", power_up_select)) begin
      power_up_select = 0;
    end
    clk_sel = power_up_select[1:0];
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_config = 1'b0;
    in_data = '0;
    in_subband = '0;
    rp_tready = 1'b1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_dm_n = 1'b0;
    $display("power-up with clk_sel %0d, test_mode 0, clk_b and clk_scan stopped", clk_sel);

    // Release away from every clock edge, as a board reset would be.
    repeat (RESET_CYCLES) @(posedge clk_a);
    #(PERIOD_A * 0.37);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_dm_n = 1'b1;
    released = 1'b1;
    cycle = 0;

    repeat (KNOWN_LIMIT + CHECK_CYCLES) @(posedge clk_a);
    @(negedge clk_a);
    #(PERIOD_A / 2);

    $display("outputs unknown until clk_a cycle %0d of reset, known from cycle %0d after release",
             last_unknown_in_reset, last_unknown + 1);
    if (clock_checks < 2 * CHECK_CYCLES) begin
      fail($sformatf("only %0d mux output samples taken", clock_checks));
    end
    if (errors == 0 && last_unknown < KNOWN_LIMIT) begin
      $display("RESET CHECK PASS: control outputs known from clk_a cycle %0d after release (limit %0d), %0d mux output samples on clk_a",
               last_unknown + 1, KNOWN_LIMIT, clock_checks);
    end else begin
      $display("RESET CHECK FAIL: %0d errors, last unknown output at cycle %0d (limit %0d)",
               errors, last_unknown, KNOWN_LIMIT);
      foreach (late_unknown[index]) begin
        $display("unknown after the limit: %s", late_unknown[index]);
      end
      $error("reset check failed");
    end
    $finish;
  end

endmodule
