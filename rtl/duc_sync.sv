// Two-flop synchronizer
module duc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on purpose: both stages settle within two edges, and the
  // crossing check wants nothing but the flops in the chain.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
