// One CIC integrator stage for two samples per cycle
module duc_cic_integrator #(
  parameter logic [31:0] START = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] first_in,
  input  logic [31:0] pair_in,
  output logic [31:0] first_out,
  output logic [31:0] pair_out,
  output logic [31:0] state
);

  // For the input pair (x0, x1), first_in is x0 and pair_in is x0 + x1, both
  // registered by the stage before. The outputs are s + x0 and the new state
  // s + x0 + x1, and pair_out is their sum, ready for the next stage. The loop
  // itself is the single add state + pair_in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      first_out <= START;
      pair_out <= START << 1;
    end else begin
      state <= state + pair_in;
      first_out <= state + first_in;
      pair_out <= (state << 1) + first_in + pair_in;
    end
  end

endmodule
