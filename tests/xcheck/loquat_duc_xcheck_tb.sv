// Four-state check: no output of loquat_duc is unknown once both resets have acted
`timescale 1ns/1ps

module loquat_duc_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [31:0] band_data [8];
  logic [7:0]  band_valid;
  logic [7:0]  band_ready;
  logic [63:0] lane_data [4];
  logic [3:0]  lane_fclk;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_sof;
  logic [15:0] scan_out;

  always #0.465 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;
  always #5 scan_clk = ~scan_clk;

  loquat_duc dut (
    .core_clk     (core_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .band0_data   (band_data[0]), .band0_valid (band_valid[0]), .band0_ready (band_ready[0]),
    .band1_data   (band_data[1]), .band1_valid (band_valid[1]), .band1_ready (band_ready[1]),
    .band2_data   (band_data[2]), .band2_valid (band_valid[2]), .band2_ready (band_ready[2]),
    .band3_data   (band_data[3]), .band3_valid (band_valid[3]), .band3_ready (band_ready[3]),
    .band4_data   (band_data[4]), .band4_valid (band_valid[4]), .band4_ready (band_ready[4]),
    .band5_data   (band_data[5]), .band5_valid (band_valid[5]), .band5_ready (band_ready[5]),
    .band6_data   (band_data[6]), .band6_valid (band_valid[6]), .band6_ready (band_ready[6]),
    .band7_data   (band_data[7]), .band7_valid (band_valid[7]), .band7_ready (band_ready[7]),
    .lane0_data   (lane_data[0]),
    .lane1_data   (lane_data[1]),
    .lane2_data   (lane_data[2]),
    .lane3_data   (lane_data[3]),
    .lane_fclk    (lane_fclk),
    .ring_rx_data (8'h00),
    .ring_rx_sof  (1'b0),
    .ring_tx_data (ring_tx_data),
    .ring_tx_sof  (ring_tx_sof),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Inputs are known from time zero; only the state starts unknown
  initial begin
    for (int s = 0; s < 8; s++) band_data[s] = 32'h0;
    band_valid = 8'h00;
  end

  // Count unknown output bits
  function automatic int unknown_bits();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      if ($isunknown(band_ready[s])) count++;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 64; b++) begin
        if ($isunknown(lane_data[a][b])) count++;
      end
      if ($isunknown(lane_fclk[a])) count++;
    end
    for (int b = 0; b < 8; b++) begin
      if ($isunknown(ring_tx_data[b])) count++;
    end
    if ($isunknown(ring_tx_sof)) count++;
    return count;
  endfunction

  int failures = 0;

  initial begin
    // +skip_reset leaves the resets released from the start, which must fail
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    repeat (8) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Reset pipelines and the first slots settle well within this
    repeat (200) @(posedge core_clk);

    repeat (2000) begin
      @(negedge core_clk);
      if (unknown_bits() != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("XCHECK FAIL: unknown outputs in %0d of 2000 sampled cycles, %0d bits in the last", failures, unknown_bits());
      $fatal(1);
    end

    $display("XCHECK PASS: every output known in 2000 cycles after reset");
    $finish;
  end

endmodule
