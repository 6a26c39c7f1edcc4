// Clock gate with test enable, on the kit's integrated clock gate cell
module duc_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is held open during the domain's reset, so every register behind
  // it still sees the edges that load its synchronous reset value.
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
