// Coherent segment accumulators of one timing offset for both lane antennas.
module bsd_offset_accumulator (
  input  logic                  clk,
  input  logic [1:0][1:0][16:0] pair_sum,         // sample, antenna: I + Q
  input  logic [1:0][1:0][16:0] pair_difference,  // sample, antenna: I - Q
  input  logic [1:0]            equal_signs,      // sample: replica I and Q signs equal
  input  logic [1:0]            real_negate,
  input  logic [1:0]            imaginary_negate,
  input  logic                  start,
  output logic [1:0][22:0]      coherent_real,    // antenna, without its pending carry
  output logic [1:0][22:0]      coherent_imaginary,
  output logic [1:0]            real_carry,       // antenna, pending carry into bit 12
  output logic [1:0]            imaginary_carry
);

  `include "bsd_params.svh"

  // ACCUMULATORS
  // A carry-save row adds both terms, and the carry-propagate add is cut at bit 12 for timing.
  // The carry out of the low part enters the high part one cycle later, so the segment value is
  // {high, low} plus the pending carry at bit 12, which the reader adds.
  for (genvar k = 0; k < LANE_ANTENNAS; k++) begin : g_antenna
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [WORD_SAMPLES-1:0][TERM_WIDTH-1:0] term;
      logic [WORD_SAMPLES-1:0] negate;
      logic [COHERENT_WIDTH-1:0] value;
      logic carry;
      logic [COHERENT_WIDTH-1:0] base;
      logic base_carry;
      logic [COHERENT_WIDTH-1:0] term_first;
      logic [COHERENT_WIDTH-1:0] term_second;
      logic [COHERENT_WIDTH-1:0] save_sum;
      logic [COHERENT_WIDTH-1:0] save_carry;
      logic [LOW_PART_WIDTH:0] low_sum;
      logic [COHERENT_WIDTH-LOW_PART_WIDTH-1:0] high_sum;

      // With replica signs rI and rQ each part of y * conj(r) is +-(I + Q) or +-(I - Q). Equal signs
      // give I + Q in the real part, rI = -1 negates the real part and rQ = +1 the imaginary part.
      // Negation is the inverse here and a carry-in below.
      for (genvar s = 0; s < WORD_SAMPLES; s++) begin : g_term
        logic [TERM_WIDTH-1:0] selected;

        if (part == 0) begin : g_real
          assign selected = equal_signs[s] ? pair_sum[s][k] : pair_difference[s][k];
          assign negate[s] = real_negate[s];
        end
        else begin : g_imaginary
          assign selected = equal_signs[s] ? pair_difference[s][k] : pair_sum[s][k];
          assign negate[s] = imaginary_negate[s];
        end

        assign term[s] = selected ^ {TERM_WIDTH{negate[s]}};
      end

      assign base = start ? '0 : value;
      assign base_carry = !start && carry;
      assign term_first = {{(COHERENT_WIDTH - TERM_WIDTH){term[0][TERM_WIDTH-1]}}, term[0]};
      assign term_second = {{(COHERENT_WIDTH - TERM_WIDTH){term[1][TERM_WIDTH-1]}}, term[1]};
      assign save_sum = base ^ term_first ^ term_second;
      assign save_carry = {COHERENT_WIDTH'((base & term_first) | (base & term_second) | (term_first & term_second)) << 1} | COHERENT_WIDTH'(negate[0]);
      assign low_sum = {1'b0, save_sum[LOW_PART_WIDTH-1:0]} + {1'b0, save_carry[LOW_PART_WIDTH-1:0]} + (LOW_PART_WIDTH + 1)'(negate[1]);
      assign high_sum = save_sum[COHERENT_WIDTH-1:LOW_PART_WIDTH] + save_carry[COHERENT_WIDTH-1:LOW_PART_WIDTH] + (COHERENT_WIDTH - LOW_PART_WIDTH)'(base_carry);

      always_ff @(posedge clk) begin
        value <= {high_sum, low_sum[LOW_PART_WIDTH-1:0]};
        carry <= low_sum[LOW_PART_WIDTH];
      end

      if (part == 0) begin : g_real_out
        assign coherent_real[k] = value;
        assign real_carry[k] = carry;
      end
      else begin : g_imaginary_out
        assign coherent_imaginary[k] = value;
        assign imaginary_carry[k] = carry;
      end
    end
  end

endmodule
