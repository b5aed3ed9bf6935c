// Noise-normalized threshold and result streaming in offset order.
module bsd_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rd_kind_q,
  input  logic        rd_pass_first_q,
  input  logic [1:0]  rd_pass_index_q,
  input  logic [31:0] threshold_product,
  input  logic        threshold_busy,
  input  logic [28:0] even_head,
  input  logic [28:0] odd_head,
  input  logic        sums_ready,
  input  logic [1:0]  sums_pass,
  output logic        even_advance,
  output logic        odd_advance,
  output logic        hyp_valid,
  output logic [31:0] hyp_margin,
  output logic [5:0]  hyp_offset,
  output logic        hyp_last
);

  `include "bsd_params.svh"

  localparam logic [OFFSET_WIDTH-1:0] FINAL_OFFSET = OFFSET_WIDTH'(WINDOW_OFFSETS - 1);
  localparam logic [STREAM_COUNT_WIDTH-1:0] LAST_LOCAL = STREAM_COUNT_WIDTH'(NUM_OFFSETS - 1);

  // ACTIVE THRESHOLD
  // The pending product is taken at the first word of pass 0 and holds for the whole hypothesis.
  logic cancel;
  logic hypothesis_start;
  logic [MARGIN_WIDTH-1:0] active_product;

  assign cancel = rd_kind_q == KIND_CANCEL;
  assign hypothesis_start = rd_kind_q == KIND_CORRELATOR && rd_pass_first_q && rd_pass_index_q == '0;

  always_ff @(posedge clk) begin
    if (hypothesis_start) begin
      active_product <= threshold_product;
    end
  end

  // STREAM CONTROL
  logic streaming;
  logic stream_odd;
  logic [STREAM_COUNT_WIDTH-1:0] stream_local;
  logic [OFFSET_WIDTH-1:0] stream_offset;
  logic stream_end;
  logic [OFFSET_WIDTH-1:0] stream_base;

  assign stream_base = OFFSET_WIDTH'(sums_pass) * OFFSET_WIDTH'(NUM_OFFSETS);
  assign stream_end = stream_local == LAST_LOCAL || stream_offset == FINAL_OFFSET;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      streaming <= 1'b0;
    end
    else if (sums_ready) begin
      streaming <= 1'b1;
    end
    else if (stream_end) begin
      streaming <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_ready) begin
      stream_odd <= 1'b0;
      stream_local <= '0;
      stream_offset <= stream_base;
    end
    else if (streaming) begin
      stream_odd <= !stream_odd;
      stream_local <= stream_local + 1'b1;
      stream_offset <= stream_offset + 1'b1;
    end
  end

  assign even_advance = streaming && !stream_odd;
  assign odd_advance = streaming && stream_odd;

  // FINAL SUM REGISTER
  logic [NONCOHERENT_WIDTH-1:0] final_sum;
  logic [OFFSET_WIDTH-1:0] final_offset;
  logic final_valid;
  logic final_last;

  always_ff @(posedge clk) begin
    final_sum <= stream_odd ? odd_head : even_head;
    final_offset <= stream_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      final_valid <= 1'b0;
      final_last <= 1'b0;
    end
    else begin
      final_valid <= streaming;
      final_last <= streaming && stream_offset == FINAL_OFFSET;
    end
  end

  // MARGIN REGISTER
  logic [MARGIN_WIDTH-1:0] margin;
  logic [OFFSET_WIDTH-1:0] margin_offset;
  logic margin_valid;
  logic margin_last;

  always_ff @(posedge clk) begin
    margin <= MARGIN_WIDTH'(final_sum) - active_product;
    margin_offset <= final_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      margin_valid <= 1'b0;
      margin_last <= 1'b0;
    end
    else begin
      margin_valid <= final_valid;
      margin_last <= final_last;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    hyp_margin <= margin;
    hyp_offset <= margin_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      hyp_valid <= 1'b0;
      hyp_last <= 1'b0;
    end
    else begin
      hyp_valid <= margin_valid;
      hyp_last <= margin_last;
    end
  end

  // ASSERTIONS
  // A margin leaves the port register exactly two cycles after its final sum register is written.
  logic flush;
  logic hypothesis_open;

  assign flush = !rst_n || cancel;

  always_ff @(posedge clk) begin
    if (flush) begin
      hypothesis_open <= 1'b0;
    end
    else if (hypothesis_start) begin
      hypothesis_open <= 1'b1;
    end
    else if (final_valid && final_last) begin
      hypothesis_open <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, since a simulation may start from any state.
  logic checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  a_result_latency: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    hyp_valid == ($past(final_valid, 2) && !$past(flush, 1) && !$past(flush, 2)));
  a_result_fields: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    hyp_valid |-> hyp_last == $past(final_last, 2) && hyp_offset == $past(final_offset, 2));
  a_last_offset: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    final_valid |-> final_last == (final_offset == FINAL_OFFSET));
  a_offset_order: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    final_valid && $past(final_valid) && !$past(flush) |-> final_offset == $past(final_offset) + 1'b1);
  a_stream_idle: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) sums_ready |-> !streaming);
  a_hypothesis_idle: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    hypothesis_start |-> !threshold_busy && (!hypothesis_open || (final_valid && final_last)));
`endif

endmodule
