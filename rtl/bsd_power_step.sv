// Power-step detector that compares eighth-symbol block energies across symbol boundaries.
module bsd_power_step (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rd_data_q,
  input  logic [1:0]   rd_kind_q,
  input  logic         rd_tag_valid_q,
  input  logic         rd_tag_blk_q,
  input  logic         rd_tag_pos_q,
  input  logic         rd_tag_sym_q,
  input  logic         rd_tag_allowed_q,
  input  logic [15:0]  cfg_threshold_q,
  input  logic [7:0]   cfg_step_ratio_q,
  output logic         pwr_arm,
  output logic [31:0]  threshold_product,  // (T * N) >> 8, low 32 bits
  output logic         threshold_busy
);

  `include "bsd_params.svh"

  // WORD DECODE
  logic live_word;
  logic clear_blocks;
  logic boundary;
  logic allowed_start;

  logic cancel;

  assign cancel = rd_kind_q == KIND_CANCEL;
  assign live_word = rd_kind_q == KIND_LIVE && rd_tag_valid_q;
  assign clear_blocks = cancel || (rd_kind_q == KIND_LIVE && !rd_tag_valid_q);
  assign boundary = live_word && rd_tag_blk_q;
  assign allowed_start = boundary && rd_tag_sym_q && rd_tag_allowed_q;

  // SAMPLE TERMS
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][1:0][SQUARE_WIDTH-1:0] square;   // sample-time, antenna, I or Q
  logic [WORD_SAMPLES-1:0][NOISE_TERM_WIDTH-1:0] noise_term;

  for (genvar t = 0; t < WORD_SAMPLES; t++) begin : g_sample
    logic [LANE_ANTENNAS-1:0][SAMPLE_WIDTH:0] antenna_magnitude;

    for (genvar k = 0; k < LANE_ANTENNAS; k++) begin : g_antenna
      logic signed [SAMPLE_WIDTH-1:0] in_phase;
      logic signed [SAMPLE_WIDTH-1:0] quadrature;
      logic signed [11:0] coarse_in_phase;
      logic signed [11:0] coarse_quadrature;
      logic signed [SQUARE_WIDTH-1:0] in_phase_square;
      logic signed [SQUARE_WIDTH-1:0] quadrature_square;
      logic [SAMPLE_WIDTH-1:0] in_phase_magnitude;
      logic [SAMPLE_WIDTH-1:0] quadrature_magnitude;

      assign in_phase = rd_data_q[64 * t + 32 * k +: SAMPLE_WIDTH];
      assign quadrature = rd_data_q[64 * t + 32 * k + 16 +: SAMPLE_WIDTH];

      // Energy uses the top 12 bits of each component
      assign coarse_in_phase = in_phase[15:4];
      assign coarse_quadrature = quadrature[15:4];
      assign in_phase_square = coarse_in_phase * coarse_in_phase;
      assign quadrature_square = coarse_quadrature * coarse_quadrature;
      assign square[t][k][0] = in_phase_square;
      assign square[t][k][1] = quadrature_square;

      // Noise magnitudes, where -32768 gives 32768
      assign in_phase_magnitude = in_phase[SAMPLE_WIDTH-1] ? -in_phase : in_phase;
      assign quadrature_magnitude = quadrature[SAMPLE_WIDTH-1] ? -quadrature : quadrature;
      assign antenna_magnitude[k] = {1'b0, in_phase_magnitude} + {1'b0, quadrature_magnitude};
    end

    assign noise_term[t] = {1'b0, antenna_magnitude[0]} + {1'b0, antenna_magnitude[1]};
  end

  // TERM REGISTERS
  // The squares are registered apart and added in the accumulation stage, for timing.
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][1:0][SQUARE_WIDTH-1:0] square_a;
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][ENERGY_TERM_WIDTH-1:0] energy_term_a;
  logic [WORD_SAMPLES-1:0][NOISE_TERM_WIDTH-1:0] noise_term_a;
  logic live_a;
  logic clear_a;
  logic cancel_a;
  logic boundary_a;
  logic position_a;
  logic symbol_a;
  logic allowed_a;

  always_ff @(posedge clk) begin
    square_a <= square;
    noise_term_a <= noise_term;
    position_a <= rd_tag_pos_q;
    symbol_a <= rd_tag_sym_q;
    allowed_a <= rd_tag_allowed_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_a <= 1'b0;
      clear_a <= 1'b0;
      cancel_a <= 1'b0;
      boundary_a <= 1'b0;
    end
    else begin
      live_a <= live_word;
      clear_a <= clear_blocks;
      cancel_a <= cancel;
      boundary_a <= boundary;
    end
  end

  // SPLIT AT BLOCK START
  // A block starting at the second sample-time leaves the first one in the block that completes.
  logic [LANE_ANTENNAS-1:0][ENERGY_TERM_WIDTH:0] energy_pair;
  logic [LANE_ANTENNAS-1:0][ENERGY_TERM_WIDTH-1:0] energy_head;
  logic [LANE_ANTENNAS-1:0][ENERGY_TERM_WIDTH:0] energy_tail;
  logic [NOISE_TERM_WIDTH:0] noise_pair;
  logic [NOISE_TERM_WIDTH-1:0] noise_head;
  logic [NOISE_TERM_WIDTH:0] noise_tail;

  for (genvar k = 0; k < LANE_ANTENNAS; k++) begin : g_split
    assign energy_term_a[0][k] = {1'b0, square_a[0][k][0]} + {1'b0, square_a[0][k][1]};
    assign energy_term_a[1][k] = {1'b0, square_a[1][k][0]} + {1'b0, square_a[1][k][1]};
    assign energy_pair[k] = {1'b0, energy_term_a[0][k]} + {1'b0, energy_term_a[1][k]};
    assign energy_head[k] = position_a ? energy_term_a[0][k] : '0;
    assign energy_tail[k] = position_a ? {1'b0, energy_term_a[1][k]} : energy_pair[k];
  end

  assign noise_pair = {1'b0, noise_term_a[0]} + {1'b0, noise_term_a[1]};
  assign noise_head = position_a ? noise_term_a[0] : '0;
  assign noise_tail = position_a ? {1'b0, noise_term_a[1]} : noise_pair;

  // BLOCK ACCUMULATION
  logic [LANE_ANTENNAS-1:0][ENERGY_WIDTH-1:0] energy_accumulator;
  logic [LANE_ANTENNAS-1:0][ENERGY_WIDTH-1:0] completed_energy;
  logic [NOISE_WIDTH-1:0] noise_accumulator;
  logic [NOISE_WIDTH-1:0] completed_noise;
  logic started;

  always_ff @(posedge clk) begin
    if (boundary_a) begin
      for (int k = 0; k < LANE_ANTENNAS; k++) begin
        completed_energy[k] <= energy_accumulator[k] + ENERGY_WIDTH'(energy_head[k]);
        energy_accumulator[k] <= ENERGY_WIDTH'(energy_tail[k]);
      end
      completed_noise <= noise_accumulator + NOISE_WIDTH'(noise_head);
      noise_accumulator <= NOISE_WIDTH'(noise_tail);
    end
    else if (live_a) begin
      for (int k = 0; k < LANE_ANTENNAS; k++) begin
        energy_accumulator[k] <= energy_accumulator[k] + ENERGY_WIDTH'(energy_pair[k]);
      end
      noise_accumulator <= noise_accumulator + NOISE_WIDTH'(noise_pair);
    end
  end

  // COMPLETION EVENTS
  logic completion_b;
  logic clear_b;
  logic cancel_b;
  logic counted_b;
  logic symbol_b;
  logic allowed_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      completion_b <= 1'b0;
      clear_b <= 1'b0;
      cancel_b <= 1'b0;
    end
    else begin
      completion_b <= boundary_a;
      clear_b <= clear_a;
      cancel_b <= cancel_a;
      if (clear_a) begin
        started <= 1'b0;
      end
      else if (boundary_a) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    counted_b <= started;
    symbol_b <= symbol_a;
    allowed_b <= allowed_a;
  end

  // NOISE BEFORE THE BOUNDARY
  // A symbol start after an uncounted block keeps the last counted value. Only a cancel clears it.
  logic [NOISE_WIDTH-1:0] before_noise;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel_b) begin
      before_noise <= '0;
    end
    else if (completion_b && symbol_b && counted_b) begin
      before_noise <= completed_noise;
    end
  end

  // SERIAL PRODUCTS
  // T * N_before and R * E_before are formed over 16 and 8 cycles after an allowed symbol start.
  logic [4:0] step_count;
  logic [NOISE_WIDTH-1:0] noise_product_high;
  logic [THRESHOLD_WIDTH-1:0] noise_product_low;
  logic [NOISE_WIDTH:0] noise_partial;
  logic [LANE_ANTENNAS-1:0][ENERGY_WIDTH-1:0] ratio_product_high;
  logic [LANE_ANTENNAS-1:0][STEP_RATIO_WIDTH-1:0] ratio_product_low;
  logic [LANE_ANTENNAS-1:0][ENERGY_WIDTH:0] ratio_partial;
  logic product_start;

  assign product_start = completion_b && symbol_b && allowed_b;
  assign noise_partial = {1'b0, noise_product_high} + (noise_product_low[0] ? {1'b0, before_noise} : '0);

  for (genvar k = 0; k < LANE_ANTENNAS; k++) begin : g_ratio
    assign ratio_partial[k] = {1'b0, ratio_product_high[k]} + (ratio_product_low[k][0] ? {1'b0, completed_energy[k]} : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
    end
    else if (product_start) begin
      step_count <= 5'd16;
    end
    else if (step_count != '0) begin
      step_count <= step_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allowed_start) begin
      noise_product_high <= '0;
      noise_product_low <= cfg_threshold_q;
      ratio_product_high <= '0;
      for (int k = 0; k < LANE_ANTENNAS; k++) begin
        ratio_product_low[k] <= cfg_step_ratio_q;
      end
    end
    else if (step_count != '0) begin
      noise_product_high <= noise_partial[NOISE_WIDTH:1];
      noise_product_low <= {noise_partial[0], noise_product_low[THRESHOLD_WIDTH-1:1]};
      if (step_count > 5'd8) begin
        for (int k = 0; k < LANE_ANTENNAS; k++) begin
          ratio_product_high[k] <= ratio_partial[k][ENERGY_WIDTH:1];
          ratio_product_low[k] <= {ratio_partial[k][0], ratio_product_low[k][STEP_RATIO_WIDTH-1:1]};
        end
      end
    end
  end

  assign threshold_product = {noise_product_high[23:0], noise_product_low[15:8]};
  assign threshold_busy = (boundary_a && symbol_a && allowed_a) || product_start || step_count != '0;

  // STEP DECISION
  logic block_zero_pending;
  logic before_valid;
  logic [LANE_ANTENNAS-1:0] step_seen;
  logic arm;

  for (genvar k = 0; k < LANE_ANTENNAS; k++) begin : g_compare
    assign step_seen[k] = {4'b0000, completed_energy[k], 4'b0000} > {ratio_product_high[k], ratio_product_low[k]};
  end

  assign arm = completion_b && block_zero_pending && before_valid && step_seen != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_b) begin
      block_zero_pending <= 1'b0;
      before_valid <= 1'b0;
    end
    else if (completion_b) begin
      block_zero_pending <= symbol_b && allowed_b;
      if (symbol_b) begin
        before_valid <= counted_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_arm <= 1'b0;
    end
    else begin
      pwr_arm <= arm;
    end
  end

  // ASSERTIONS
  // Symbol starts and block starts are far apart, so the serial products are always complete in time.
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  a_threshold_product_idle: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) allowed_start |-> !threshold_busy);
  a_ratio_product_done: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) completion_b && block_zero_pending |-> step_count <= 5'd8);
  a_arm_latency: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) pwr_arm |-> $past(boundary, 3));
`endif

endmodule
