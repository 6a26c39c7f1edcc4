// Complex mixer for the two samples of a pair.
// Each sample takes four three-stage multiplies, and a fourth stage forms
// I cos - Q sin and I sin + Q cos, rounds, saturates and registers the result
// straight into m_data. The data operand is the Booth-recoded one, so a zero
// sample gives a zero product whatever the oscillator holds.
module duc_band_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] first_i,
  input  logic signed [15:0] first_q,
  input  logic signed [15:0] second_i,
  input  logic signed [15:0] second_q,
  input  logic signed [15:0] sine0,
  input  logic signed [15:0] cosine0,
  input  logic signed [15:0] sine1,
  input  logic signed [15:0] cosine1,
  output logic [63:0]        m_data,
  output logic               saturated
);

  logic signed [15:0] sample_i [2];
  logic signed [15:0] sample_q [2];
  logic signed [15:0] sine [2];
  logic signed [15:0] cosine [2];
  logic signed [15:0] out_i [2];
  logic signed [15:0] out_q [2];
  logic [1:0] clip_i;
  logic [1:0] clip_q;

  assign sample_i[0] = first_i;
  assign sample_q[0] = first_q;
  assign sample_i[1] = second_i;
  assign sample_q[1] = second_q;
  assign sine[0] = sine0;
  assign cosine[0] = cosine0;
  assign sine[1] = sine1;
  assign cosine[1] = cosine1;

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic signed [31:0] i_cos;
    logic signed [31:0] q_sin;
    logic signed [31:0] i_sin;
    logic signed [31:0] q_cos;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;

    duc_mul u_i_cos (.clk(clk), .a(cosine[sample]), .b(sample_i[sample]), .product(i_cos));
    duc_mul u_q_sin (.clk(clk), .a(sine[sample]), .b(sample_q[sample]), .product(q_sin));
    duc_mul u_i_sin (.clk(clk), .a(sine[sample]), .b(sample_i[sample]), .product(i_sin));
    duc_mul u_q_cos (.clk(clk), .a(cosine[sample]), .b(sample_q[sample]), .product(q_cos));

    // Sine and cosine stay within +-32767, so each sum fits in 32 bits.
    assign sum_i = 17'((i_cos - q_sin + 32'sd16384) >>> 15);
    assign sum_q = 17'((i_sin + q_cos + 32'sd16384) >>> 15);

    assign clip_i[sample] = sum_i[16] != sum_i[15];
    assign clip_q[sample] = sum_q[16] != sum_q[15];
    assign out_i[sample] = clip_i[sample] ? {sum_i[16], {15{~sum_i[16]}}} : sum_i[15:0];
    assign out_q[sample] = clip_q[sample] ? {sum_q[16], {15{~sum_q[16]}}} : sum_q[15:0];
  end

  // The multiplier pipelines are not reset, so the output stays at zero for
  // three cycles after a reset while they fill with the reset's zero samples.
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !settle[2]) begin
      m_data <= '0;
      saturated <= 1'b0;
    end else begin
      m_data <= {out_q[1], out_i[1], out_q[0], out_i[0]};
      saturated <= |{clip_i, clip_q};
    end
  end

endmodule
