// Configuration decoder and per-subband slot timer on the ingress stream.
module bsd_config (
  input  logic         clk,
  input  logic         rst_n,                // core reset
  input  logic         fe_rst_n,             // fe reset seen in the core domain
  input  logic         hold,
  input  logic [3:0]   live_room,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [127:0] fifo_data,
  input  logic [1:0]   fifo_subband,
  input  logic         fifo_config,

  output logic [3:0]   sample_valid,         // one-hot by subband
  output logic [127:0] sample_data,
  output logic         sample_timing_valid,
  output logic         sample_block_start,
  output logic         sample_symbol_start,
  output logic         sample_allowed,
  output logic [3:0]   sample_symbol,

  output logic [3:0]   replica_valid,        // one-hot by subband
  output logic [63:0]  replica_data,
  output logic [4:0]   replica_word,
  output logic [3:0]   replica_symbol,
  output logic         replica_parity,

  output logic [3:0]   slot_valid,
  output logic [3:0]   slot_parity,
  output logic [15:0]  slot_symbol,
  output logic [11:0]  slot_block,

  output logic [15:0]  threshold,
  output logic [7:0]   step_ratio,
  output logic         stop,
  output logic [6:0]   lead,
  input  logic [3:0]   replica_error,
  output logic         config_error
);

  localparam logic [3:0]  OP_TIMING    = 4'd1;
  localparam logic [3:0]  OP_ALLOWED   = 4'd2;
  localparam logic [3:0]  OP_THRESHOLD = 4'd3;
  localparam logic [3:0]  OP_REPLICA   = 4'd4;
  localparam logic [3:0]  OP_STOP      = 4'd5;
  localparam logic [3:0]  OP_LEAD      = 4'd6;
  localparam logic [3:0]  LAST_SYMBOL  = 4'd13;
  localparam logic [7:0]  LAST_COUNT_LONG  = 8'd138;   // symbol 0 blocks are 139 samples
  localparam logic [7:0]  LAST_COUNT_SHORT = 8'd136;   // other symbols have 137-sample blocks
  localparam int          ALLOWED_LIMIT = 7;

  // INPUT REGISTER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_subband;
  logic         beat_config;

  logic         stall;

  // A sample waits one cycle when the same subband took one in the last cycle. The buffer
  // controller assembles words in place and relies on that gap.
  assign stall = beat_valid & ~beat_config & sample_valid[beat_subband];
  assign fifo_ready = rst_n & fe_rst_n & ~hold & (&live_room) & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stall | (fifo_valid & fifo_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      beat_data <= fifo_data;
      beat_subband <= fifo_subband;
      beat_config <= fifo_config;
    end
  end

  // DECODE
  logic [3:0] opcode;
  logic       is_sample;
  logic       is_timing;
  logic       is_allowed;
  logic       is_threshold;
  logic       is_replica;
  logic       is_stop;
  logic       is_lead;

  assign opcode = beat_data[127:124];
  assign is_sample = beat_valid & ~beat_config & ~stall;
  assign is_timing = beat_valid & beat_config & (opcode == OP_TIMING) & (beat_data[3:0] <= LAST_SYMBOL);
  assign is_allowed = beat_valid & beat_config & (opcode == OP_ALLOWED);
  assign is_threshold = beat_valid & beat_config & (opcode == OP_THRESHOLD);
  assign is_replica = beat_valid & beat_config & (opcode == OP_REPLICA);
  assign is_stop = beat_valid & beat_config & (opcode == OP_STOP);
  assign is_lead = beat_valid & beat_config & (opcode == OP_LEAD);

  // ALLOWED START SYMBOLS
  logic [13:0] allowed_mask;
  logic [13:0] allowed_lowest;
  logic [15:0] allowed_table;

  assign allowed_table = {2'b00, allowed_mask};

  always_comb begin
    int set_count;
    set_count = 0;
    for (int k = 0; k < 14; k++) begin
      allowed_lowest[k] = beat_data[k] && (set_count < ALLOWED_LIMIT);
      set_count = set_count + int'(beat_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_mask <= 14'd0;
    end else if (is_allowed) begin
      allowed_mask <= allowed_lowest;
    end
  end

  // THRESHOLD AND STEP RATIO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 16'h0200;
      step_ratio <= 8'h40;
    end else if (is_threshold) begin
      threshold <= beat_data[15:0];
      step_ratio <= beat_data[23:16];
    end
  end

  // REPLAY LEAD-IN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= 7'd0;
    end else if (is_lead) begin
      lead <= beat_data[6:0];
    end
  end

  // SLOT TIMERS
  logic [3:0] timer_symbol [4];
  logic [2:0] timer_block  [4];
  logic [7:0] timer_count  [4];
  logic [3:0] timer_valid;
  logic [3:0] timer_parity;

  logic       current_valid;
  logic [3:0] current_symbol;
  logic [2:0] current_block;
  logic [7:0] current_count;
  logic       current_block_start;
  logic [7:0] current_last_count;

  assign current_valid = timer_valid[beat_subband];
  assign current_symbol = timer_symbol[beat_subband];
  assign current_block = timer_block[beat_subband];
  assign current_count = timer_count[beat_subband];
  assign current_block_start = current_valid & (current_count == 8'd0);
  assign current_last_count = (current_symbol == 4'd0) ? LAST_COUNT_LONG : LAST_COUNT_SHORT;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || !fe_rst_n) begin
        timer_valid[s] <= 1'b0;
        timer_parity[s] <= 1'b0;
        timer_symbol[s] <= 4'd0;
        timer_block[s] <= 3'd0;
        timer_count[s] <= 8'd0;
      end else if (is_timing && beat_subband == 2'(s)) begin
        timer_valid[s] <= 1'b1;
        timer_parity[s] <= beat_data[4];
        timer_symbol[s] <= beat_data[3:0];
        timer_block[s] <= 3'd0;
        timer_count[s] <= 8'd0;
      end else if (is_sample && beat_subband == 2'(s) && timer_valid[s]) begin
        if (current_count != current_last_count) begin
          timer_count[s] <= current_count + 8'd1;
        end else begin
          timer_count[s] <= 8'd0;
          timer_block[s] <= current_block + 3'd1;
          if (current_block == 3'd7) begin
            if (current_symbol == LAST_SYMBOL) begin
              timer_symbol[s] <= 4'd0;
              timer_parity[s] <= ~timer_parity[s];
            end else begin
              timer_symbol[s] <= current_symbol + 4'd1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_valid[s] = timer_valid[s];
      slot_parity[s] = timer_parity[s];
      slot_symbol[4*s +: 4] = timer_symbol[s];
      slot_block[3*s +: 3] = timer_block[s];
    end
  end

  // SAMPLE BUS
  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      sample_valid <= 4'd0;
    end else begin
      sample_valid <= {4{is_sample}} & (4'b0001 << beat_subband);
    end
  end

  always_ff @(posedge clk) begin
    if (is_sample) begin
      sample_data <= beat_data;
      sample_timing_valid <= current_valid;
      sample_block_start <= current_block_start;
      sample_symbol_start <= current_block_start & (current_block == 3'd0);
      sample_allowed <= current_block_start & (current_block == 3'd0) & allowed_table[current_symbol];
      sample_symbol <= current_symbol;
    end
  end

  // REPLICA WRITE BUS
  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      replica_valid <= 4'd0;
    end else begin
      replica_valid <= {4{is_replica}} & (4'b0001 << beat_subband);
    end
  end

  always_ff @(posedge clk) begin
    if (is_replica) begin
      replica_data <= beat_data[63:0];
      replica_word <= beat_data[68:64];
      replica_symbol <= beat_data[75:72];
      replica_parity <= beat_data[80];
    end
  end

  // STOP AND CONFIGURATION ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
      config_error <= 1'b0;
    end else begin
      stop <= is_stop;
      config_error <= config_error | (|replica_error);
    end
  end

endmodule
