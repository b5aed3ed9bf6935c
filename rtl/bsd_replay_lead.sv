// Replay lead-in: sample counts since reset, the lead of each round and each subband's rewind base.
module bsd_replay_lead (
  input  logic        clk,
  input  logic        rst_n,                 // core reset
  input  logic        fe_rst_n,              // fe reset seen in the core domain

  input  logic [6:0]  lead,
  input  logic [3:0]  sample_valid,          // one-hot by subband, as the rows see it
  input  logic        sample_symbol_start,

  input  logic        round_open,
  input  logic [3:0]  schedule,
  input  logic [43:0] hypothesis_start,      // sample address S of each subband
  input  logic [3:0]  hypothesis_lap,

  output logic [43:0] base_start,            // S less the lead-in
  output logic [3:0]  base_lap
);

  localparam logic [6:0]  COUNT_LIMIT = 7'd127;
  localparam logic [11:0] SAMPLE_COUNT = 12'd1536;

  logic clear;

  assign clear = !rst_n || !fe_rst_n;

  // SAMPLES WRITTEN SINCE RESET
  // A count stands as it was before the symbol start sample, so it counts the samples ahead of S.
  logic [6:0] written [4];
  logic [6:0] written_at_symbol [4];
  logic [6:0] written_at_hypothesis [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (clear) begin
        written[s] <= 7'd0;
      end else if (sample_valid[s] && written[s] != COUNT_LIMIT) begin
        written[s] <= written[s] + 7'd1;
      end
    end
  end

  // Taken with the buffer controller's symbol address and hypothesis start, so that each count
  // belongs to the same symbol start as the address.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (sample_valid[s] && sample_symbol_start) begin
        written_at_symbol[s] <= written[s];
      end
      if (schedule[s]) begin
        written_at_hypothesis[s] <= written_at_symbol[s];
      end
    end
  end

  // ROUND LEAD
  // schedule follows the accepted arm by a cycle, and round_open was still low in the cycle of
  // the arm that opened the round.
  logic       round_was_open;
  logic [6:0] round_lead;

  always_ff @(posedge clk) begin
    if (clear) begin
      round_was_open <= 1'b0;
    end else begin
      round_was_open <= round_open;
    end
  end

  always_ff @(posedge clk) begin
    if (|schedule && !round_was_open) begin
      round_lead <= lead;
    end
  end

  // REACH
  // The lead-in of a subband is its round's lead, cut to the samples written ahead of S. It is
  // taken in the cycle after the hypothesis start, once the round's lead stands. The start is
  // taken with it into a register beside the subtractor, since the buffer controllers stand in
  // the rows, too far for the subtraction in the same cycle.
  logic [3:0]  reach_pending;
  logic [6:0]  reach [4];
  logic [10:0] start [4];
  logic [3:0]  start_lap;

  always_ff @(posedge clk) begin
    if (clear) begin
      reach_pending <= 4'd0;
    end else begin
      reach_pending <= schedule;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reach_pending[s]) begin
        reach[s] <= (round_lead < written_at_hypothesis[s]) ? round_lead : written_at_hypothesis[s];
        start[s] <= hypothesis_start[11*s +: 11];
        start_lap[s] <= hypothesis_lap[s];
      end
    end
  end

  // REWIND BASE
  // The base is loaded two cycles after the hypothesis start, about 1,000 samples ahead of the
  // rewind load that adds the peak offset to it.
  logic [3:0]  base_pending;
  logic [11:0] wrapped [4];

  always_ff @(posedge clk) begin
    if (clear) begin
      base_pending <= 4'd0;
    end else begin
      base_pending <= reach_pending;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wrapped[s] = {1'b0, start[s]} + SAMPLE_COUNT - {5'd0, reach[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (base_pending[s]) begin
        if (start[s] >= {4'd0, reach[s]}) begin
          base_start[11*s +: 11] <= start[s] - {4'd0, reach[s]};
          base_lap[s] <= start_lap[s];
        end else begin
          base_start[11*s +: 11] <= wrapped[s][10:0];
          base_lap[s] <= ~start_lap[s];
        end
      end
    end
  end

endmodule
