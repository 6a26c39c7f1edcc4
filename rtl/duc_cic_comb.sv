// Four CIC combs of one rail, clocked once per slot
module duc_cic_comb (
  input  logic               slot_clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample,
  output logic signed [19:0] difference
);

  // Each comb grows by one bit, so no register needs the full 32 bits.
  // Two combs share a clock edge, which puts comb 2 and comb 4 one slot
  // apart and keeps every path to a single three-input add.
  logic signed [15:0] sample_prev;
  logic signed [16:0] comb1_prev;
  logic signed [17:0] comb2;
  logic signed [17:0] comb2_prev;
  logic signed [18:0] comb3_prev;

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      sample_prev <= '0;
      comb1_prev <= '0;
      comb2 <= '0;
      comb2_prev <= '0;
      comb3_prev <= '0;
    end else begin
      sample_prev <= sample;
      comb1_prev <= 17'(sample) - 17'(sample_prev);
      comb2 <= 18'(sample) - 18'(sample_prev) - 18'(comb1_prev);
      comb2_prev <= comb2;
      comb3_prev <= 19'(comb2) - 19'(comb2_prev);
    end
  end

  assign difference = 20'(comb2) - 20'(comb2_prev) - 20'(comb3_prev);

endmodule
