// Synchronizer for a reset that comes from another clock domain.
module bsd_reset_sync_foreign (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n,
  output logic rst_n_captured      // asserted at once, for port gates only
);

  logic captured_n;
  logic [1:0] sync_retime;

  // Capture keeps a pulse shorter than a clock period
  bsd_reset_sync u_capture (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .rst_n       (captured_n)
  );

  // The retiming flops make assertion synchronous as well, so running logic
  // never sees this reset change between clock edges.
  always_ff @(posedge clk) begin
    sync_retime <= {sync_retime[0], captured_n};
  end

  assign rst_n = sync_retime[1];
  assign rst_n_captured = captured_n;

endmodule
