// Fourth-order CIC interpolator by 10, two output samples per cycle.
// The combs run once per slot on the gated slot clock. Their output enters the
// integrators as the first sample of the slot's first pair, and the other nine
// samples of the slot are zero. Each integrator stage takes one cycle per pair,
// and the output is bits [24:9] with rounding and saturation.
module duc_band_cic (
  input  logic               clk,
  input  logic               slot_clk,
  input  logic               rst_n,
  input  logic               stuff,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [15:0] first_i,
  output logic signed [15:0] first_q,
  output logic signed [15:0] second_i,
  output logic signed [15:0] second_q,
  output logic               saturated
);

  // Rounding is folded into the last integrator: it starts at 256 instead of
  // 0, and since the integrator is a pure accumulator modulo 2^32, every output
  // then carries the +256 of the rounding.
  localparam logic [31:0] ROUNDING = 32'd256;

  logic signed [15:0] sample [2];
  wire [1:0] first_clip;
  wire [1:0] second_clip;
  wire [1:0][15:0] first_value;
  wire [1:0][15:0] second_value;

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [19:0] difference;
    logic signed [19:0] stuffed;
    logic [31:0] first [5];
    logic [31:0] pair [4];
    // Bits below 9 of the last state are rounded off here, but carry in its loop.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] last_state;
    /* verilator lint_on UNUSEDSIGNAL */

    duc_cic_comb u_comb (
      .slot_clk   (slot_clk),
      .rst_n      (rst_n),
      .sample     (sample[rail]),
      .difference (difference)
    );

    // Zero stuffing
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stuffed <= '0;
      end else if (stuff) begin
        stuffed <= difference;
      end else begin
        stuffed <= '0;
      end
    end

    assign first[0] = 32'(stuffed);
    assign pair[0] = 32'(stuffed);

    // Integrators
    /* verilator lint_off PINCONNECTEMPTY */
    for (genvar stage = 1; stage <= 4; stage++) begin : g_stage
      if (stage < 4) begin : g_inner
        duc_cic_integrator u_integrator (
          .clk       (clk),
          .rst_n     (rst_n),
          .first_in  (first[stage-1]),
          .pair_in   (pair[stage-1]),
          .first_out (first[stage]),
          .pair_out  (pair[stage]),
          .state     ()
        );
      end else begin : g_last
        duc_cic_integrator #(
          .START (ROUNDING)
        ) u_integrator (
          .clk       (clk),
          .rst_n     (rst_n),
          .first_in  (first[stage-1]),
          .pair_in   (pair[stage-1]),
          .first_out (first[stage]),
          .pair_out  (),
          .state     (last_state)
        );
      end
    end
    /* verilator lint_on PINCONNECTEMPTY */

    // Round and saturate
    assign first_clip[rail] = first[4][31:24] != {8{first[4][24]}};
    assign second_clip[rail] = last_state[31:24] != {8{last_state[24]}};
    assign first_value[rail] = first_clip[rail] ? {first[4][31], {15{~first[4][31]}}} : first[4][24:9];
    assign second_value[rail] = second_clip[rail] ? {last_state[31], {15{~last_state[31]}}} : last_state[24:9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_i <= '0;
      first_q <= '0;
      second_i <= '0;
      second_q <= '0;
      saturated <= 1'b0;
    end else begin
      first_i <= first_value[0];
      first_q <= first_value[1];
      second_i <= second_value[0];
      second_q <= second_value[1];
      saturated <= |{first_clip, second_clip};
    end
  end

endmodule
