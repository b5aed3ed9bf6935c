// Glitch-free multiplexer of the two core clocks and the scan clock.
module bsd_clock_mux (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       clk_scan,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic [1:0] sel,
  output logic       clk_out,
  output logic [1:0] ack
);

  localparam logic [1:0] SELECT_A = 2'd0;
  localparam logic [1:0] SELECT_B = 2'd1;
  localparam logic [1:0] SELECT_SCAN = 2'd2;
  localparam logic [1:0] SELECT_KEEP = 2'd3;

  logic [1:0] select_effective;
  logic request_a;
  logic request_b;
  logic request_scan;
  logic [1:0] mux_sync_a;      // enable synchronizer on clk_a
  logic [1:0] mux_sync_b;
  logic [1:0] mux_sync_scan;
  logic mux_sync_a_running;    // gate state, one edge behind its enable
  logic mux_sync_b_running;
  logic mux_sync_scan_running;
  logic gclk_a;
  logic gclk_b;
  logic gclk_scan;

  // SELECT DECODE
  assign select_effective = (sel == SELECT_SCAN && !test_mode) ? SELECT_A : sel;

  // An input is requested only while both other gates are closed. sel must
  // stay stable until ack shows it, because a change while every gate is
  // closed can decode to a third input on the way.
  assign request_a = (select_effective == SELECT_KEEP) ? mux_sync_a_running :
                     (select_effective == SELECT_A) && !mux_sync_b_running && !mux_sync_scan_running;
  assign request_b = (select_effective == SELECT_KEEP) ? mux_sync_b_running :
                     (select_effective == SELECT_B) && !mux_sync_a_running && !mux_sync_scan_running;
  assign request_scan = (select_effective == SELECT_KEEP) ? mux_sync_scan_running :
                        (select_effective == SELECT_SCAN) && !mux_sync_a_running && !mux_sync_b_running;

  // ENABLE SYNCHRONIZERS
  // The running flag follows the gate enable one rising edge later, when the
  // gate's latch has already closed. The other inputs wait for it, so they
  // cannot start before the last pulse of this input has ended, whatever the
  // ratio of the periods. Feeding back the enable itself would not hold for
  // clk_scan, whose last high phase outlasts a request through two clk_a flops.
  //
  // A core reset closes all three gates, and the select resets to clk_a. After
  // the release clk_a requests through its own two flops, so its first pulse
  // comes two clk_a periods later, long after a clk_b pulse held in its gate's
  // latch has ended. Forcing clk_a's enable in reset would start it beside that
  // pulse. A clk_scan high phase can outlast a short reset, so rst_core_n must
  // not fall while clk_scan is high.
  always_ff @(posedge clk_a or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mux_sync_a <= 2'b00;
      mux_sync_a_running <= 1'b0;
    end else begin
      mux_sync_a <= {mux_sync_a[0], request_a};
      mux_sync_a_running <= mux_sync_a[1];
    end
  end

  always_ff @(posedge clk_b or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mux_sync_b <= 2'b00;
      mux_sync_b_running <= 1'b0;
    end else begin
      mux_sync_b <= {mux_sync_b[0], request_b};
      mux_sync_b_running <= mux_sync_b[1];
    end
  end

  always_ff @(posedge clk_scan or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mux_sync_scan <= 2'b00;
      mux_sync_scan_running <= 1'b0;
    end else begin
      mux_sync_scan <= {mux_sync_scan[0], request_scan};
      mux_sync_scan_running <= mux_sync_scan[1];
    end
  end

  // CLOCK GATES
  // Scan enable stays off here, or shift would open all three gates.
  bsd_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (mux_sync_a[1]),
    .test_enable (1'b0),
    .gclk        (gclk_a)
  );

  bsd_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (mux_sync_b[1]),
    .test_enable (1'b0),
    .gclk        (gclk_b)
  );

  bsd_clock_gate u_gate_scan (
    .clk         (clk_scan),
    .enable      (mux_sync_scan[1]),
    .test_enable (1'b0),
    .gclk        (gclk_scan)
  );

  OR3x1_ASAP7_75t_R u_clock_or (
    .Y (clk_out),
    .A (gclk_a),
    .B (gclk_b),
    .C (gclk_scan)
  );

  // ACKNOWLEDGE
  // Code 3 means no input is passed. The bits change at different times, so
  // a receiver must see the same code twice before it trusts it.
  assign ack = mux_sync_a_running ? SELECT_A :
               mux_sync_b_running ? SELECT_B :
               mux_sync_scan_running ? SELECT_SCAN :
               SELECT_KEEP;

endmodule
