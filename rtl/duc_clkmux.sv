// Test clock select at a clock root
module duc_clkmux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so a plain mux needs no glitch protection.
  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
