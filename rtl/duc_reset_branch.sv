// One column's branch of the core reset tree
module duc_reset_branch (
  input  logic clk,
  input  logic root_rst_n,
  output logic branch_rst_n,
  output logic leaf_rst_n
);

  always_ff @(posedge clk) begin
    branch_rst_n <= root_rst_n;
    leaf_rst_n <= branch_rst_n;
  end

endmodule
