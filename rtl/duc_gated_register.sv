// Register loaded through a clock gate, optionally cleared by reset
module duc_gated_register #(
  parameter int WIDTH = 32,
  parameter bit CLEAR = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  duc_clkgate u_gate (
    .clk         (clk),
    .enable      (load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (CLEAR && !rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
