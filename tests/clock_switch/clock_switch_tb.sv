`timescale 1ns/1fs

module clock_switch_tb;

  // CASE FILE FORMAT
  localparam int MAX_ENTRIES = 131072;
  localparam int MAX_SAMPLES = 32768;
  localparam int META_WORDS = 136;
  localparam int PACKET_BASE = 8;
  localparam int PACKET_WORDS = 16;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_SAMPLE = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;
  localparam logic [3:0] KIND_IDLE = 4'd3;
  localparam logic [3:0] KIND_EVENT = 4'd4;

  localparam logic [7:0] EVENT_CLK_SEL = 8'd4;
  localparam logic [7:0] EVENT_WAIT = 8'd6;
  localparam logic [7:0] EVENT_CLK_B_STOP = 8'd8;
  localparam logic [7:0] EVENT_TEST_MODE = 8'd10;

  localparam int END_STOP = 0;

  // CLOCKS
  // clk_a and clk_b run at their constraint periods, so a whole high phase of
  // clk_a is exactly the 452.112 ps limit.
  localparam real PERIOD_A = 0.904224;
  localparam real PERIOD_B = 1.017252;
  localparam real PERIOD_FE = 4.069010;
  localparam real PERIOD_DM = 1.356336;
  localparam real PERIOD_SCAN = 10.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_dm = 1'b0;
  logic clk_scan = 1'b0;

  initial forever #(PERIOD_A / 2.0) clk_a = ~clk_a;

  // clk_b can be held stopped, as the case asks once
  realtime clk_b_stopped_until = 0.0;

  initial begin
    #0.313;
    forever begin
      #(PERIOD_B / 2.0);
      if (clk_b || $realtime >= clk_b_stopped_until)
        clk_b = ~clk_b;
    end
  end

  initial begin
    #1.127;
    forever #(PERIOD_FE / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    #0.719;
    forever #(PERIOD_DM / 2.0) clk_dm = ~clk_dm;
  end

  initial begin
    #2.5;
    forever #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;
  end

  // DUT
  logic [1:0] clk_sel = 2'd0;
  logic test_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_dm_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_config = 1'b0;
  logic [127:0] in_data = '0;
  logic [1:0] in_subband = 2'd0;
  wire in_ready;
  wire rp_tvalid;
  wire rp_tlast;
  wire [127:0] rp_tdata;
  wire [15:0] rp_tuser;
  logic rp_tready = 1'b1;
  wire [7:0] scan_out;

  bsd_top dut (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .clk_fe     (clk_fe),
    .clk_dm     (clk_dm),
    .clk_scan   (clk_scan),
    .clk_sel    (clk_sel),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .rst_fe_n   (rst_fe_n),
    .rst_dm_n   (rst_dm_n),
    .in_valid   (in_valid),
    .in_config  (in_config),
    .in_data    (in_data),
    .in_subband (in_subband),
    .in_ready   (in_ready),
    .rp_tvalid  (rp_tvalid),
    .rp_tlast   (rp_tlast),
    .rp_tdata   (rp_tdata),
    .rp_tuser   (rp_tuser),
    .rp_tready  (rp_tready),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // MUX OUTPUT MONITORS
  // Each probe is the output pin of the mux's OR3 cell, ahead of its tree.
  localparam int MUX_COUNT = 9;
  localparam int SOURCE_A = 0;
  localparam int SOURCE_B = 1;
  localparam int SOURCE_SCAN = 2;
  localparam int SOURCE_OTHER = 3;

  clock_pulse_monitor #(.NAME("top")) u_monitor_top (
    .clock (dut.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane0")) u_monitor_lane0 (
    .clock (dut.u_lane0.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane1")) u_monitor_lane1 (
    .clock (dut.u_lane1.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane2")) u_monitor_lane2 (
    .clock (dut.u_lane2.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane3")) u_monitor_lane3 (
    .clock (dut.u_lane3.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane4")) u_monitor_lane4 (
    .clock (dut.u_lane4.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane5")) u_monitor_lane5 (
    .clock (dut.u_lane5.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane6")) u_monitor_lane6 (
    .clock (dut.u_lane6.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));
  clock_pulse_monitor #(.NAME("lane7")) u_monitor_lane7 (
    .clock (dut.u_lane7.\u_clock_mux.u_clock_or .Y), .core_reset_n (rst_core_n));

  string mux_names [MUX_COUNT] = '{"top", "lane0", "lane1", "lane2", "lane3", "lane4", "lane5",
                                   "lane6", "lane7"};
  int mux_source [MUX_COUNT];
  int mux_run [MUX_COUNT];
  int mux_short [MUX_COUNT];

  always_comb begin
    mux_source[0] = u_monitor_top.source;
    mux_source[1] = u_monitor_lane0.source;
    mux_source[2] = u_monitor_lane1.source;
    mux_source[3] = u_monitor_lane2.source;
    mux_source[4] = u_monitor_lane3.source;
    mux_source[5] = u_monitor_lane4.source;
    mux_source[6] = u_monitor_lane5.source;
    mux_source[7] = u_monitor_lane6.source;
    mux_source[8] = u_monitor_lane7.source;
    mux_run[0] = u_monitor_top.run;
    mux_run[1] = u_monitor_lane0.run;
    mux_run[2] = u_monitor_lane1.run;
    mux_run[3] = u_monitor_lane2.run;
    mux_run[4] = u_monitor_lane3.run;
    mux_run[5] = u_monitor_lane4.run;
    mux_run[6] = u_monitor_lane5.run;
    mux_run[7] = u_monitor_lane6.run;
    mux_run[8] = u_monitor_lane7.run;
    mux_short[0] = u_monitor_top.short_phases;
    mux_short[1] = u_monitor_lane0.short_phases;
    mux_short[2] = u_monitor_lane1.short_phases;
    mux_short[3] = u_monitor_lane2.short_phases;
    mux_short[4] = u_monitor_lane3.short_phases;
    mux_short[5] = u_monitor_lane4.short_phases;
    mux_short[6] = u_monitor_lane5.short_phases;
    mux_short[7] = u_monitor_lane6.short_phases;
    mux_short[8] = u_monitor_lane7.short_phases;
  end

  // CASE DATA
  logic [143:0] stream [0:MAX_ENTRIES-1];
  logic [127:0] expected [0:MAX_SAMPLES-1];
  logic [31:0] meta [0:META_WORDS-1];

  string test_name = "clock_switch_netlist";
  string case_dir = "tests/cases";
  int entry_count;
  int error_count = 0;
  bit fail_fast = 1'b0;

  function automatic int packet_word(int word);
    return int'(meta[PACKET_BASE + word]);
  endfunction

  task automatic finish_fail(input string text);
    $display("%0t: %s", $realtime, text);
    $display("CLOCK SWITCH FAIL");
    $fatal(1, "%s", text);
  endtask

  task automatic mismatch(input string text);
    error_count++;
    $display("%0t: MISMATCH %s", $realtime, text);
    if (fail_fast)
      finish_fail(text);
  endtask

  always @(posedge clk_a) begin
    for (int m = 0; m < MUX_COUNT; m++)
      if (fail_fast && mux_short[m] != 0)
        finish_fail($sformatf("pulse shorter than half the clk_a period at the %s mux", mux_names[m]));
  end

  // REPLAY CHECKER
  // Each pass of the stream replays the case's one packet. Every sample beat is
  // compared with the next expected sample of its subband. A beat that matches
  // a later expected sample counts the ones skipped as lost, one that matches an
  // earlier sample counts as duplicated, and any other as corrupted.
  int packet = 0;
  int delivered [4] = '{0, 0, 0, 0};
  int delivered_total = 0;
  bit packet_started = 1'b0;
  bit packet_aborted [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int samples_checked [4] = '{0, 0, 0, 0};
  int lost [4] = '{0, 0, 0, 0};
  int duplicated [4] = '{0, 0, 0, 0};
  int corrupted [4] = '{0, 0, 0, 0};
  bit held_valid = 1'b0;
  logic [127:0] held_data;
  logic [15:0] held_user;
  logic held_last;

  task automatic check_sample(input int subband, input logic [127:0] data);
    int base;
    int limit;
    int index;
    int found;
    base = packet_word(6 + subband);
    limit = packet_word(10 + subband);
    index = delivered[subband];
    samples_checked[subband]++;
    if (index < limit && data === expected[base + index]) begin
      delivered[subband]++;
      delivered_total++;
      return;
    end
    found = -1;
    for (int i = 0; i < limit; i++)
      if (found < 0 && data === expected[base + i])
        found = i;
    if (found > index) begin
      lost[subband] += found - index;
      mismatch($sformatf("packet %0d subband %0d: %0d lost before sample %0d", packet,
                         subband, found - index, found));
      delivered_total += found + 1 - index;
      delivered[subband] = found + 1;
    end else if (found >= 0) begin
      duplicated[subband]++;
      mismatch($sformatf("packet %0d subband %0d: sample %0d again where %0d was expected", packet,
                         subband, found, index));
    end else begin
      corrupted[subband]++;
      mismatch($sformatf("packet %0d subband %0d sample %0d: got %h expected %h", packet, subband,
                         index, data, expected[base + index]));
      delivered[subband]++;
      delivered_total++;
    end
  endtask

  task automatic check_beat(input logic [127:0] data, input logic [15:0] user, input logic last);
    int in_use;
    in_use = packet_word(1);
    if (packet >= 4) begin
      mismatch($sformatf("beat after the fourth packet: tuser %h", user));
      return;
    end
    if (user[5:2] != packet_word(0) || user[9:6] != in_use[3:0])
      mismatch($sformatf("packet %0d: tuser %h, start symbol %0d and in use %b expected", packet,
                         user, packet_word(0), in_use[3:0]));
    if (!last) begin
      if (!in_use[user[1:0]])
        mismatch($sformatf("packet %0d: beat of subband %0d, not in use", packet, user[1:0]));
      else begin
        if (user[10] != !packet_started)
          mismatch($sformatf("packet %0d: first flag %b", packet, user[10]));
        check_sample(user[1:0], data);
      end
      packet_started = 1'b1;
      return;
    end
    $display("%0t: packet %0d end beat, tuser %h, after %0d %0d %0d %0d samples", $realtime,
             packet, user, delivered[0], delivered[1], delivered[2], delivered[3]);
    if (data !== '0 || user[1:0] != 2'd0 || user[10])
      mismatch($sformatf("packet %0d: end beat data %h tuser %h", packet, data, user));
    if (packet_aborted[packet]) begin
      if (!user[12] || user[11])
        mismatch($sformatf("packet %0d: the core reset should end it with an abort, tuser %h",
                           packet, user));
    end else begin
      if (packet_word(2) != END_STOP || user[12:11] != 2'b00)
        mismatch($sformatf("packet %0d: end reason in tuser %h, a STOP expected", packet, user));
      for (int s = 0; s < 4; s++)
        if (in_use[s] && delivered[s] != packet_word(10 + s))
          mismatch($sformatf("packet %0d subband %0d ends after %0d samples, %0d expected", packet,
                             s, delivered[s], packet_word(10 + s)));
    end
    packet++;
    packet_started = 1'b0;
    for (int s = 0; s < 4; s++)
      delivered[s] = 0;
    delivered_total = 0;
  endtask

  always @(posedge clk_dm) begin
    if (held_valid) begin
      if (rp_tvalid !== 1'b1)
        mismatch("rp_tvalid withdrawn before the beat was accepted");
      else if (rp_tdata !== held_data || rp_tuser !== held_user || rp_tlast !== held_last)
        mismatch("replay beat changed before it was accepted");
    end
    if (rp_tvalid === 1'b1 && rp_tready === 1'b1)
      check_beat(rp_tdata, rp_tuser, rp_tlast);
    held_valid = (rp_tvalid === 1'b1) && (rp_tready !== 1'b1);
    held_data = rp_tdata;
    held_user = rp_tuser;
    held_last = rp_tlast;
  end

  // PORT PAUSE
  // While test_mode is 1 the test muxes clock the ingress and replay ports from
  // clk_scan, so no transfer is offered or accepted from before it rises until
  // after it falls.
  bit ports_paused = 1'b0;

  always @(posedge clk_dm) rp_tready <= !ports_paused;

  // INGRESS DRIVER
  localparam real DRIVE_DELAY = 0.1;

  bit ingress_handshake = 1'b0;
  bit stream_abort = 1'b0;

  always @(posedge clk_fe) ingress_handshake = (in_valid === 1'b1 && in_ready === 1'b1);

  task automatic next_fe_cycle();
    @(posedge clk_fe);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_counts(input logic [127:0] data);
    bit reached;
    reached = 1'b0;
    while (!reached && !stream_abort) begin
      next_fe_cycle();
      reached = 1'b1;
      for (int s = 0; s < 4; s++)
        if (delivered[s] < int'(data[64 + 16 * s +: 16]))
          reached = 1'b0;
    end
  endtask

  // The case's own clock and test-mode events are followed only when asked.
  // Otherwise this bench runs its own switch sequence over the same stream.
  task automatic drive_stream(input int pass, input bit case_events);
    logic [143:0] entry;
    logic [3:0] kind;
    logic [7:0] code;
    int gap;
    $display("%0t: stream pass %0d starts", $realtime, pass);
    next_fe_cycle();
    for (int i = 0; i < entry_count && !stream_abort; i++) begin
      entry = stream[i];
      kind = entry[143:140];
      gap = int'(entry[137:128]);
      case (kind)
        KIND_SAMPLE, KIND_CONFIG: begin
          while (ports_paused)
            next_fe_cycle();
          in_valid = 1'b1;
          in_config = (kind == KIND_CONFIG);
          in_subband = entry[139:138];
          in_data = entry[127:0];
          do
            next_fe_cycle();
          while (!ingress_handshake && !stream_abort);
          in_valid = 1'b0;
          repeat (gap) next_fe_cycle();
        end
        KIND_IDLE: repeat (int'(entry[31:0])) next_fe_cycle();
        KIND_EVENT: begin
          code = entry[7:0];
          case (code)
            EVENT_CLK_SEL: begin
              if (case_events) begin
                clk_sel = entry[33:32];
                $display("%0t: case sets clk_sel %0d, replay at %0d %0d samples", $realtime,
                         clk_sel, delivered[0], delivered[1]);
              end
            end
            EVENT_CLK_B_STOP: begin
              if (case_events) begin
                clk_b_stopped_until = $realtime + real'(entry[63:32]);
                $display("%0t: case stops clk_b for %0d ns", $realtime, entry[63:32]);
              end
            end
            EVENT_TEST_MODE: begin
              if (case_events) begin
                test_mode = entry[32];
                $display("%0t: case sets test_mode %0d", $realtime, test_mode);
              end
            end
            EVENT_WAIT: wait_counts(entry[127:0]);
            default: finish_fail($sformatf("event %0d in entry %0d is not supported here", code, i));
          endcase
        end
        KIND_END: break;
        default: finish_fail($sformatf("unknown entry kind %0d at entry %0d", kind, i));
      endcase
    end
    in_valid = 1'b0;
    $display("%0t: stream pass %0d %s", $realtime, pass, stream_abort ? "cut by the core reset" : "done");
  endtask

  // SWITCHES
  localparam int SETTLED_PULSES = 8;
  localparam real SWITCH_LIMIT_NS = 3000.0;

  string source_names [4] = '{"clk_a", "clk_b", "clk_scan", "other"};
  int switch_count = 0;
  realtime longest_switch = 0.0;

  function automatic bit all_on(input int source);
    for (int m = 0; m < MUX_COUNT; m++)
      if (mux_source[m] != source || mux_run[m] < SETTLED_PULSES)
        return 1'b0;
    return 1'b1;
  endfunction

  // A switch is complete when every mux output has carried several whole high
  // phases of the new input in a row.
  task automatic wait_settled(input int source, input realtime started, input string label);
    realtime took;
    while (!all_on(source)) begin
      #1.0;
      if ($realtime - started > 2.0 * SWITCH_LIMIT_NS)
        finish_fail($sformatf("%s: the muxes did not all reach %s", label, source_names[source]));
    end
    took = $realtime - started;
    $display("%0t: %s complete after %0.1f ns, replay at %0d %0d samples", $realtime, label, took,
             delivered[0], delivered[1]);
    if (took > longest_switch)
      longest_switch = took;
    if (took > SWITCH_LIMIT_NS)
      mismatch($sformatf("%s took %0.1f ns", label, took));
    switch_count++;
  endtask

  task automatic switch_to(input logic [1:0] select, input string label);
    realtime started;
    started = $realtime;
    $display("%0t: %s, clk_sel %0d, replay at %0d %0d samples", $realtime, label, select,
             delivered[0], delivered[1]);
    clk_sel = select;
    wait_settled(int'(select), started, label);
  endtask

  task automatic wait_replayed(input int target_packet, input int count);
    while (packet < target_packet || (packet == target_packet && delivered_total < count))
      #10.0;
  endtask

  task automatic pause_ports();
    ports_paused = 1'b1;
    wait (in_valid === 1'b0);
    #20.0;
  endtask

  task automatic resume_ports();
    #20.0;
    ports_paused = 1'b0;
  endtask

  // In the first kind the reset falls a given time into the first pulse that
  // the top mux's new gate passes, before the switch has been acknowledged. In
  // the other it falls that time after lane 0's mux has closed its old gate,
  // while no input is passed.
  int core_resets = 0;

  task automatic switch_with_core_reset(input logic [1:0] select, input bit in_gap,
                                        input real delay);
    realtime started;
    string label;
    label = $sformatf("%s to %s with a core reset %s", source_names[clk_sel],
                      source_names[select], in_gap ? "while all gates are closed"
                                                   : "in the first pulse");
    started = $realtime;
    $display("%0t: %s, clk_sel %0d, replay at %0d %0d samples", $realtime, label, select,
             delivered[0], delivered[1]);
    clk_sel = select;
    if (in_gap)
      wait (dut.u_lane0.clk_ack === 2'd3);
    else if (select == 2'd1)
      wait (dut.\u_clock_mux.u_gate_b.u_icg .GCLK === 1'b1);
    else
      wait (dut.\u_clock_mux.u_gate_a.u_icg .GCLK === 1'b1);
    #(delay);
    $display("%0t: rst_core_n falls, lane acks %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             dut.u_lane0.clk_ack, dut.u_lane1.clk_ack, dut.u_lane2.clk_ack, dut.u_lane3.clk_ack,
             dut.u_lane4.clk_ack, dut.u_lane5.clk_ack, dut.u_lane6.clk_ack, dut.u_lane7.clk_ack);
    if (packet < 4) begin
      stream_abort = 1'b1;
      packet_aborted[packet] = 1'b1;
    end
    core_resets++;
    rst_core_n = 1'b0;
    #10.0;
    rst_core_n = 1'b1;
    wait_settled(int'(select), started, label);
  endtask

  // test_mode changes only while clk_sel names a functional clock
  task automatic scan_round(input logic [1:0] home, input string home_name);
    pause_ports();
    test_mode = 1'b1;
    #20.0;
    switch_to(2'd2, {home_name, " to clk_scan"});
    #1000.0;
    switch_to(home, {"clk_scan to ", home_name});
    #20.0;
    test_mode = 1'b0;
    resume_ports();
  endtask

  task automatic next_pass(input int done);
    for (int step = 0; step < 500 && packet < done; step++)
      #100.0;
    if (packet < done)
      finish_fail($sformatf("packet %0d did not end within 50 us of its stream", done - 1));
    #1000.0;
    stream_abort = 1'b0;
  endtask

  // RUN
  initial begin
    int repeated;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    fail_fast = $test$plusargs("fail_fast");
    for (int i = 0; i < META_WORDS; i++)
      meta[i] = '0;
    $readmemh({case_dir, "/", test_name, ".meta.hex"}, meta);
    if (meta[0] !== 32'hB5D00001)
      finish_fail($sformatf("no case data for %s in %s", test_name, case_dir));
    $readmemh({case_dir, "/", test_name, ".in.hex"}, stream);
    $readmemh({case_dir, "/", test_name, ".exp.hex"}, expected);
    entry_count = int'(meta[1]);
    if (entry_count > MAX_ENTRIES || int'(meta[3]) > MAX_SAMPLES || int'(meta[2]) != 1
        || meta[4] != 0)
      finish_fail("the case must have one packet and start on clk_a");

    // Damaged expectation, to see the checker fail. With one sample given twice,
    // the replay seems to skip one.
    if ($value$plusargs("repeat_expected=%d", repeated)) begin
      for (int i = packet_word(10) - 1; i > repeated; i--)
        expected[packet_word(6) + i] = expected[packet_word(6) + i - 1];
      $display("expected sample %0d of subband 0 given twice", repeated);
    end

    $display("run %s: %0d entries, subbands in use %b, %0d %0d %0d %0d samples expected", test_name,
             entry_count, 4'(packet_word(1)), packet_word(10), packet_word(11), packet_word(12),
             packet_word(13));

    fork
      begin
        #300000.0;
        finish_fail($sformatf("watchdog: packet %0d, %0d %0d samples", packet, delivered[0],
                              delivered[1]));
      end
    join_none

    #40.0;
    rst_core_n = 1'b1;
    #7.3;
    rst_fe_n = 1'b1;
    #5.9;
    rst_dm_n = 1'b1;
    repeat (20) @(posedge clk_fe);

    // Pass 1: every kind of switch from clk_a during one replay, the last with a
    // core reset in the first clk_b pulse
    fork
      drive_stream(1, 1'b0);
      begin
        wait_replayed(0, 300);
        switch_to(2'd1, "clk_a to clk_b");
        wait_replayed(0, 900);
        switch_to(2'd0, "clk_b to clk_a");
        wait_replayed(0, 1500);
        scan_round(2'd0, "clk_a");
        wait_replayed(0, 2400);
        switch_with_core_reset(2'd1, 1'b0, 0.2);
      end
    join
    next_pass(1);

    // Pass 2: the same stream after the reset, on clk_b, into and out of shift from clk_b
    fork
      drive_stream(2, 1'b0);
      begin
        wait_replayed(1, 300);
        switch_to(2'd0, "clk_b to clk_a");
        wait_replayed(1, 900);
        switch_to(2'd1, "clk_a to clk_b");
        wait_replayed(1, 1500);
        scan_round(2'd1, "clk_b");
        wait_replayed(1, 2400);
        switch_to(2'd0, "clk_b to clk_a");
      end
    join
    next_pass(2);

    // Pass 3: a core reset while every gate is closed
    fork
      drive_stream(3, 1'b0);
      begin
        wait_replayed(2, 1200);
        switch_with_core_reset(2'd1, 1'b1, 0.2);
      end
    join
    next_pass(3);

    // Pass 4: the case's own switches, from clk_a, among them one during the
    // hypotheses and one while clk_b is held stopped
    switch_to(2'd0, "clk_b to clk_a");
    drive_stream(4, 1'b1);
    next_pass(4);

    // Core resets in the first clk_b pulse at other phases of clk_a, without traffic
    if (clk_sel != 2'd0)
      switch_to(2'd0, {source_names[clk_sel], " to clk_a"});
    for (int step = 0; step < 16; step++) begin
      #(37.0 + 0.613 * step);
      switch_with_core_reset(2'd1, 1'b0, 0.03 * (step + 1));
      switch_to(2'd0, "clk_b to clk_a");
    end

    report();
  end

  // REPORT
  task automatic report_mux(input string name, input longint min_high, input longint min_low,
                            input longint min_in_reset, input int pulses_a, input int pulses_b,
                            input int pulses_scan, input int pulses_other, input int phases_in_reset,
                            input int short_phases, input int unknown_edges);
    $display("RESULT mux %s min_high_ps %8.3f min_low_ps %8.3f pulses_a %6d pulses_b %6d pulses_scan %4d pulses_other %2d in_reset_phases %2d min_in_reset_ps %8.3f short %0d unknown %0d",
             name, real'(min_high) / 1.0e3, real'(min_low) / 1.0e3, pulses_a, pulses_b,
             pulses_scan, pulses_other, phases_in_reset,
             (phases_in_reset > 0) ? real'(min_in_reset) / 1.0e3 : 0.0, short_phases, unknown_edges);
    if (short_phases != 0)
      mismatch($sformatf("%0d phases shorter than 452.112 ps at the %s mux", short_phases, name));
    if (unknown_edges != 0)
      mismatch($sformatf("%0d unknown edges at the %s mux outside a core reset", unknown_edges, name));
    if (pulses_a == 0 || pulses_b == 0 || pulses_scan == 0)
      mismatch($sformatf("the %s mux did not pass all three clocks", name));
  endtask

  `define REPORT_MUX(NAME, MONITOR) \
    report_mux(NAME, MONITOR.min_high, MONITOR.min_low, MONITOR.min_in_reset, \
               MONITOR.pulses[SOURCE_A], MONITOR.pulses[SOURCE_B], MONITOR.pulses[SOURCE_SCAN], \
               MONITOR.pulses[SOURCE_OTHER], MONITOR.phases_in_reset, MONITOR.short_phases, \
               MONITOR.unknown_edges)

  task automatic report();
    `REPORT_MUX("top", u_monitor_top);
    `REPORT_MUX("lane0", u_monitor_lane0);
    `REPORT_MUX("lane1", u_monitor_lane1);
    `REPORT_MUX("lane2", u_monitor_lane2);
    `REPORT_MUX("lane3", u_monitor_lane3);
    `REPORT_MUX("lane4", u_monitor_lane4);
    `REPORT_MUX("lane5", u_monitor_lane5);
    `REPORT_MUX("lane6", u_monitor_lane6);
    `REPORT_MUX("lane7", u_monitor_lane7);
    for (int s = 0; s < 4; s++)
      if (samples_checked[s] != 0)
        $display("RESULT subband %0d samples_checked %0d lost %0d duplicated %0d corrupted %0d", s,
                 samples_checked[s], lost[s], duplicated[s], corrupted[s]);
    $display("RESULT switches %0d core_resets %0d longest_ns %0.1f packets %0d", switch_count,
             core_resets, longest_switch, packet);
    if (error_count != 0)
      finish_fail($sformatf("%0d mismatches", error_count));
    $display("CLOCK SWITCH PASS");
    $finish;
  endtask

endmodule
