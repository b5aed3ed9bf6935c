// Reset synchronizer with asynchronous assertion and synchronous release.
module bsd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign rst_n = sync_second;

endmodule
