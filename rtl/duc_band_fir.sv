// Symmetric FIR on a time-shared multiplier engine, one input sample per slot.
// The history shifts at each slot boundary. In the five cycles that follow,
// MULTIPLIERS multipliers work through the U folded products of the I rail and
// then of the Q rail, each product the pre-added pair of samples times its
// coefficient. The sums build up in one accumulator per rail, which holds the
// finished sample in the second boundary cycle after its own, where the
// rounded and saturated result goes straight to the CIC combs.
module duc_band_fir #(
  parameter int NTAPS = 7,
  localparam int U = (NTAPS + 1) / 2
) (
  input  logic                clk,
  input  logic                slot_clk,
  input  logic                rst_n,
  input  logic [31:0]         sample,
  // An engine of fewer than five steps leaves the last boundary delays unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]          slot_delay,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [U-1:0][15:0]  coef,
  output logic signed [15:0]  out_i,
  output logic signed [15:0]  out_q,
  output logic                saturated
);

  localparam int MULTIPLIERS = (2 * U + 4) / 5;
  localparam int STEPS = (2 * U + MULTIPLIERS - 1) / MULTIPLIERS;

  function automatic int bits_for(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int PRODUCT_WIDTH = 33;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + bits_for(U);
  localparam logic [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1) << 14;

  // Product k of a slot: multiplier k % MULTIPLIERS in step k / MULTIPLIERS,
  // on rail k / U and tap k % U. Steps past 2U products stay idle.
  function automatic bit in_use(input int step, input int multiplier);
    return step * MULTIPLIERS + multiplier < 2 * U;
  endfunction

  function automatic int rail_of(input int step, input int multiplier);
    return (step * MULTIPLIERS + multiplier) / U;
  endfunction

  function automatic int tap_of(input int step, input int multiplier);
    return (step * MULTIPLIERS + multiplier) % U;
  endfunction

  // Sample history
  logic [31:0] history [NTAPS];

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      for (int tap = 0; tap < NTAPS; tap++) begin
        history[tap] <= '0;
      end
    end else begin
      history[0] <= sample;
      for (int tap = 1; tap < NTAPS; tap++) begin
        history[tap] <= history[tap-1];
      end
    end
  end

  // Operand select and pre-add, one-hot on the step
  logic [15:0] near [MULTIPLIERS];
  logic [15:0] far [MULTIPLIERS];
  logic [15:0] coef_select [MULTIPLIERS];
  logic signed [16:0] pair_sum [MULTIPLIERS];
  logic signed [15:0] tap_coef [MULTIPLIERS];

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_operand
    wire [STEPS:0][15:0] near_chain;
    wire [STEPS:0][15:0] far_chain;
    wire [STEPS:0][15:0] coef_chain;

    assign near_chain[0] = '0;
    assign far_chain[0] = '0;
    assign coef_chain[0] = '0;

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      localparam int TAP = tap_of(step, multiplier);
      localparam int RAIL = rail_of(step, multiplier);

      if (!in_use(step, multiplier)) begin : g_idle
        assign near_chain[step+1] = near_chain[step];
        assign far_chain[step+1] = far_chain[step];
        assign coef_chain[step+1] = coef_chain[step];
      end else if (TAP == U - 1) begin : g_centre
        wire [15:0] step_mask;

        assign step_mask = {16{slot_delay[1+step]}};
        assign near_chain[step+1] = near_chain[step] | (history[TAP][16*RAIL +: 16] & step_mask);
        assign far_chain[step+1] = far_chain[step];
        assign coef_chain[step+1] = coef_chain[step] | (coef[TAP] & step_mask);
      end else begin : g_pair
        wire [15:0] step_mask;

        assign step_mask = {16{slot_delay[1+step]}};
        assign near_chain[step+1] = near_chain[step] | (history[TAP][16*RAIL +: 16] & step_mask);
        assign far_chain[step+1] = far_chain[step] | (history[NTAPS-1-TAP][16*RAIL +: 16] & step_mask);
        assign coef_chain[step+1] = coef_chain[step] | (coef[TAP] & step_mask);
      end
    end

    assign near[multiplier] = near_chain[STEPS];
    assign far[multiplier] = far_chain[STEPS];
    assign coef_select[multiplier] = coef_chain[STEPS];
  end

  always_ff @(posedge clk) begin
    for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
      pair_sum[multiplier] <= {near[multiplier][15], near[multiplier]} + {far[multiplier][15], far[multiplier]};
      tap_coef[multiplier] <= coef_select[multiplier];
    end
  end

  // Multipliers, with the coefficient as the Booth-recoded operand
  logic signed [PRODUCT_WIDTH-1:0] product [MULTIPLIERS];

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
    duc_mul #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_mul (
      .clk     (clk),
      .a       (pair_sum[multiplier]),
      .b       (tap_coef[multiplier]),
      .product (product[multiplier])
    );
  end

  // Accumulate. Step s's products arrive 4 + s cycles after the boundary, and
  // the first of them restarts the sum at the rounding constant.
  function automatic logic [STEPS-1:0] rail_steps(input int rail, input int multiplier);
    logic [STEPS-1:0] steps;
    steps = '0;
    for (int step = 0; step < STEPS; step++) begin
      if (in_use(step, multiplier) && rail_of(step, multiplier) == rail) begin
        steps = steps | (STEPS'(1) << step);
      end
    end
    return steps;
  endfunction

  wire [1:0][MULTIPLIERS-1:0] product_select;
  wire [1:0][ACC_WIDTH-1:0] addend;
  logic [ACC_WIDTH-1:0] accumulator [2];

  for (genvar rail = 0; rail < 2; rail++) begin : g_select
    for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
      localparam logic [STEPS-1:0] STEPS_ON_RAIL = rail_steps(rail, multiplier);

      assign product_select[rail][multiplier] = |(slot_delay[5 +: STEPS] & STEPS_ON_RAIL);
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_sum
    wire [MULTIPLIERS:0][ACC_WIDTH-1:0] running;

    assign running[0] = slot_delay[5] ? ROUNDING : accumulator[rail];

    for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
      assign running[multiplier+1] = running[multiplier]
                                   + (ACC_WIDTH'(product[multiplier]) & {ACC_WIDTH{product_select[rail][multiplier]}});
    end

    assign addend[rail] = running[MULTIPLIERS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
    end else begin
      accumulator[0] <= addend[0];
      accumulator[1] <= addend[1];
    end
  end

  // Round and saturate
  wire [1:0] clip;
  wire [1:0][15:0] value;

  for (genvar rail = 0; rail < 2; rail++) begin : g_round
    assign clip[rail] = accumulator[rail][ACC_WIDTH-1:30] != {(ACC_WIDTH - 30){accumulator[rail][30]}};
    assign value[rail] = clip[rail] ? {accumulator[rail][ACC_WIDTH-1], {15{~accumulator[rail][ACC_WIDTH-1]}}}
                                    : accumulator[rail][30:15];
  end

  assign out_i = value[0];
  assign out_q = value[1];

  // Counted once per sample, at the boundary where the combs take it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= slot_delay[0] & (|clip);
    end
  end

endmodule
