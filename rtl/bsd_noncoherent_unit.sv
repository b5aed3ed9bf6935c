// Non-coherent sums of one offset parity, taking one finished segment a cycle.
module bsd_noncoherent_unit #(
  parameter int COUNT = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cancel,
  input  logic [COUNT-1:0][1:0][22:0] coherent_real,       // offset, antenna
  input  logic [COUNT-1:0][1:0][22:0] coherent_imaginary,
  input  logic [COUNT-1:0][1:0]      real_carry,          // pending carry into bit 12
  input  logic [COUNT-1:0][1:0]      imaginary_carry,
  input  logic [COUNT-1:0]           segment_end,
  input  logic [COUNT-1:0]           segment_zero,
  input  logic                       advance,
  output logic [28:0]                head
);

  `include "bsd_params.svh"

  localparam int PARTS = 2 * LANE_ANTENNAS;

  // SEGMENT ENDS
  // The offsets of one parity end their segments in successive words, so at most one flag is set.
  logic [COUNT-1:0] ended;
  logic ended_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      ended <= '0;
    end
    else begin
      ended <= segment_end;
    end
  end

  always_ff @(posedge clk) begin
    ended_zero <= (segment_end & segment_zero) != '0;
  end

  // SELECT AND FOLD
  // The accumulator still holds the finished segment in the cycle after its end. Its pending carry is
  // added here, then the value is folded to sign and ones' complement magnitude.
  logic [PARTS-1:0][COHERENT_WIDTH-1:0] selected;
  logic [PARTS-1:0] selected_carry;
  logic [PARTS-1:0][COHERENT_WIDTH-1:0] segment;
  logic [PARTS-1:0][COHERENT_WIDTH-2:0] folded;
  logic [PARTS-1:0] folded_sign;
  logic fold_valid;
  logic fold_zero;

  always_comb begin
    selected = '0;
    selected_carry = '0;
    for (int u = 0; u < COUNT; u++) begin
      for (int k = 0; k < LANE_ANTENNAS; k++) begin
        selected[2 * k] = selected[2 * k] | (coherent_real[u][k] & {COHERENT_WIDTH{ended[u]}});
        selected[2 * k + 1] = selected[2 * k + 1] | (coherent_imaginary[u][k] & {COHERENT_WIDTH{ended[u]}});
        selected_carry[2 * k] = selected_carry[2 * k] | (real_carry[u][k] & ended[u]);
        selected_carry[2 * k + 1] = selected_carry[2 * k + 1] | (imaginary_carry[u][k] & ended[u]);
      end
    end
  end

  for (genvar i = 0; i < PARTS; i++) begin : g_part
    assign segment[i] = selected[i] + (COHERENT_WIDTH'(selected_carry[i]) << LOW_PART_WIDTH);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PARTS; i++) begin
      folded[i] <= segment[i][COHERENT_WIDTH-2:0] ^ {(COHERENT_WIDTH - 1){segment[i][COHERENT_WIDTH-1]}};
      folded_sign[i] <= segment[i][COHERENT_WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      fold_valid <= 1'b0;
    end
    else begin
      fold_valid <= ended != '0;
    end
  end

  always_ff @(posedge clk) begin
    fold_zero <= ended_zero;
  end

  // MAGNITUDE SUM
  // |re| + |im| of both antennas. A full-scale segment of -2^22 counts as 2^22.
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_sum;
  logic sum_valid;
  logic sum_zero;

  always_comb begin
    magnitude = '0;
    for (int i = 0; i < PARTS; i++) begin
      magnitude = magnitude + MAGNITUDE_WIDTH'(folded[i]) + MAGNITUDE_WIDTH'(folded_sign[i]);
    end
  end

  always_ff @(posedge clk) begin
    magnitude_sum <= magnitude;
    sum_zero <= fold_zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= fold_valid;
    end
  end

  // SUM RING
  // Offsets update in order, so the ring rotates once per update and once per result read.
  logic [COUNT-1:0][NONCOHERENT_WIDTH-1:0] ring;
  logic [NONCOHERENT_WIDTH-1:0] ring_base;
  logic [NONCOHERENT_WIDTH-1:0] ring_input;
  logic rotate;

  assign ring_base = sum_zero ? '0 : ring[0];
  assign ring_input = ring_base + NONCOHERENT_WIDTH'(magnitude_sum);
  assign rotate = sum_valid || advance;

  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int u = 0; u < COUNT - 1; u++) begin
        ring[u] <= ring[u + 1];
      end
      ring[COUNT-1] <= ring_input;
    end
  end

  assign head = ring[0];

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  a_one_end: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) $onehot0(segment_end));
  a_read_idle: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) advance |-> !sum_valid && magnitude_sum == '0 && !sum_zero);
`endif

endmodule
