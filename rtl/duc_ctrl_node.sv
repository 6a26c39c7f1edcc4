// Control node: ID, scratch, apply and status registers, and the apply tree
module duc_ctrl_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] cfg_in_data,
  input  logic       cfg_in_sof,
  output logic [7:0] cfg_out_data,
  output logic       cfg_out_sof,

  input  logic       ring_reset_seen,

  output logic [7:0] band_apply,
  output logic [3:0] column_apply
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5543;

  logic [7:0]  reg_address;
  logic        reg_read;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_present;
  logic        reg_writable;

  logic [31:0] scratch;
  logic        status;
  logic        apply_root;
  logic [3:0]  apply_leaf;

  duc_ring_node u_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (cfg_in_data),
    .in_sof         (cfg_in_sof),
    .out_data       (cfg_out_data),
    .out_sof        (cfg_out_sof),
    .reg_address    (reg_address),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_present    (reg_present),
    .reg_writable   (reg_writable)
  );

  // Registers
  assign reg_present = (reg_address[7:2] == 6'd0);
  assign reg_writable = (reg_address == 8'h01) || (reg_address == 8'h02);

  duc_gated_register #(.WIDTH(32)) u_scratch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reg_write && reg_address == 8'h01),
    .d       (reg_write_data),
    .q       (scratch)
  );

  // A read while the ring is still in reset leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 1'b0;
    end else if (reg_read && reg_address == 8'h03) begin
      status <= ring_reset_seen;
    end else begin
      status <= status | ring_reset_seen;
    end
  end

  always_comb begin
    case (reg_address)
      8'h00:   reg_read_data = BLOCK_ID;
      8'h01:   reg_read_data = scratch;
      8'h03:   reg_read_data = {31'd0, status};
      default: reg_read_data = 32'd0;
    endcase
  end

  // Apply tree: root, then one branch and leaf per column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_root <= 1'b0;
    end else begin
      apply_root <= reg_write && reg_address == 8'h02 && reg_write_data[0];
    end
  end

  // Each branch is a module of its own, which synthesis keeps whole, so the
  // four equal branches stay four flops placed near their columns.
  for (genvar a = 0; a < 4; a++) begin : g_column
    duc_apply_branch u_branch (
      .clk        (clk),
      .rst_n      (rst_n),
      .root_apply (apply_root),
      .leaf_apply (apply_leaf[a])
    );

    assign band_apply[2*a] = apply_leaf[a];
    assign band_apply[2*a+1] = apply_leaf[a];
    assign column_apply[a] = apply_leaf[a];
  end

endmodule
