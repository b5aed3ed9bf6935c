`timescale 1ns/1ps

module bsd_tb;

  // CASE FILE FORMAT
  localparam int MAX_ENTRIES = 262144;
  localparam int MAX_SAMPLES = 65536;
  localparam int META_WORDS = 136;
  localparam int PACKET_BASE = 8;
  localparam int PACKET_WORDS = 16;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_SAMPLE = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;
  localparam logic [3:0] KIND_IDLE = 4'd3;
  localparam logic [3:0] KIND_EVENT = 4'd4;

  localparam logic [7:0] EVENT_RESET_FE = 8'd1;
  localparam logic [7:0] EVENT_RESET_CORE = 8'd2;
  localparam logic [7:0] EVENT_RESET_DM = 8'd3;
  localparam logic [7:0] EVENT_CLK_SEL = 8'd4;
  localparam logic [7:0] EVENT_READY_LOW = 8'd5;
  localparam logic [7:0] EVENT_WAIT = 8'd6;
  localparam logic [7:0] EVENT_RANDOM_READY = 8'd7;
  localparam logic [7:0] EVENT_CLK_B_STOP = 8'd8;
  localparam logic [7:0] EVENT_READY_LOW_FIRST = 8'd9;
  localparam logic [7:0] EVENT_TEST_MODE = 8'd10;
  localparam logic [7:0] EVENT_CLOCK_STOP = 8'd11;
  localparam logic [7:0] EVENT_CLOCK_START = 8'd12;

  localparam int END_STOP = 0;
  localparam int END_OVERRUN = 1;
  localparam int END_ABORT = 2;
  localparam int END_DM_RESET = 3;
  localparam int END_CORE_RESET = 4;

  localparam int FIGURE_LIMIT = 2300;

  // in_ready after a reset, in clk_fe edges counted from the reset's rise: 1 again
  // exactly at this edge
  localparam int CORE_RESET_RISE_EDGES = 5;
  localparam int FE_RESET_RISE_EDGES = 3;

  localparam int FLAG_FIGURE = 0;
  localparam int FLAG_STALLS = 1;
  localparam int FLAG_CORE_RESET_WAIT = 2;
  localparam int FLAG_FIRST_BEAT = 3;
  localparam int FLAG_READY_HIGH = 4;

  // CLOCKS
  real period_a = 0.904224;
  localparam real PERIOD_B = 1.017252;
  localparam real PERIOD_FE = 4.069010;
  localparam real PERIOD_DM = 1.356336;
  localparam real PERIOD_SCAN = 10.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_dm = 1'b0;
  logic clk_scan = 1'b0;

  // Either core clock can be stopped low, the way a switch leaves it
  bit clk_a_stopped = 1'b0;
  bit clk_b_stopped = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_a))
      $display("clk_a period %0.6f ns", period_a);
    forever begin
      #(period_a / 2.0);
      if (clk_a || !clk_a_stopped)
        clk_a = ~clk_a;
    end
  end

  // clk_b can also be held stopped for a while to starve a switch to it
  realtime clk_b_stopped_until = 0.0;

  initial begin
    #0.313;
    forever begin
      #(PERIOD_B / 2.0);
      if (clk_b || ($realtime >= clk_b_stopped_until && !clk_b_stopped))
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

  longint cycles_a = 0;
  longint cycles_b = 0;

  always @(posedge clk_a) cycles_a <= cycles_a + 1;
  always @(posedge clk_b) cycles_b <= cycles_b + 1;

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
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE DATA
  logic [143:0] stream [0:MAX_ENTRIES-1];
  logic [127:0] expected [0:MAX_SAMPLES-1];
  logic [31:0] meta [0:META_WORDS-1];
  longint handshake_cycles [0:MAX_ENTRIES-1];

  string test_name;
  string case_dir = "tests/cases";
  int entry_count;
  int packet_count;
  bit keep_going = 1'b0;
  int error_count = 0;

  function automatic int packet_word(int packet, int word);
    return int'(meta[PACKET_BASE + PACKET_WORDS * packet + word]);
  endfunction

  function automatic int minimum_count(int packet, int subband);
    logic [31:0] packed_counts;
    packed_counts = meta[PACKET_BASE + PACKET_WORDS * packet + 14 + subband / 2];
    return (subband % 2) ? int'(packed_counts[31:16]) : int'(packed_counts[15:0]);
  endfunction

  task automatic finish_fail(input string text);
    $display("%0t: %s", $realtime, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  task automatic mismatch(input string text);
    error_count++;
    $display("%0t: MISMATCH %s", $realtime, text);
    if (!keep_going)
      finish_fail(text);
  endtask

  // REPLAY CHECKER STATE
  int packet = 0;
  int delivered [4];
  bit packet_started = 1'b0;
  bit error_flag_seen = 1'b0;
  bit held_valid = 1'b0;
  logic [127:0] held_data;
  logic [15:0] held_user;
  logic held_last;
  bit dm_reset_seen = 1'b0;

  // RESET PORT CHECKS
  int fe_edges_after_fe_rise = 99;
  realtime core_rise_time = 0.0;
  realtime fe_rise_time = 0.0;
  int dm_edges_after_dm_rise = 99;
  bit checks_armed = 1'b0;

  always @(negedge rst_fe_n) begin
    #0.05;
    if (checks_armed && in_ready !== 1'b0)
      mismatch("in_ready stays high after rst_fe_n falls");
  end

  // A dm reset ends the open packet without an end beat.
  always @(negedge rst_dm_n) begin
    held_valid = 1'b0;
    if (checks_armed) begin
      if (packet < packet_count && packet_word(packet, 2) == END_DM_RESET)
        close_packet();
      else
        mismatch("dm reset outside a packet that expects it");
    end
    #0.05;
    if (checks_armed && rp_tvalid !== 1'b0)
      mismatch("rp_tvalid stays high after rst_dm_n falls");
  end

  always @(posedge rst_fe_n) begin
    fe_edges_after_fe_rise = 0;
    fe_rise_time = $realtime;
  end
  always @(posedge rst_dm_n) dm_edges_after_dm_rise = 0;

  // Core reset at the ingress port. The stream goes on from the first clk_fe edge
  // after rst_core_n falls, so a beat is offered at every edge until the port
  // has recovered. Whether in_ready falls at once or a little later, each beat
  // handshaked after the fall must take effect, and the cases make each of the
  // first four change the replay.
  int core_fall_edges = 99;                      // clk_fe edges since rst_core_n fell
  int core_rise_edges = 99;                      // since it rose
  bit core_gate_watch = 1'b0;                    // from the fall until in_ready recovers
  bit core_gate_fell = 1'b0;
  int core_gate_fall_edge;
  int beats_after_core_fall = 0;                 // handshaked before in_ready fell

  always @(negedge rst_core_n) begin
    core_fall_edges = 0;
    core_rise_edges = 99;
    if (checks_armed) begin
      core_gate_watch = 1'b1;
      core_gate_fell = 1'b0;
      beats_after_core_fall = 0;
    end
  end
  always @(posedge rst_core_n) begin
    core_rise_edges = 0;
    core_rise_time = $realtime;
  end

  always @(posedge clk_fe) begin
    if (fe_edges_after_fe_rise < 99)
      fe_edges_after_fe_rise++;
    if (core_fall_edges < 99)
      core_fall_edges++;
    if (core_rise_edges < 99)
      core_rise_edges++;
    if (checks_armed) begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1)
        mismatch("in_ready unknown");
      if (in_ready === 1'b1 && (rst_fe_n === 1'b0 || fe_edges_after_fe_rise < FE_RESET_RISE_EDGES))
        mismatch($sformatf("in_ready high at clk_fe edge %0d after rst_fe_n rose, before edge %0d",
                           fe_edges_after_fe_rise, FE_RESET_RISE_EDGES));
      if (in_ready !== 1'b1 && fe_edges_after_fe_rise == FE_RESET_RISE_EDGES && rst_fe_n === 1'b1
          && rst_core_n === 1'b1 && core_rise_edges >= CORE_RESET_RISE_EDGES && !core_gate_watch)
        mismatch($sformatf("in_ready still low at clk_fe edge %0d after rst_fe_n rose",
                           FE_RESET_RISE_EDGES));

      if (core_gate_watch) begin
        if (!core_gate_fell) begin
          if (in_ready === 1'b0) begin
            core_gate_fell = 1'b1;
            core_gate_fall_edge = core_fall_edges;
          end else if (in_valid === 1'b1) begin
            beats_after_core_fall++;
          end
        end
        if (core_gate_fell && in_ready === 1'b1) begin
          core_gate_watch = 1'b0;
          if (rst_core_n !== 1'b1)
            mismatch("in_ready rises while rst_core_n is low");
          else if (core_rise_edges < CORE_RESET_RISE_EDGES)
            mismatch($sformatf("in_ready rises at clk_fe edge %0d after rst_core_n rose, before edge %0d",
                               core_rise_edges, CORE_RESET_RISE_EDGES));
          else
            $display("%0t: in_ready fell at clk_fe edge %0d after rst_core_n fell and rose at edge %0d after it rose; %0d beats handshaked after the fall, before it fell",
                     $realtime, core_gate_fall_edge, core_rise_edges, beats_after_core_fall);
        end else if (rst_core_n === 1'b1 && core_rise_edges >= CORE_RESET_RISE_EDGES
                     && rst_fe_n === 1'b1 && fe_edges_after_fe_rise >= FE_RESET_RISE_EDGES) begin
          core_gate_watch = 1'b0;
          if (core_gate_fell)
            mismatch($sformatf("in_ready still low at clk_fe edge %0d after rst_core_n rose",
                               core_rise_edges));
          else
            $display("%0t: in_ready stayed high through the core reset; %0d beats handshaked after the fall",
                     $realtime, beats_after_core_fall);
        end
      end
    end
  end

  // ingress back-pressure outside resets
  int ingress_stalls = 0;

  always @(posedge clk_fe)
    if (checks_armed && in_valid && in_ready === 1'b0 && rst_fe_n && rst_core_n
        && fe_edges_after_fe_rise > 4 && !core_gate_watch)
      ingress_stalls++;

  // in_ready high throughout, for the cases that ask for it
  always @(posedge clk_fe)
    if (checks_armed && meta[6][FLAG_READY_HIGH] && in_ready !== 1'b1 && rst_fe_n && rst_core_n
        && fe_edges_after_fe_rise >= FE_RESET_RISE_EDGES && core_rise_edges > CORE_RESET_RISE_EDGES
        && !core_gate_watch)
      mismatch("in_ready low outside a reset, and the case needs it high throughout");

  always @(posedge clk_dm) begin
    if (dm_edges_after_dm_rise < 99)
      dm_edges_after_dm_rise++;
    if (checks_armed) begin
      if (rp_tvalid !== 1'b0 && rp_tvalid !== 1'b1)
        mismatch("rp_tvalid unknown");
      if (rp_tvalid === 1'b1 && (rst_dm_n === 1'b0 || dm_edges_after_dm_rise == 1))
        mismatch("rp_tvalid high while the replay port is in its own reset");
    end
  end

`ifdef BENCH_PROBES
  // SWITCH TIME
  // No port shows the end of a switch, so make bench reads the controller's
  // select, hold and the nine acknowledges. The sign-off build leaves this out
  // and relies on the cases that stop the old clock 3 us after the change.
  localparam real SWITCH_LIMIT_NS = 3000.0;

  bit switch_open = 1'b0;
  bit switch_queued = 1'b0;
  realtime switch_start;
  logic [1:0] switch_target;
  logic [1:0] switch_queued_target;

  function automatic logic [1:0] requested_clock(input logic [1:0] select);
    return (select == 2'd2 && !test_mode) ? 2'd0 : select;
  endfunction

  always @(clk_sel) begin
    if (checks_armed && clk_sel != 2'd3) begin
      if (switch_open) begin
        switch_queued = 1'b1;
        switch_queued_target = requested_clock(clk_sel);
      end else if (requested_clock(clk_sel) != dut.mux_sel) begin
        switch_open = 1'b1;
        switch_start = $realtime;
        switch_target = requested_clock(clk_sel);
      end
    end
  end

  // A core reset returns every mux to clk_a and starts any switch anew.
  always @(negedge rst_core_n) begin
    switch_open = 1'b0;
    switch_queued = 1'b0;
  end

  always @(posedge clk_fe) begin
    if (switch_open) begin
      if (dut.mux_sel == switch_target && dut.top_ack == switch_target
          && dut.lane_ack == {8{switch_target}} && !dut.hold) begin
        switch_open = 1'b0;
        $display("%0t: switch to clock %0d complete %0.3f us after clk_sel changed, rst_fe_n %b",
                 $realtime, switch_target, ($realtime - switch_start) / 1000.0, rst_fe_n);
        if (switch_queued && switch_queued_target != switch_target) begin
          switch_open = 1'b1;
          switch_start = $realtime;
          switch_target = switch_queued_target;
        end
        switch_queued = 1'b0;
      end else if ($realtime - switch_start > SWITCH_LIMIT_NS) begin
        switch_open = 1'b0;
        mismatch($sformatf("switch to clock %0d not complete %0.0f ns after clk_sel changed (mux_sel %0d, hold %b, acks %b %h)",
                           switch_target, SWITCH_LIMIT_NS, dut.mux_sel, dut.hold, dut.top_ack,
                           dut.lane_ack));
      end
    end
  end
`endif

  // REPLAY SINK
  int ready_percent = 100;
  realtime ready_low_until = 0.0;
  realtime ready_hold_after_first = -1.0;       // ns, armed by an event until a first beat shows

  always @(posedge clk_dm) begin
    if (ready_hold_after_first >= 0.0 && rp_tvalid === 1'b1) begin
      ready_low_until = $realtime + ready_hold_after_first;
      $display("%0t: first beat of packet %0d on rp_tvalid (tuser %h), rp_tready held low for %0.0f ns",
               $realtime, packet, rp_tuser, ready_hold_after_first);
      ready_hold_after_first = -1.0;
    end
    if ($realtime < ready_low_until)
      rp_tready <= 1'b0;
    else if (ready_percent >= 100)
      rp_tready <= 1'b1;
    else
      rp_tready <= ($urandom_range(99) < ready_percent);
  end

  // Core reset at the replay port. Only rst_dm_n clears the output register, so
  // a beat waiting when rst_core_n falls must still be accepted unchanged; the
  // rest of the FIFO is dropped and the open packet gets one abort end beat.
  bit core_reset_watch = 1'b0;
  bit core_reset_waiting = 1'b0;
  int core_reset_packet;
  int core_reset_beats;
  logic [127:0] core_reset_data;
  logic [15:0] core_reset_user;
  bit last_error_flag = 1'b0;

  always @(negedge rst_core_n) begin
    if (checks_armed) begin
      core_reset_waiting = (rp_tvalid === 1'b1);
      core_reset_data = rp_tdata;
      core_reset_user = rp_tuser;
      core_reset_watch = packet_started || (rp_tvalid === 1'b1 && rp_tuser[10] === 1'b1);
      core_reset_packet = packet;
      core_reset_beats = 0;
      $display("%0t: rst_core_n falls, replay beat %s on rp_tvalid, rp_tready %b, packet %0d %s",
               $realtime, core_reset_waiting ? "waiting" : "not", rp_tready, packet,
               core_reset_watch ? "open" : "not open");
      if (meta[6][FLAG_CORE_RESET_WAIT] && !(core_reset_waiting && rp_tready === 1'b0))
        mismatch("the case needs a replay beat waiting with rp_tready low when rst_core_n falls");
    end
  end

  task automatic check_after_core_reset(input logic [127:0] data, input logic [15:0] user,
                                        input logic last);
    if (!core_reset_watch || packet != core_reset_packet)
      return;
    if (!last) begin
      core_reset_beats++;
      if (core_reset_beats > 1)
        mismatch($sformatf("packet %0d: sample beat %0d after the core reset, the FIFO behind the output register should be dropped",
                           packet, core_reset_beats));
      else if (core_reset_waiting && (data !== core_reset_data || user !== core_reset_user))
        mismatch($sformatf("packet %0d: the beat accepted after the core reset (tuser %h) is not the one waiting at it (tuser %h)",
                           packet, user, core_reset_user));
    end else begin
      if (core_reset_waiting && core_reset_beats == 0)
        mismatch($sformatf("packet %0d: end beat before the beat waiting at the core reset", packet));
      if (user[13] != last_error_flag)
        mismatch($sformatf("packet %0d: configuration error flag %b on the end beat after the core reset, the last beat sent had %b",
                           packet, user[13], last_error_flag));
      core_reset_watch = 1'b0;
    end
  endtask

  // REPLAY CHECKER
  longint first_beat_cycles [0:7];
  bit first_beat_timed [0:7];
  int beats_total = 0;

  task automatic close_packet();
    int in_use;
    in_use = packet_word(packet, 1);
    for (int s = 0; s < 4; s++) begin
      if (in_use[s] && delivered[s] < minimum_count(packet, s))
        mismatch($sformatf("packet %0d subband %0d ends after %0d samples, at least %0d expected",
                           packet, s, delivered[s], minimum_count(packet, s)));
    end
    $display("%0t: packet %0d complete (%0d %0d %0d %0d samples)", $realtime, packet,
             delivered[0], delivered[1], delivered[2], delivered[3]);
    packet++;
    for (int s = 0; s < 4; s++)
      delivered[s] = 0;
    packet_started = 1'b0;
    error_flag_seen = 1'b0;
  endtask

  task automatic check_beat(input logic [127:0] data, input logic [15:0] user, input logic last);
    int symbol;
    int in_use;
    int end_kind;
    int error_first;
    int error_end;
    int subband;
    int index;
    logic [127:0] want;
    beats_total++;
    if (packet >= packet_count) begin
      mismatch($sformatf("beat after the last expected packet: tuser %h tlast %b", user, last));
      return;
    end
    symbol = packet_word(packet, 0);
    in_use = packet_word(packet, 1);
    end_kind = packet_word(packet, 2);
    error_first = packet_word(packet, 3);
    error_end = packet_word(packet, 4);
    if (user[15:14] != 2'b00)
      mismatch($sformatf("packet %0d: rp_tuser[15:14] = %b", packet, user[15:14]));
    if (user[5:2] != symbol[3:0])
      mismatch($sformatf("packet %0d: start symbol %0d, expected %0d", packet, user[5:2], symbol));
    if (user[9:6] != in_use[3:0])
      mismatch($sformatf("packet %0d: subbands in use %b, expected %b", packet, user[9:6],
                         in_use[3:0]));
    if (last)
      $display("%0t: packet %0d end beat, tuser %h, after %0d %0d %0d %0d samples", $realtime,
               packet, user, delivered[0], delivered[1], delivered[2], delivered[3]);
    if (last && end_kind == END_CORE_RESET && !(core_reset_watch && packet == core_reset_packet))
      mismatch($sformatf("packet %0d: end beat, but no core reset fell while it was open", packet));
    check_after_core_reset(data, user, last);
    if (!last) begin
      subband = user[1:0];
      if (user[11] || user[12])
        mismatch($sformatf("packet %0d: end reason on a sample beat (tuser %h)", packet, user));
      if (!in_use[subband])
        mismatch($sformatf("packet %0d: beat of subband %0d, not in use", packet, subband));
      if (user[10] != !packet_started)
        mismatch($sformatf("packet %0d: first flag %b on beat %0d", packet, user[10],
                           delivered[0] + delivered[1] + delivered[2] + delivered[3]));
      if (!packet_started && error_first != 2 && user[13] != error_first[0])
        mismatch($sformatf("packet %0d: configuration error flag %b on the first beat, expected %0d",
                           packet, user[13], error_first));
      if (error_flag_seen && !user[13])
        mismatch($sformatf("packet %0d: configuration error flag cleared within the packet", packet));
      error_flag_seen |= user[13];
      last_error_flag = user[13];
      if (delivered[subband] >= packet_word(packet, 10 + subband)) begin
        mismatch($sformatf("packet %0d subband %0d: sample %0d beyond the %0d that can be replayed",
                           packet, subband, delivered[subband], packet_word(packet, 10 + subband)));
        return;
      end
      index = packet_word(packet, 6 + subband) + delivered[subband];
      want = expected[index];
      if (data !== want)
        mismatch($sformatf("packet %0d subband %0d sample %0d: got %h expected %h",
                           packet, subband, delivered[subband], data, want));
      delivered[subband]++;
      packet_started = 1'b1;
    end else begin
      if (end_kind == END_DM_RESET)
        mismatch($sformatf("packet %0d: end beat, but a dm reset ends this packet", packet));
      if (data !== '0)
        mismatch($sformatf("packet %0d: end beat data %h", packet, data));
      if (user[1:0] != 2'd0 || user[10])
        mismatch($sformatf("packet %0d: end beat subband %0d first %b", packet, user[1:0],
                           user[10]));
      if (user[11] != (end_kind == END_OVERRUN))
        mismatch($sformatf("packet %0d: end beat overrun flag %b, end reason %0d", packet,
                           user[11], end_kind));
      if (user[12] != (end_kind == END_ABORT || end_kind == END_CORE_RESET))
        mismatch($sformatf("packet %0d: end beat abort flag %b, end reason %0d", packet,
                           user[12], end_kind));
      if (error_end != 2 && user[13] != error_end[0])
        mismatch($sformatf("packet %0d: configuration error flag %b on the end beat, expected %0d",
                           packet, user[13], error_end));
      // A replay whose rewind word was overwritten before it opened is its end beat alone.
      if (!packet_started && packet_word(packet, 10) + packet_word(packet, 11)
          + packet_word(packet, 12) + packet_word(packet, 13) != 0)
        mismatch($sformatf("packet %0d: end beat before any sample", packet));
      close_packet();
    end
  endtask

  always @(posedge clk_dm) begin
    if (rst_dm_n === 1'b0) begin
      held_valid = 1'b0;
      dm_reset_seen = 1'b1;
    end else begin
      if (held_valid && !dm_reset_seen) begin
        if (rp_tvalid !== 1'b1)
          mismatch("rp_tvalid withdrawn before the beat was accepted");
        else if (rp_tdata !== held_data || rp_tuser !== held_user || rp_tlast !== held_last)
          mismatch("replay beat changed before it was accepted");
      end
      dm_reset_seen = 1'b0;
      if (rp_tvalid === 1'b1 && rp_tready === 1'b1)
        check_beat(rp_tdata, rp_tuser, rp_tlast);
      held_valid = (rp_tvalid === 1'b1) && (rp_tready !== 1'b1);
      held_data = rp_tdata;
      held_user = rp_tuser;
      held_last = rp_tlast;
    end
  end

  // first beat of a packet, for the hypothesis figure
  always @(posedge clk_dm) begin
    #0.001;
    if (rp_tvalid === 1'b1 && rp_tuser[10] && packet < packet_count && packet < 8
        && !first_beat_timed[packet]) begin
      first_beat_timed[packet] = 1'b1;
      first_beat_cycles[packet] = clk_sel[0] ? cycles_b : cycles_a;
      // Cases that hold rp_tready from the first beat rely on this bound.
      if (meta[6][FLAG_FIRST_BEAT] && packet_word(packet, 5) >= 0
          && first_beat_cycles[packet] - handshake_cycles[packet_word(packet, 5)] > FIGURE_LIMIT)
        mismatch($sformatf("packet %0d: first beat %0d core cycles after the last needed sample, the limit is %0d",
                           packet, first_beat_cycles[packet] - handshake_cycles[packet_word(packet, 5)],
                           FIGURE_LIMIT));
    end
  end

  // INGRESS DRIVER
  bit driver_done = 1'b0;
  bit report_next_handshake = 1'b0;

  task automatic pulse_reset(input logic [7:0] code, input int width_ps, input int phase_ps);
    string name;
    #(phase_ps / 1000.0);
    case (code)
      EVENT_RESET_FE: begin
        rst_fe_n = 1'b0;
        name = "rst_fe_n";
      end
      EVENT_RESET_CORE: begin
        rst_core_n = 1'b0;
        name = "rst_core_n";
      end
      default: begin
        rst_dm_n = 1'b0;
        name = "rst_dm_n";
      end
    endcase
    $display("%0t: %s asserted for %0.3f ns", $realtime, name, width_ps / 1000.0);
    #(width_ps / 1000.0);
    case (code)
      EVENT_RESET_FE: rst_fe_n = 1'b1;
      EVENT_RESET_CORE: rst_core_n = 1'b1;
      default: rst_dm_n = 1'b1;
    endcase
  endtask

  task automatic stop_clock(input logic clock_b, input real delay_ns);
    #(delay_ns);
    if (clock_b)
      clk_b_stopped = 1'b1;
    else
      clk_a_stopped = 1'b1;
    $display("%0t: %s stopped", $realtime, clock_b ? "clk_b" : "clk_a");
  endtask

  // The driver changes the ingress inputs a little after a clk_fe edge and reads
  // the handshake that this block saw at the edge. A process resumed by the
  // edge itself may update the inputs before the design samples them.
  localparam real DRIVE_DELAY = 0.1;

  bit ingress_handshake = 1'b0;
  longint ingress_handshake_cycles;

  always @(posedge clk_fe) begin
    ingress_handshake = (in_valid === 1'b1 && in_ready === 1'b1);
    if (ingress_handshake)
      ingress_handshake_cycles = clk_sel[0] ? cycles_b : cycles_a;
  end

  task automatic next_fe_cycle();
    @(posedge clk_fe);
    #(DRIVE_DELAY);
  endtask

  task automatic offer_beat(input logic config_beat, input logic [1:0] subband,
                            input logic [127:0] data);
    #(DRIVE_DELAY);
    in_valid = 1'b1;
    in_config = config_beat;
    in_subband = subband;
    in_data = data;
  endtask

  task automatic wait_counts(input logic [127:0] data);
    int target_packet;
    bit reached;
    realtime deadline;
    target_packet = int'(data[23:16]);
    deadline = $realtime + 50000.0;
    reached = 1'b0;
    while (!reached) begin
      next_fe_cycle();
      if (packet > target_packet)
        reached = 1'b1;
      else if (packet == target_packet) begin
        reached = 1'b1;
        for (int s = 0; s < 4; s++)
          if (delivered[s] < int'(data[64 + 16 * s +: 16]))
            reached = 1'b0;
      end
      if (!reached && $realtime > deadline)
        finish_fail($sformatf("replay of packet %0d did not reach %0d %0d %0d %0d samples in 50 us (at packet %0d: %0d %0d %0d %0d)",
                              target_packet, data[79:64], data[95:80], data[111:96],
                              data[127:112], packet, delivered[0], delivered[1],
                              delivered[2], delivered[3]));
    end
  endtask

  task automatic drive_stream();
    logic [143:0] entry;
    logic [3:0] kind;
    logic [7:0] code;
    int gap;
    next_fe_cycle();
    for (int i = 0; i < entry_count; i++) begin
      entry = stream[i];
      kind = entry[143:140];
      gap = int'(entry[137:128]);
      case (kind)
        KIND_SAMPLE, KIND_CONFIG: begin
          offer_beat(kind == KIND_CONFIG, entry[139:138], entry[127:0]);
          do
            next_fe_cycle();
          while (!ingress_handshake);
          handshake_cycles[i] = ingress_handshake_cycles;
          if (report_next_handshake) begin
            $display("%0t: first beat after the reset accepted, %0.3f ns after rst_core_n rose, %0.3f ns after rst_fe_n rose",
                     $realtime, $realtime - core_rise_time, $realtime - fe_rise_time);
            report_next_handshake = 1'b0;
          end
          in_valid = 1'b0;
          repeat (gap) next_fe_cycle();
        end
        KIND_IDLE: begin
          in_valid = 1'b0;
          repeat (int'(entry[31:0])) next_fe_cycle();
        end
        KIND_EVENT: begin
          code = entry[7:0];
          case (code)
            EVENT_RESET_FE: begin
              fork
                pulse_reset(code, int'(entry[63:32]), int'(entry[95:64]));
              join_none
              report_next_handshake = 1'b1;
            end
            EVENT_RESET_CORE: begin
              fork
                pulse_reset(code, int'(entry[63:32]), int'(entry[95:64]));
              join_none
              wait (rst_core_n === 1'b0);
            end
            EVENT_RESET_DM: begin
              fork
                pulse_reset(code, int'(entry[63:32]), int'(entry[95:64]));
              join_none
            end
            EVENT_CLK_SEL: begin
              clk_sel = entry[33:32];
              $display("%0t: clk_sel %0d", $realtime, clk_sel);
            end
            EVENT_READY_LOW: ready_low_until = $realtime + real'(entry[63:32]);
            EVENT_READY_LOW_FIRST: begin
              ready_hold_after_first = real'(entry[63:32]);
              ready_low_until = 1.0e12;
            end
            EVENT_WAIT: begin
              in_valid = 1'b0;
              wait_counts(entry[127:0]);
            end
            EVENT_RANDOM_READY: ready_percent = int'(entry[39:32]);
            EVENT_CLK_B_STOP: clk_b_stopped_until = $realtime + real'(entry[63:32]);
            EVENT_TEST_MODE: begin
              test_mode = entry[32];
              $display("%0t: test_mode %0d", $realtime, test_mode);
            end
            EVENT_CLOCK_STOP: begin
              fork
                stop_clock(entry[32], real'(entry[95:64]));
              join_none
            end
            EVENT_CLOCK_START: begin
              if (entry[32])
                clk_b_stopped = 1'b0;
              else
                clk_a_stopped = 1'b0;
              $display("%0t: %s started", $realtime, entry[32] ? "clk_b" : "clk_a");
            end
            default: finish_fail($sformatf("unknown event %0d in entry %0d", code, i));
          endcase
        end
        KIND_END: break;
        default: finish_fail($sformatf("unknown entry kind %0d at entry %0d", kind, i));
      endcase
    end
    in_valid = 1'b0;
    driver_done = 1'b1;
  endtask

  // RUN
  initial begin
    int watchdog_us;
    int worst;
    int cycles;
    int trigger;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      finish_fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    keep_going = $test$plusargs("keep_going");
    for (int i = 0; i < META_WORDS; i++)
      meta[i] = '0;
    $readmemh({case_dir, "/", test_name, ".meta.hex"}, meta);
    if (meta[0] !== 32'hB5D00001)
      finish_fail($sformatf("no case data for %s in %s", test_name, case_dir));
    $readmemh({case_dir, "/", test_name, ".in.hex"}, stream);
    $readmemh({case_dir, "/", test_name, ".exp.hex"}, expected);
    entry_count = int'(meta[1]);
    packet_count = int'(meta[2]);
    if (entry_count > MAX_ENTRIES || int'(meta[3]) > MAX_SAMPLES || packet_count > 8)
      finish_fail("case too large for the testbench arrays");
    watchdog_us = int'(meta[5]);
    clk_sel = meta[4][1:0];
    for (int s = 0; s < 4; s++)
      delivered[s] = 0;
    for (int p = 0; p < 8; p++)
      first_beat_timed[p] = 1'b0;
    $display("run %s: %0d entries, %0d packets, clk_sel %0d", test_name, entry_count,
             packet_count, clk_sel);

    fork
      begin
        #(watchdog_us * 1000.0);
        finish_fail($sformatf("watchdog after %0d us: packet %0d of %0d, %0d %0d %0d %0d samples",
                              watchdog_us, packet, packet_count, delivered[0], delivered[1],
                              delivered[2], delivered[3]));
      end
    join_none

    #40.0;
    rst_core_n = 1'b1;
    #7.3;
    rst_fe_n = 1'b1;
    #5.9;
    rst_dm_n = 1'b1;
    checks_armed = 1'b1;
    repeat (20) @(posedge clk_fe);

    drive_stream();
    for (int step = 0; step < 500 && packet < packet_count; step++)
      #100.0;
    if (packet < packet_count)
      finish_fail($sformatf("packet %0d of %0d not complete 50 us after the last beat (%0d %0d %0d %0d samples)",
                            packet, packet_count, delivered[0], delivered[1], delivered[2],
                            delivered[3]));
    #1000.0;

    if (meta[6][FLAG_FIGURE] || meta[6][FLAG_FIRST_BEAT]) begin
      worst = -1;
      for (int p = 0; p < packet_count && p < 8; p++) begin
        trigger = packet_word(p, 5);
        if (trigger >= 0 && first_beat_timed[p]) begin
          cycles = int'(first_beat_cycles[p] - handshake_cycles[trigger]);
          $display("packet %0d: %0d core cycles from the last needed sample to the first replay beat",
                   p, cycles);
          if (cycles > worst)
            worst = cycles;
        end
      end
      if (worst < 0)
        finish_fail("no hypothesis was timed");
      if (meta[6][FLAG_FIGURE])
        $display("FIGURE hypothesis_cycles %0d", worst);
      if (worst > FIGURE_LIMIT)
        mismatch($sformatf("hypothesis takes %0d core cycles, the limit is %0d", worst,
                           FIGURE_LIMIT));
    end

    if (meta[6][FLAG_STALLS] && ingress_stalls == 0)
      mismatch("the case needs the ingress FIFO to fill, but in_ready never fell");
    if (error_count != 0)
      finish_fail($sformatf("%0d mismatches", error_count));
    $display("%0d replay beats checked, in_ready low for %0d clk_fe cycles outside resets",
             beats_total, ingress_stalls);
    $display("BENCH PASS");
    $finish;
  end

endmodule
