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
  input  logic [3:0]    replay_available,
  input  logic [3:0]    replay_valid,
  input  logic [3:0]    replay_skip,
  input  logic [3:0]    replay_overrun,
  input  logic [1023:0] replay_data,

  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [127:0]  wr_data,
  output logic [14:0]   wr_tag,

  output logic          closed
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_END = 2'd2;

  logic [1:0] state;
  logic [3:0] in_use;
  logic [3:0] start_symbol;
  logic       first_pending;

  // END EVENTS
  logic end_abort;
  logic end_overrun;
  logic end_now;

  assign end_abort = (state == STATE_RUN) & ~fe_rst_n;
  assign end_overrun = (state == STATE_RUN) & (|(replay_overrun & in_use));
  assign end_now = end_abort | end_overrun | ((state == STATE_RUN) & stop);

  // WORD REQUESTS
  // One word is in flight at a time, and only while both beat registers are free.
  logic       waiting;
  logic [1:0] current;
  logic [1:0] next_subband;
  logic       next_found;
  logic       beats_free;
  logic       issue;
  logic       spare_valid;
  logic       beat_taken;

  assign beat_taken = wr_valid & wr_ready;
  assign beats_free = ~spare_valid & (~wr_valid | beat_taken);

  always_comb begin
    next_subband = current;
    next_found = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (in_use[2'(current + 2'(step))] && replay_available[2'(current + 2'(step))]) begin
        next_subband = 2'(current + 2'(step));
        next_found = 1'b1;
      end
    end
  end

  assign issue = (state == STATE_RUN) & ~end_now & ~waiting & beats_free & next_found;

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n) begin
      replay_request <= 4'd0;
      current <= 2'd0;
    end else begin
      replay_request <= {4{issue}} & (4'b0001 << next_subband);
      if (issue) begin
        current <= next_subband;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting <= 1'b1;
    end else if (state != STATE_RUN || end_now || replay_valid[current]) begin
      waiting <= 1'b0;
    end
  end

  // BEAT REGISTERS
  logic [255:0] arrival;
  logic         arrival_taken;
  logic [1:0]   beat_subband;
  logic [127:0] spare_data;
  logic         beat_last;
  logic         beat_overrun;
  logic         beat_abort;

  assign arrival = replay_data[256*current +: 256];
  assign arrival_taken = (state == STATE_RUN) & ~end_now & waiting & replay_valid[current];

  always_ff @(posedge clk) begin
    if (!rst_n || !dm_rst_n) begin
      wr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (end_now) begin
      wr_valid <= 1'b1;
      spare_valid <= 1'b0;
    end else if (arrival_taken) begin
      wr_valid <= 1'b1;
      spare_valid <= ~replay_skip[current];
    end else if (beat_taken) begin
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
    end else if (arrival_taken) begin
      wr_data <= replay_skip[current] ? {arrival[255:192], arrival[127:64]} : {arrival[191:128], arrival[63:0]};
      spare_data <= {arrival[255:192], arrival[127:64]};
      beat_subband <= current;
      beat_last <= 1'b0;
      beat_overrun <= 1'b0;
      beat_abort <= 1'b0;
    end else if (beat_taken && spare_valid) begin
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
    end else if (state == STATE_END && beat_taken) begin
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
    end else if (beat_taken) begin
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
      closed <= closing_dm | (declare & ~dm_rst_n) | (state == STATE_END && beat_taken && dm_rst_n);
    end
  end

endmodule
