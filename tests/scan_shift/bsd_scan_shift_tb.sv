`timescale 1ps / 1fs

// Shift of a known pattern through every scan chain of the stitched top and its lanes.
module bsd_scan_shift_tb;

  localparam real PERIOD_A = 904.224;
  localparam real PERIOD_B = 1017.252;
  localparam real PERIOD_FE = 4069.010;
  localparam real PERIOD_DM = 1356.336;
  localparam real PERIOD_SCAN = 10000.0;
  localparam int RESET_CYCLES = 64;          // clk_a cycles with every reset asserted
  localparam int SWITCH_LIMIT = 4000;        // clk_a cycles allowed for the switch to clk_scan
  localparam int CHAINS = 8;
  localparam int LANES = 8;
  localparam int EXTRA = 512;                // pattern bits checked beyond each chain's length
  localparam int MAX_LENGTH = 8192;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  bsd_top dut (.*);

  // CLOCKS
  bit scan_clock_on = 1'b0;

  always #(PERIOD_A / 2) clk_a = !clk_a;
  always #(PERIOD_B / 2) clk_b = !clk_b;
  always #(PERIOD_FE / 2) clk_fe = !clk_fe;
  always #(PERIOD_DM / 2) clk_dm = !clk_dm;

  initial begin
    wait (scan_clock_on);
    forever begin
      #(PERIOD_SCAN / 2) clk_scan = 1'b1;
      #(PERIOD_SCAN / 2) clk_scan = 1'b0;
    end
  end

  // MULTIPLEXER STATE
  logic top_running_a;
  logic top_running_b;
  logic top_running_scan;
  logic [1:0] top_ack;
  logic [1:0] lane_ack [LANES];

  assign top_running_a = !dut.\u_clock_mux.mux_sync_a_running$_DFF_PN0_ .QN;
  assign top_running_b = !dut.\u_clock_mux.mux_sync_b_running$_DFF_PN0_ .QN;
  assign top_running_scan = !dut.\u_clock_mux.mux_sync_scan_running$_DFF_PN0_ .QN;
  assign top_ack = {top_running_a, top_running_b, top_running_scan} === 3'b001 ? 2'd2 :
                   {top_running_a, top_running_b, top_running_scan} === 3'b100 ? 2'd0 :
                   {top_running_a, top_running_b, top_running_scan} === 3'b010 ? 2'd1 : 2'bxx;
  assign lane_ack[0] = dut.u_lane0.clk_ack;
  assign lane_ack[1] = dut.u_lane1.clk_ack;
  assign lane_ack[2] = dut.u_lane2.clk_ack;
  assign lane_ack[3] = dut.u_lane3.clk_ack;
  assign lane_ack[4] = dut.u_lane4.clk_ack;
  assign lane_ack[5] = dut.u_lane5.clk_ack;
  assign lane_ack[6] = dut.u_lane6.clk_ack;
  assign lane_ack[7] = dut.u_lane7.clk_ack;

  function automatic bit all_acks(logic [1:0] code);
    bit agree = (top_ack === code);
    for (int lane = 0; lane < LANES; lane++) begin
      agree &= (lane_ack[lane] === code);
    end
    return agree;
  endfunction

  // CHAINS
  // Lengths and parities come from tracing the netlists, one plusarg pair per chain.
  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) begin
        $display("SCAN SHIFT FAIL: no length or parity given for chain %0d", chain);
        $fatal(1, "missing chain description");
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // PATTERN
  // One xorshift generator per chain with its own seed, so a swapped chain shows as well.
  bit [CHAINS-1:0] pattern [MAX_LENGTH + EXTRA];
  logic [CHAINS-1:0] captured [MAX_LENGTH + EXTRA];

  task automatic make_pattern(int count);
    bit [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    for (int step = 0; step < count; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[step][chain] = state[chain][0];
      end
    end
  endtask

  // Bit s of a chain's output is pattern bit s - length + 1 after length inversions.
  function automatic int mismatches(int chain, int lag, int invert, int count);
    int wrong = 0;
    for (int step = lag - 1; step < count; step++) begin
      if (captured[step][chain] !== (pattern[step - lag + 1][chain] ^ invert[0])) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  function automatic bit lag_fits(int chain, int lag, int invert, int count);
    for (int step = count - 1; step >= lag - 1; step--) begin
      if (captured[step][chain] !== (pattern[step - lag + 1][chain] ^ invert[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // SEQUENCE
  int shift_cycles;
  int switch_cycles;

  initial begin
    clk_sel = 2'd0;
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

    // Power-up on clk_a
    repeat (RESET_CYCLES) @(posedge clk_a);
    #(PERIOD_A * 0.37);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_dm_n = 1'b1;
    repeat (100) @(posedge clk_a);
    if (!all_acks(2'd0)) begin
      $display("SCAN SHIFT FAIL: the muxes are not on clk_a after reset");
      $fatal(1, "no clk_a after reset");
    end

    // Test mode first, then the select, as the switch sequence requires
    test_mode = 1'b1;
    scan_clock_on = 1'b1;
    repeat (20) @(posedge clk_a);
    clk_sel = 2'd2;
    switch_cycles = 0;
    while (!all_acks(2'd2) && switch_cycles < SWITCH_LIMIT) begin
      @(posedge clk_a);
      switch_cycles++;
    end
    if (!all_acks(2'd2)) begin
      $display("SCAN SHIFT FAIL: the muxes did not reach clk_scan within %0d clk_a cycles", SWITCH_LIMIT);
      $fatal(1, "no switch to clk_scan");
    end
    $display("all nine muxes on clk_scan %0d clk_a cycles after clk_sel 2", switch_cycles);
    repeat (8) @(negedge clk_scan);

    // Shift
    shift_cycles = longest + EXTRA;
    make_pattern(shift_cycles);
    @(negedge clk_scan);
    scan_en = 1'b1;
    for (int step = 0; step < shift_cycles; step++) begin
      scan_in = pattern[step];
      @(negedge clk_scan);
      captured[step] = scan_out;
    end
    scan_en = 1'b0;

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = mismatches(chain, length[chain], parity[chain], shift_cycles);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %s, %0d pattern bits out as expected", chain, length[chain],
                 parity[chain] ? "inverting" : "not inverting", shift_cycles - length[chain] + 1);
      end else begin
        automatic int found = 0;
        errors++;
        for (int lag = 1; lag <= shift_cycles - 64 && found == 0; lag++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (found == 0 && lag_fits(chain, lag, invert, shift_cycles)) begin
              found = lag;
              $display("chain %0d: %0d of %0d bits wrong at length %0d, pattern seen %s after %0d shifts",
                       chain, wrong, shift_cycles - length[chain] + 1, length[chain],
                       invert ? "inverted" : "as shifted in", lag);
            end
          end
        end
        if (found == 0) begin
          $display("chain %0d: %0d of %0d bits wrong at length %0d, pattern not seen at any length",
                   chain, wrong, shift_cycles - length[chain] + 1, length[chain]);
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, shift_cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
