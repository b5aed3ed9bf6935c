// Sign correlator over NUM_OFFSETS timing offsets with coherent segments and non-coherent sums.
module bsd_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rd_data_q,
  input  logic [1:0]   rd_kind_q,
  input  logic         rd_pass_first_q,
  input  logic         rd_pass_last_q,
  input  logic         rd_pass_phase_q,
  input  logic [1:0]   rd_pass_index_q,
  input  logic [63:0]  rep_data_q,
  input  logic         rep_valid_q,
  input  logic         even_advance,
  input  logic         odd_advance,
  output logic [28:0]  even_head,
  output logic [28:0]  odd_head,
  output logic         sums_ready,
  output logic [1:0]   sums_pass
);

  `include "bsd_params.svh"

  // WORD DECODE
  logic correlator_word;
  logic cancel;
  logic phase;
  logic pass_phase;

  assign correlator_word = rd_kind_q == KIND_CORRELATOR;
  assign cancel = rd_kind_q == KIND_CANCEL;
  assign phase = rd_pass_first_q ? rd_pass_phase_q : pass_phase;

  always_ff @(posedge clk) begin
    if (correlator_word) begin
      pass_phase <= phase;
    end
  end

  // SUMS AND DIFFERENCES
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] word_sum;
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] word_difference;

  for (genvar t = 0; t < WORD_SAMPLES; t++) begin : g_sample
    for (genvar k = 0; k < LANE_ANTENNAS; k++) begin : g_antenna
      logic [SAMPLE_WIDTH-1:0] in_phase;
      logic [SAMPLE_WIDTH-1:0] quadrature;

      assign in_phase = rd_data_q[64 * t + 32 * k +: SAMPLE_WIDTH];
      assign quadrature = rd_data_q[64 * t + 32 * k + 16 +: SAMPLE_WIDTH];
      assign word_sum[t][k] = {in_phase[SAMPLE_WIDTH-1], in_phase} + {quadrature[SAMPLE_WIDTH-1], quadrature};
      assign word_difference[t][k] = {in_phase[SAMPLE_WIDTH-1], in_phase} - {quadrature[SAMPLE_WIDTH-1], quadrature};
    end
  end

  // SAMPLE PAIRS
  // Even offsets close their segments on a word edge at phase 0, odd offsets one sample earlier.
  // Each parity therefore takes either the word as read or the pair (previous second, current first).
  // Both pair sets are zero in cycles without a correlator word, so the accumulators hold.
  logic [LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] previous_sum;
  logic [LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] previous_difference;
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] even_sum;
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] even_difference;
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] odd_sum;
  logic [WORD_SAMPLES-1:0][LANE_ANTENNAS-1:0][TERM_WIDTH-1:0] odd_difference;

  always_ff @(posedge clk) begin
    if (correlator_word) begin
      previous_sum <= word_sum[1];
      previous_difference <= word_difference[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!correlator_word) begin
      even_sum <= '0;
      even_difference <= '0;
      odd_sum <= '0;
      odd_difference <= '0;
    end
    else if (phase) begin
      even_sum <= {word_sum[0], previous_sum};
      even_difference <= {word_difference[0], previous_difference};
      odd_sum <= word_sum;
      odd_difference <= word_difference;
    end
    else begin
      even_sum <= word_sum;
      even_difference <= word_difference;
      odd_sum <= {word_sum[0], previous_sum};
      odd_difference <= {word_difference[0], previous_difference};
    end
  end

  // WORD INDEX IN PASS
  logic [WORD_INDEX_WIDTH-1:0] word_index;
  logic [WORD_INDEX_WIDTH-1:0] next_index;
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic pair_zero;

  assign word_index = rd_pass_first_q ? '0 : next_index;
  assign pair_valid = word_index < WORD_INDEX_WIDTH'(PASS_PAIRS);
  assign pair_first = pair_valid && word_index[4:0] == 5'd0;
  assign pair_last = pair_valid && word_index[4:0] == 5'd31;
  assign pair_zero = word_index < WORD_INDEX_WIDTH'(SEGMENT_PAIRS);

  always_ff @(posedge clk) begin
    if (correlator_word) begin
      next_index <= word_index + 1'b1;
    end
  end

  // REPLICA PAIRS
  // Word j of a pass carries replica samples 2j and 2j+1, first from the new replica word, then shifted out.
  logic [REPLICA_WIDTH-5:0] replica_shift;
  logic [3:0] replica_pair;

  assign replica_pair = rep_valid_q ? rep_data_q[3:0] : replica_shift[3:0];

  always_ff @(posedge clk) begin
    if (correlator_word) begin
      if (rep_valid_q) begin
        replica_shift <= rep_data_q[REPLICA_WIDTH-1:4];
      end
      else begin
        replica_shift <= {4'b0000, replica_shift[REPLICA_WIDTH-5:4]};
      end
    end
  end

  // REPLICA SIGN DECODE
  logic [WORD_SAMPLES-1:0] pair_equal;
  logic [WORD_SAMPLES-1:0] pair_real_negate;
  logic [WORD_SAMPLES-1:0] pair_imaginary_negate;

  for (genvar s = 0; s < WORD_SAMPLES; s++) begin : g_decode
    assign pair_equal[s] = replica_pair[2 * s] == replica_pair[2 * s + 1];
    assign pair_real_negate[s] = replica_pair[2 * s];
    assign pair_imaginary_negate[s] = !replica_pair[2 * s + 1];
  end

  // REPLICA DELAY LINE
  // Tap d holds the decoded replica pair of word j - d. Older pairs are dropped at each pass start.
  // Odd offset 2u + 1 reads tap u + 1 directly.
  logic [REPLICA_TAPS-1:0][WORD_SAMPLES-1:0] tap_equal;
  logic [REPLICA_TAPS-1:0][WORD_SAMPLES-1:0] tap_real_negate;
  logic [REPLICA_TAPS-1:0][WORD_SAMPLES-1:0] tap_imaginary_negate;
  logic [REPLICA_TAPS-1:0] tap_first;
  logic [REPLICA_TAPS-1:0] tap_last;
  logic [REPLICA_TAPS-1:0] tap_zero;

  always_ff @(posedge clk) begin
    if (correlator_word) begin
      tap_equal <= {tap_equal[REPLICA_TAPS-2:0], pair_equal};
      tap_real_negate <= {tap_real_negate[REPLICA_TAPS-2:0], pair_real_negate};
      tap_imaginary_negate <= {tap_imaginary_negate[REPLICA_TAPS-2:0], pair_imaginary_negate};
      tap_zero <= {tap_zero[REPLICA_TAPS-2:0], pair_zero};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      tap_first <= '0;
      tap_last <= '0;
    end
    else if (correlator_word) begin
      if (rd_pass_first_q) begin
        tap_first <= REPLICA_TAPS'(pair_first);
        tap_last <= REPLICA_TAPS'(pair_last);
      end
      else begin
        tap_first <= {tap_first[REPLICA_TAPS-2:0], pair_first};
        tap_last <= {tap_last[REPLICA_TAPS-2:0], pair_last};
      end
    end
  end

  // EVEN OFFSET TAPS
  // Even offset 2u reads tap u + phase. Its copy is selected on the way in, so the phase mux stays off the
  // accumulator paths.
  logic [EVEN_OFFSETS-1:0][WORD_SAMPLES-1:0] even_equal;
  logic [EVEN_OFFSETS-1:0][WORD_SAMPLES-1:0] even_real_negate;
  logic [EVEN_OFFSETS-1:0][WORD_SAMPLES-1:0] even_imaginary_negate;
  logic [EVEN_OFFSETS-1:0] even_first;
  logic [EVEN_OFFSETS-1:0] even_last;
  logic [EVEN_OFFSETS-1:0] even_zero;

  for (genvar u = 0; u < EVEN_OFFSETS; u++) begin : g_even_tap
    logic [WORD_SAMPLES-1:0] next_equal;
    logic [WORD_SAMPLES-1:0] next_real_negate;
    logic [WORD_SAMPLES-1:0] next_imaginary_negate;
    logic next_first;
    logic next_last;
    logic next_zero;

    if (u == 0) begin : g_head
      assign next_equal = phase ? tap_equal[0] : pair_equal;
      assign next_real_negate = phase ? tap_real_negate[0] : pair_real_negate;
      assign next_imaginary_negate = phase ? tap_imaginary_negate[0] : pair_imaginary_negate;
      assign next_first = phase ? tap_first[0] && !rd_pass_first_q : pair_first;
      assign next_last = phase ? tap_last[0] && !rd_pass_first_q : pair_last;
      assign next_zero = phase ? tap_zero[0] : pair_zero;
    end
    else begin : g_body
      assign next_equal = phase ? tap_equal[u] : tap_equal[u - 1];
      assign next_real_negate = phase ? tap_real_negate[u] : tap_real_negate[u - 1];
      assign next_imaginary_negate = phase ? tap_imaginary_negate[u] : tap_imaginary_negate[u - 1];
      assign next_first = (phase ? tap_first[u] : tap_first[u - 1]) && !rd_pass_first_q;
      assign next_last = (phase ? tap_last[u] : tap_last[u - 1]) && !rd_pass_first_q;
      assign next_zero = phase ? tap_zero[u] : tap_zero[u - 1];
    end

    always_ff @(posedge clk) begin
      if (correlator_word) begin
        even_equal[u] <= next_equal;
        even_real_negate[u] <= next_real_negate;
        even_imaginary_negate[u] <= next_imaginary_negate;
        even_zero[u] <= next_zero;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || cancel) begin
        even_first[u] <= 1'b0;
        even_last[u] <= 1'b0;
      end
      else if (correlator_word) begin
        even_first[u] <= next_first;
        even_last[u] <= next_last;
      end
    end
  end

  logic word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= correlator_word;
    end
  end

  // COHERENT ACCUMULATION
  logic [EVEN_OFFSETS-1:0][1:0][COHERENT_WIDTH-1:0] even_real;
  logic [EVEN_OFFSETS-1:0][1:0][COHERENT_WIDTH-1:0] even_imaginary;
  logic [EVEN_OFFSETS-1:0][1:0] even_real_carry;
  logic [EVEN_OFFSETS-1:0][1:0] even_imaginary_carry;
  logic [EVEN_OFFSETS-1:0] even_end;
  logic [ODD_OFFSETS-1:0][1:0][COHERENT_WIDTH-1:0] odd_real;
  logic [ODD_OFFSETS-1:0][1:0][COHERENT_WIDTH-1:0] odd_imaginary;
  logic [ODD_OFFSETS-1:0][1:0] odd_real_carry;
  logic [ODD_OFFSETS-1:0][1:0] odd_imaginary_carry;
  logic [ODD_OFFSETS-1:0] odd_end;
  logic [ODD_OFFSETS-1:0] odd_zero;

  for (genvar u = 0; u < EVEN_OFFSETS; u++) begin : g_even
    assign even_end[u] = word_valid && even_last[u];

    bsd_offset_accumulator u_accumulator (
      .clk                (clk),
      .pair_sum           (even_sum),
      .pair_difference    (even_difference),
      .equal_signs        (even_equal[u]),
      .real_negate        (even_real_negate[u]),
      .imaginary_negate   (even_imaginary_negate[u]),
      .start              (word_valid && even_first[u]),
      .coherent_real      (even_real[u]),
      .coherent_imaginary (even_imaginary[u]),
      .real_carry         (even_real_carry[u]),
      .imaginary_carry    (even_imaginary_carry[u])
    );
  end

  for (genvar u = 0; u < ODD_OFFSETS; u++) begin : g_odd
    assign odd_end[u] = word_valid && tap_last[u + 1];
    assign odd_zero[u] = tap_zero[u + 1];

    bsd_offset_accumulator u_accumulator (
      .clk                (clk),
      .pair_sum           (odd_sum),
      .pair_difference    (odd_difference),
      .equal_signs        (tap_equal[u + 1]),
      .real_negate        (tap_real_negate[u + 1]),
      .imaginary_negate   (tap_imaginary_negate[u + 1]),
      .start              (word_valid && tap_first[u + 1]),
      .coherent_real      (odd_real[u]),
      .coherent_imaginary (odd_imaginary[u]),
      .real_carry         (odd_real_carry[u]),
      .imaginary_carry    (odd_imaginary_carry[u])
    );
  end

  // NON-COHERENT SUMS
  bsd_noncoherent_unit #(
    .COUNT (EVEN_OFFSETS)
  ) u_even_sums (
    .clk                (clk),
    .rst_n              (rst_n),
    .cancel             (cancel),
    .coherent_real      (even_real),
    .coherent_imaginary (even_imaginary),
    .real_carry         (even_real_carry),
    .imaginary_carry    (even_imaginary_carry),
    .segment_end        (even_end),
    .segment_zero       (even_zero),
    .advance            (even_advance),
    .head               (even_head)
  );

  bsd_noncoherent_unit #(
    .COUNT (ODD_OFFSETS)
  ) u_odd_sums (
    .clk                (clk),
    .rst_n              (rst_n),
    .cancel             (cancel),
    .coherent_real      (odd_real),
    .coherent_imaginary (odd_imaginary),
    .real_carry         (odd_real_carry),
    .imaginary_carry    (odd_imaginary_carry),
    .segment_end        (odd_end),
    .segment_zero       (odd_zero),
    .advance            (odd_advance),
    .head               (odd_head)
  );

  // PASS COMPLETION
  // The last word's sums are in the rings five cycles after it leaves the input register.
  logic [PASS_INDEX_WIDTH-1:0] pass_index;
  logic [3:0] finish_delay;

  always_ff @(posedge clk) begin
    if (correlator_word && rd_pass_first_q) begin
      pass_index <= rd_pass_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (correlator_word && rd_pass_last_q) begin
      sums_pass <= rd_pass_first_q ? rd_pass_index_q : pass_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      finish_delay <= '0;
      sums_ready <= 1'b0;
    end
    else begin
      finish_delay <= {finish_delay[2:0], correlator_word && rd_pass_last_q};
      sums_ready <= finish_delay[3];
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  a_replica_timing: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    correlator_word |-> rep_valid_q == (pair_valid && word_index[3:0] == 4'd0));
  a_replica_kind: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) rep_valid_q |-> correlator_word);
  a_pass_length: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    correlator_word && rd_pass_last_q |-> word_index == WORD_INDEX_WIDTH'(phase ? LAST_WORD_ODD : LAST_WORD_EVEN));
`endif

endmodule
