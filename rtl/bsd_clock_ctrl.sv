// Sequencer that moves every core clock multiplexer to a new input together.
module bsd_clock_ctrl (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [1:0]  clk_sel_port,
  input  logic        test_mode,
  input  logic        results_idle,
  input  logic        passes_idle,
  output logic        switching,
  output logic        hold,
  output logic [1:0]  mux_sel,
  input  logic        rst_core_n,
  input  logic [17:0] acks,
  output logic        acks_agree
);

  localparam int MUX_COUNT = 9;
  localparam logic [1:0] SELECT_A = 2'd0;
  localparam logic [1:0] SELECT_SCAN = 2'd2;
  localparam logic [1:0] SELECT_KEEP = 2'd3;

  typedef enum logic [1:0] {
    STEADY,
    WAIT_RESULTS,
    WAIT_ARMS,
    WAIT_ACKS
  } state_t;

  state_t state;
  logic [1:0] select_synced;
  logic [1:0] select_previous;
  logic [1:0] select_requested;
  logic switch_wanted;
  logic [17:0] acks_synced;
  logic acks_match;
  logic acks_match_previous;
  logic [1:0] mux_select;      // non-scan, reset asynchronously to clk_a

  // SELECT PORT
  bsd_sync_2ff #(
    .WIDTH (2)
  ) u_sync_select (
    .clk (clk_core),
    .d   (clk_sel_port),
    .q   (select_synced)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      select_previous <= SELECT_A;
    end else begin
      select_previous <= select_synced;
    end
  end

  // Both bits of the port may not be caught on the same edge, so a value
  // counts only after two equal samples.
  assign select_requested = (select_synced == SELECT_SCAN && !test_mode) ? SELECT_A : select_synced;
  assign switch_wanted = (select_synced == select_previous) && (select_synced != SELECT_KEEP) && (select_requested != mux_select);

  // ACKNOWLEDGES
  bsd_sync_2ff #(
    .WIDTH (2 * MUX_COUNT)
  ) u_sync_acks (
    .clk (clk_core),
    .d   (acks),
    .q   (acks_synced)
  );

  always_comb begin
    acks_match = 1'b1;
    for (int i = 0; i < MUX_COUNT; i++) begin
      if (acks_synced[2*i +: 2] != mux_select) begin
        acks_match = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      acks_match_previous <= 1'b0;
    end else begin
      acks_match_previous <= acks_match;
    end
  end

  // An ack moving from clk_a to none passes through other codes, so
  // agreement needs two matching samples in a row.
  assign acks_agree = acks_match && acks_match_previous;

  // SWITCH SEQUENCE
  // Correlator reads pause from the request, so the results of every subband
  // drain within a result time whatever the stream does. Hold then stops the
  // live reads, and the arms of those already read reach the top within the
  // arm time. Neither wait depends on the beats that keep arriving. After a
  // core reset the muxes report no input until each has opened clk_a, and a
  // switch waits for that, since mux_sel may change only while every clk_ack
  // shows it.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STEADY;
    end else begin
      case (state)
        STEADY: begin
          if (switch_wanted && acks_agree) begin
            state <= WAIT_RESULTS;
          end
        end
        WAIT_RESULTS: begin
          if (!switch_wanted) begin
            state <= STEADY;
          end else if (results_idle) begin
            state <= WAIT_ARMS;
          end
        end
        WAIT_ARMS: begin
          if (!switch_wanted) begin
            state <= STEADY;
          end else if (passes_idle) begin
            state <= WAIT_ACKS;
          end
        end
        WAIT_ACKS: begin
          if (acks_agree) begin
            state <= STEADY;
          end
        end
        default: begin
          state <= STEADY;
        end
      endcase
    end
  end

  assign switching = state != STEADY;
  assign hold = (state == WAIT_ARMS) || (state == WAIT_ACKS);

  // SELECT REGISTER
  // The load waits for the synchronized reset. The core clock stops during a
  // core reset, so the first edge after it still finds the state from before.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mux_select <= SELECT_A;
    end else if (rst_n && state == WAIT_ARMS && passes_idle && switch_wanted) begin
      mux_select <= select_requested;
    end
  end

  assign mux_sel = mux_select;

endmodule
