// One column's branch of the apply tree
module duc_apply_branch (
  input  logic clk,
  input  logic rst_n,
  input  logic root_apply,
  output logic leaf_apply
);

  logic branch_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_apply <= 1'b0;
      leaf_apply <= 1'b0;
    end else begin
      branch_apply <= root_apply;
      leaf_apply <= branch_apply;
    end
  end

endmodule
