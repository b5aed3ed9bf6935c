// Two-flop synchronizer for level signals and Gray-coded buses.
module bsd_sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;   // may go metastable
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
