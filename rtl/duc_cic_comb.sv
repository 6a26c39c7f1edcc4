// Four CIC combs of one rail, clocked once per slot
module duc_cic_comb (
  input  logic               slot_clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample,
  output logic signed [19:0] difference
);

  // Each comb grows by one bit, so no register needs the full 32 bits. The
  // second difference is y - (2 y_prev - y_prev2), so the bracket is kept as a
  // register and comb 2 is a single subtract after the FIR's saturation. Combs
  // 3 and 4 follow the same way from comb 2, with 2 c2_prev - c2_prev2 kept.
  logic signed [15:0] sample_prev;
  logic signed [17:0] sample_trend;
  logic signed [17:0] comb2;
  logic signed [17:0] comb2_prev;
  logic signed [19:0] comb2_trend;

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      sample_prev <= '0;
      sample_trend <= '0;
      comb2 <= '0;
      comb2_prev <= '0;
      comb2_trend <= '0;
    end else begin
      sample_prev <= sample;
      sample_trend <= {sample[15], sample, 1'b0} - 18'(sample_prev);
      comb2 <= 18'(sample) - sample_trend;
      comb2_prev <= comb2;
      comb2_trend <= {comb2[17], comb2, 1'b0} - 20'(comb2_prev);
    end
  end

  assign difference = 20'(comb2) - comb2_trend;

endmodule
