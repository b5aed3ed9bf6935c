// Replay engine: reads the subbands in use from their rewind addresses into the replay FIFO.
module bsd_replay_engine (
  input  logic          clk,
  input  logic          rst_n,               // core reset
  input  logic          fe_rst_n,            // fe reset seen in the core domain
  input  logic          dm_rst_n,            // dm reset seen in the core domain

  input  logic          declare,
  input  logic [3:0]    declare_symbol,
  input  logic [3:0]    declare_in_use,
  input  logic          stop,
  input  logic          config_error,

  output logic [3:0]    replay_start,
  output logic [3:0]    replay_stop,
  output logic [3:0]    replay_request,
  input  logic [7:0]    replay_words,        // per subband: unrequested words ready, up to 2
  input  logic [3:0]    replay_valid,
  input  logic [3:0]    replay_skip,
  input  logic [3:0]    replay_overrun,
  input  logic [1023:0] replay_data,

  output logic          wr_valid,
  input  logic          wr_ready,
  input  logic [6:0]    wr_free,
  output logic [127:0]  wr_data,
  output logic [14:0]   wr_tag,

  output logic          closed
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_END = 2'd2;
  localparam logic [2:0] ORDER_DEPTH = 3'd4;

  logic [1:0] state;
  logic [3:0] in_use;
  logic [3:0] start_symbol;
  logic       first_pending;
  logic       running;

  assign running = state == STATE_RUN;

  // END EVENTS
  logic end_abort;
  logic end_overrun;
  logic end_now;

  assign end_abort = running & ~fe_rst_n;
  assign end_overrun = running & (|(replay_overrun & in_use));
  assign end_now = end_abort | end_overrun | (running & stop);

  // WORD REQUESTS
  // One word is requested every other cycle at most, which is one beat a cycle. The
  // words of a subband land in its buffer controller's register and stay there only
  // until its next word lands, so words are taken in request order and the request
  // rate is what guarantees that each is taken in time. A request is made only when
  // the replay FIFO has room for every beat already requested, so no beat ever waits
  // for the FIFO.
  logic [1:0] current;                       // subband of the last request
  logic [1:0] next_subband;
  logic       next_found;
  logic [3:0] ready;
  logic       issue;
  logic       issued_last;
  logic       issued_before_last;
  logic [6:0] committed;                     // beats requested and not yet written
  logic       room;
  logic [2:0] order_count;
  logic       beat_written;
  logic       take;
  logic       take_skip;

  // The buffer controller sees a request two cycles after it is made and reports it
  // one cycle later, so the request made two cycles ago is not yet in its count.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ready[s] = in_use[s] & ((replay_words[2*s +: 2] == 2'd2) | ((replay_words[2*s +: 2] == 2'd1) & ~(issued_before_last & (current == 2'(s)))));
    end
  end

  always_comb begin
    next_subband = current;
    next_found = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (ready[2'(current + 2'(step))]) begin
        next_subband = 2'(current + 2'(step));
        next_found = 1'b1;
      end
    end
  end

  assign room = {1'b0, wr_free} >= ({1'b0, committed} + 8'd2);
  assign issue = running & ~end_now & ~issued_last & room & (order_count != ORDER_DEPTH) & next_found;

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n) begin
      replay_request <= 4'd0;
      current <= 2'd0;
      issued_last <= 1'b0;
      issued_before_last <= 1'b0;
    end else begin
      replay_request <= {4{issue}} & (4'b0001 << next_subband);
      if (issue) begin
        current <= next_subband;
      end
      issued_last <= issue;
      issued_before_last <= issued_last;
    end
  end

  assign beat_written = wr_valid & wr_ready & ~wr_tag[14];

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n || !running || end_now) begin
      committed <= 7'd0;
    end else begin
      committed <= committed + (issue ? 7'd2 : 7'd0) - 7'(take_skip) - 7'(beat_written);
    end
  end

  // REQUEST ORDER
  logic [1:0] order [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [1:0] head_subband;

  assign head_subband = order[order_head];

  always_ff @(posedge clk) begin
    if (issue) begin
      order[order_tail] <= next_subband;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n || !running || end_now) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (issue) begin
        order_tail <= order_tail + 2'd1;
      end
      if (take) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(issue) - 3'(take);
    end
  end

  // LANDED WORDS
  logic [3:0] landed;
  logic       head_landed;

  assign head_landed = landed[head_subband] | replay_valid[head_subband];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || !dm_rst_n || !running || end_now) begin
        landed[s] <= 1'b0;
      end else if (take && head_subband == 2'(s)) begin
        landed[s] <= 1'b0;
      end else if (replay_valid[s]) begin
        landed[s] <= 1'b1;
      end
    end
  end

  // BEAT REGISTERS
  // wr_data holds the beat offered to the FIFO and spare the second beat of its word.
  logic [255:0] arrival;
  logic         arrival_skip;
  logic [1:0]   beat_subband;
  logic [127:0] spare_data;
  logic         spare_valid;
  logic         beat_last;
  logic         beat_overrun;
  logic         beat_abort;
  logic         beat_free;

  assign arrival = replay_data[256*head_subband +: 256];
  assign arrival_skip = replay_skip[head_subband];
  assign beat_free = ~spare_valid & (~wr_valid | (wr_valid & wr_ready));
  assign take = running & ~end_now & (order_count != 3'd0) & head_landed & beat_free;
  assign take_skip = take & arrival_skip;

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n) begin
      wr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (end_now) begin
      wr_valid <= 1'b1;
      spare_valid <= 1'b0;
    end else if (take) begin
      wr_valid <= 1'b1;
      spare_valid <= ~arrival_skip;
    end else if (wr_valid && wr_ready) begin
      wr_valid <= spare_valid;
      spare_valid <= 1'b0;
    end
  end

  // The end beat replaces whatever beat waits, since nothing follows it in the packet.
  always_ff @(posedge clk) begin
    if (end_now) begin
      wr_data <= 128'd0;
      beat_subband <= 2'd0;
      beat_last <= 1'b1;
      beat_overrun <= end_overrun & ~end_abort;
      beat_abort <= end_abort;
    end else if (take) begin
      wr_data <= arrival_skip ? {arrival[255:192], arrival[127:64]} : {arrival[191:128], arrival[63:0]};
      spare_data <= {arrival[255:192], arrival[127:64]};
      beat_subband <= head_subband;
      beat_last <= 1'b0;
      beat_overrun <= 1'b0;
      beat_abort <= 1'b0;
    end else if (wr_valid && wr_ready && spare_valid) begin
      wr_data <= spare_data;
    end
  end

  assign wr_tag = {beat_last, config_error, beat_abort, beat_overrun, first_pending & ~beat_last, in_use, start_symbol, beat_subband};

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n) begin
      state <= STATE_IDLE;
    end else if (state == STATE_IDLE && declare) begin
      state <= STATE_RUN;
    end else if (end_now) begin
      state <= STATE_END;
    end else if (state == STATE_END && wr_valid && wr_ready) begin
      state <= STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && declare) begin
      in_use <= declare_in_use;
      start_symbol <= declare_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (state == STATE_IDLE && declare) begin
      first_pending <= 1'b1;
    end else if (wr_valid && wr_ready) begin
      first_pending <= 1'b0;
    end
  end

  // BUFFER CONTROL AND CLOSE
  logic closing_dm;

  assign closing_dm = ~dm_rst_n & (state != STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_start <= 4'd0;
      replay_stop <= 4'd0;
      closed <= 1'b0;
    end else begin
      replay_start <= {4{state == STATE_IDLE && declare && dm_rst_n}} & declare_in_use;
      replay_stop <= {4{end_now | closing_dm}} & in_use;
      closed <= closing_dm | (declare & ~dm_rst_n) | (state == STATE_END && wr_valid && wr_ready && dm_rst_n);
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  for (genvar s = 0; s < 4; s++) begin : gen_checks
    word_taken_in_time : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n || !dm_rst_n || !running) replay_valid[s] |-> !landed[s] || (take && head_subband == 2'(s)));
  end
  beats_never_wait : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n || !dm_rst_n) (wr_valid && !wr_tag[14]) |-> wr_ready);
`endif

endmodule
