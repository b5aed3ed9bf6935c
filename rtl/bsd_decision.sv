// Decision unit: arm rounds, lane-pair sums, subband peaks, rewind addresses and the declaration.
module bsd_decision (
  input  logic         clk,
  input  logic         rst_n,                // core reset
  input  logic         fe_rst_n,             // fe reset seen in the core domain

  input  logic [7:0]   lane_arm,
  input  logic [3:0]   west_hyp_valid,
  input  logic [3:0]   west_hyp_last,
  input  logic [23:0]  west_hyp_offset,
  input  logic [127:0] west_hyp_margin,
  input  logic [127:0] east_hyp_margin,

  input  logic [3:0]   symbol_valid,
  input  logic [3:0]   symbol_allowed,
  input  logic [15:0]  symbol_index,
  input  logic [3:0]   symbol_parity,
  input  logic [43:0]  hypothesis_start,
  input  logic [3:0]   hypothesis_lap,
  input  logic [55:0]  mapped,
  input  logic [55:0]  mapped_parity,

  input  logic         replay_closed,

  output logic [3:0]   schedule,
  output logic [3:0]   rewind_load,
  output logic [43:0]  rewind_address,
  output logic [3:0]   rewind_lap,
  output logic [3:0]   hypothesis_busy,
  output logic [3:0]   round_symbol,
  output logic         round_open,
  output logic         declare,
  output logic [3:0]   declare_symbol,
  output logic [3:0]   declare_in_use
);

  localparam logic [1:0]  STATE_IDLE = 2'd0;
  localparam logic [1:0]  STATE_WAIT = 2'd1;
  localparam logic [1:0]  STATE_DONE = 2'd2;
  localparam logic [11:0] SAMPLE_COUNT = 12'd1536;

  // LANE PORT REGISTERS
  logic [3:0]  arm_in;
  logic [3:0]  result_valid;
  logic [3:0]  result_last;
  logic [5:0]  result_offset [4];
  logic [31:0] result_west [4];
  logic [31:0] result_east [4];

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      arm_in <= 4'd0;
      result_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        arm_in[s] <= lane_arm[2*s] | lane_arm[2*s+1];
      end
      result_valid <= west_hyp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      result_last[s] <= west_hyp_last[s];
      result_offset[s] <= west_hyp_offset[6*s +: 6];
      result_west[s] <= west_hyp_margin[32*s +: 32];
      result_east[s] <= east_hyp_margin[32*s +: 32];
    end
  end

  // ADDER INPUT REGISTERS
  // The input registers sit beside the lanes of their row and these beside the adders,
  // because the rows are too far apart for one cycle with the adder. The stage is paid
  // for by loading the rewind address together with the peak.
  logic [3:0]  adder_valid;
  logic [3:0]  adder_last;
  logic [5:0]  adder_offset [4];
  logic [31:0] adder_west [4];
  logic [31:0] adder_east [4];

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      adder_valid <= 4'd0;
    end else begin
      adder_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      adder_last[s] <= result_last[s];
      adder_offset[s] <= result_offset[s];
      adder_west[s] <= result_west[s];
      adder_east[s] <= result_east[s];
    end
  end

  // PAIR SUMS
  logic [3:0]         sum_valid;
  logic [3:0]         sum_last;
  logic [10:0]        sum_address [4];     // rewind address of this offset
  logic [3:0]         sum_lap;
  logic signed [32:0] sum_value [4];
  logic [11:0]        address_sum [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      address_sum[s] = {1'b0, hypothesis_start[11*s +: 11]} + {6'd0, adder_offset[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      sum_valid <= 4'd0;
    end else begin
      sum_valid <= adder_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      sum_last[s] <= adder_last[s];
      sum_address[s] <= (address_sum[s] >= SAMPLE_COUNT) ? 11'(address_sum[s] - SAMPLE_COUNT) : address_sum[s][10:0];
      sum_lap[s] <= hypothesis_lap[s] ^ (address_sum[s] >= SAMPLE_COUNT);
      sum_value[s] <= 33'(signed'(adder_west[s])) + 33'(signed'(adder_east[s]));
    end
  end

  // SUBBAND PEAKS
  logic [1:0]         state [4];
  logic [3:0]         have_peak;
  logic [3:0]         peak_final;
  logic signed [32:0] peak_value [4];
  logic [3:0]         waiting;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      waiting[s] = state[s] == STATE_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || !fe_rst_n) begin
        have_peak[s] <= 1'b0;
        peak_final[s] <= 1'b0;
      end else begin
        peak_final[s] <= sum_valid[s] & sum_last[s] & waiting[s];
        if (schedule[s]) begin
          have_peak[s] <= 1'b0;
        end else if (sum_valid[s] && waiting[s]) begin
          have_peak[s] <= 1'b1;
        end
      end
    end
  end

  // Ties keep the first offset, so only a strictly larger sum replaces the peak.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (sum_valid[s] && waiting[s] && (!have_peak[s] || sum_value[s] > peak_value[s])) begin
        peak_value[s] <= sum_value[s];
        rewind_address[11*s +: 11] <= sum_address[s];
        rewind_lap[s] <= sum_lap[s];
      end
    end
  end

  // REWIND ADDRESSES
  // The peak register holds the rewind address, so it is loaded with the final peak.
  logic [3:0] in_use;

  assign rewind_load = peak_final;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (peak_final[s]) begin
        in_use[s] <= peak_value[s] > 33'sd0;
      end
    end
  end

  // ARM ACCEPTANCE
  logic       replay_open;
  logic [3:0] candidate;
  logic [3:0] accept;
  logic [3:0] lead_symbol;
  logic [3:0] target_symbol;
  logic       close;
  logic [3:0] done_in_use;

  logic [15:0] mapped_table [4];
  logic [15:0] parity_table [4];
  logic [3:0]  page_ready;

  // The mapped page must belong to the slot of the symbol start. A page mapped while slot
  // timing was invalid can carry the other parity and then waits for a slot of its own.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      mapped_table[s] = {2'b00, mapped[14*s +: 14]};
      parity_table[s] = {2'b00, mapped_parity[14*s +: 14]};
      page_ready[s] = mapped_table[s][symbol_index[4*s +: 4]] & (parity_table[s][symbol_index[4*s +: 4]] == symbol_parity[s]);
      candidate[s] = arm_in[s] & symbol_valid[s] & symbol_allowed[s] & page_ready[s] & ~replay_open & (state[s] == STATE_IDLE);
    end
  end

  always_comb begin
    lead_symbol = 4'd0;
    for (int s = 3; s >= 0; s--) begin
      if (candidate[s]) begin
        lead_symbol = symbol_index[4*s +: 4];
      end
    end
  end

  assign target_symbol = round_open ? round_symbol : lead_symbol;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      accept[s] = candidate[s] & (symbol_index[4*s +: 4] == target_symbol);
      done_in_use[s] = (state[s] == STATE_DONE) & in_use[s];
    end
  end

  // A round closes once nothing waits; an arm in that cycle keeps it open.
  assign close = round_open & ~(|waiting) & ~(|accept);

  // ROUND STATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || !fe_rst_n) begin
        state[s] <= STATE_IDLE;
      end else if (close) begin
        state[s] <= STATE_IDLE;
      end else if (accept[s]) begin
        state[s] <= STATE_WAIT;
      end else if (peak_final[s] && waiting[s]) begin
        state[s] <= STATE_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fe_rst_n) begin
      round_open <= 1'b0;
      schedule <= 4'd0;
    end else begin
      schedule <= accept;
      if (|accept) begin
        round_open <= 1'b1;
      end else if (close) begin
        round_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|accept) begin
      round_symbol <= target_symbol;
    end
  end

  assign hypothesis_busy = waiting;

  // DECLARATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      declare <= 1'b0;
      replay_open <= 1'b0;
    end else begin
      declare <= close & (|done_in_use);
      if (close && |done_in_use) begin
        replay_open <= 1'b1;
      end else if (replay_closed) begin
        replay_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      declare_symbol <= round_symbol;
      declare_in_use <= done_in_use;
    end
  end

endmodule
