// Sine and cosine of one phase, from the quarter-wave tables and a first-order correction.
// The phase enters as bits [31:10] of the turn. Bits [29:22] index the tables,
// the next twelve bits are the offset e from the centre of the table step,
// and the top two bits pick the quadrant at the end. The slope lookups and
// the two multiplies come first, and the sine table is read from the delayed
// index so that its register lines up with the products.
module duc_nco_sincos (
  input  logic               clk,
  input  logic [21:0]        phase,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  // Slope lookup
  logic [7:0] index;
  logic [14:0] slope_up;
  logic [14:0] slope_down;
  logic signed [11:0] offset;
  logic [7:0] index_mul [3];
  logic [1:0] quadrant_mul [4];

  assign index = phase[19:12];

  always_ff @(posedge clk) begin
    slope_up <= duc_band_coef_pkg::slope_table(index);
    slope_down <= duc_band_coef_pkg::slope_table(~index);
    offset <= {~phase[11], phase[10:0]};
    index_mul[0] <= index;
    quadrant_mul[0] <= phase[21:20];
  end

  // Corrections e * P, three cycles
  // Bits below 18 only carry into the rounded correction.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] sine_product;
  logic signed [27:0] cosine_product;
  /* verilator lint_on UNUSEDSIGNAL */

  duc_mul #(
    .A_WIDTH (16),
    .B_WIDTH (12)
  ) u_sine_mul (
    .clk     (clk),
    .a       ({1'b0, slope_down}),
    .b       (offset),
    .product (sine_product)
  );

  duc_mul #(
    .A_WIDTH (16),
    .B_WIDTH (12)
  ) u_cosine_mul (
    .clk     (clk),
    .a       ({1'b0, slope_up}),
    .b       (offset),
    .product (cosine_product)
  );

  always_ff @(posedge clk) begin
    index_mul[1] <= index_mul[0];
    index_mul[2] <= index_mul[1];
    quadrant_mul[1] <= quadrant_mul[0];
    quadrant_mul[2] <= quadrant_mul[1];
    quadrant_mul[3] <= quadrant_mul[2];
  end

  // Sine lookup, in step with the products
  logic [14:0] table_up;
  logic [14:0] table_down;

  always_ff @(posedge clk) begin
    table_up <= duc_band_coef_pkg::sine_table(index_mul[2]);
    table_down <= duc_band_coef_pkg::sine_table(~index_mul[2]);
  end

  // Correction with rounding, floor((x + 2^18) / 2^19) = (x >> 19) + x[18]
  logic signed [16:0] sine_sum;
  logic signed [16:0] cosine_sum;
  logic signed [15:0] sine_limited;
  logic signed [15:0] cosine_limited;
  logic signed [15:0] sine_quadrant;
  logic signed [15:0] cosine_quadrant;
  logic [1:0] quadrant;

  assign sine_sum = {2'b00, table_up}
                  + {{8{sine_product[27]}}, sine_product[27:19]}
                  + {16'd0, sine_product[18]};
  assign cosine_sum = {2'b00, table_down}
                    + {{8{~cosine_product[27]}}, ~cosine_product[27:19]}
                    + {16'd0, ~cosine_product[18]};

  // The table entries are at least 0 and a correction is at most 101 in size,
  // so only the upper limit of 32767 can be reached.
  always_ff @(posedge clk) begin
    sine_limited <= (sine_sum[16:15] == 2'b01) ? 16'sh7fff : sine_sum[15:0];
    cosine_limited <= (cosine_sum[16:15] == 2'b01) ? 16'sh7fff : cosine_sum[15:0];
    quadrant <= quadrant_mul[3];
  end

  // Quadrant: (s, c), (c, -s), (-s, -c), (-c, s)
  assign sine_quadrant = quadrant[0] ? cosine_limited : sine_limited;
  assign cosine_quadrant = quadrant[0] ? sine_limited : cosine_limited;

  always_ff @(posedge clk) begin
    sine <= quadrant[1] ? -sine_quadrant : sine_quadrant;
    cosine <= (quadrant[0] ^ quadrant[1]) ? -cosine_quadrant : cosine_quadrant;
  end

endmodule
