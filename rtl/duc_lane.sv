// DAC lane register at the pins, with its forwarded clock
module duc_lane (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [63:0] word,
  output logic [63:0] lane_data,
  output logic        lane_fclk
);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_data <= 64'd0;
    end else begin
      lane_data <= word;
    end
  end

  duc_fclk_driver u_fclk (
    .lane_clk (lane_clk),
    .fclk     (lane_fclk)
  );

endmodule
