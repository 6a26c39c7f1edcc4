// Saturating 16-bit event counter, cleared when read
module duc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic counter_clk;

  duc_clkgate u_gate (
    .clk         (clk),
    .enable      (clear | (increment & ~&count)),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // A read in the cycle of an event returns the old value and keeps the new event.
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {15'd0, increment};
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
