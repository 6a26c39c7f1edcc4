// Delay-line SRAM and its read register
module duc_dline_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic        enable;
  logic [38:0] ram_data;
  logic        read_done;
  logic        read_clk;

  // The macro is kept disabled through reset.
  assign enable = rst_n & (read | write);

  fakeram7_2048x39 u_ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read & ~write;
    end
  end

  // rd_out is only trusted in the cycle after a read.
  duc_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_data;
  end

endmodule
