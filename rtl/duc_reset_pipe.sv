// Core reset tree: a root, one branch per column and a leaf per destination,
// so every partition, column and bridge leaves reset in the same cycle
module duc_reset_pipe (
  input  logic       clk,
  input  logic       rst_n_in,
  output logic [7:0] band_rst_n,
  output logic [3:0] column_rst_n,
  output logic [3:0] port_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n
);

  logic       root;
  logic [3:0] branch;
  logic [3:0] leaf;

  always_ff @(posedge clk) begin
    root <= rst_n_in;
  end

  // Each branch is a module of its own, which synthesis keeps whole, so the
  // four equal branch registers are not merged into one flop that would have
  // to reach every column within a cycle.
  for (genvar a = 0; a < 4; a++) begin : g_column
    duc_reset_branch u_branch (
      .clk          (clk),
      .root_rst_n   (root),
      .branch_rst_n (branch[a]),
      .leaf_rst_n   (leaf[a])
    );

    assign band_rst_n[2*a] = leaf[a];
    assign band_rst_n[2*a+1] = leaf[a];
    assign column_rst_n[a] = leaf[a];
  end

  always_ff @(posedge clk) begin
    west_rst_n <= branch[0];
    east_rst_n <= branch[3];
  end

  // The band ready and lane registers take their reset from the branch, one
  // cycle ahead of the leaves. Ready is then 0 and the lanes carry zero in
  // exactly the cycles in which the logic behind them is in reset.
  assign port_rst_n = branch;

endmodule
