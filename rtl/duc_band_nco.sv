// Numerically controlled oscillator for two phases per cycle.
// The accumulator steps by 2 x FCW each cycle and gives the pair's phases
// acc + PHASE and acc + FCW + PHASE. A new FCW, PHASE or zeroing takes effect
// in the tenth cycle after the slot boundary of its apply, when the first pair
// built from that boundary's sample reaches the phase adders.
module duc_band_nco (
  input  logic               clk,
  input  logic               slot_clk,
  input  logic               rst_n,
  input  logic [31:0]        fcw_active,
  input  logic [31:0]        phase_active,
  input  logic               zero_active,
  input  logic               clear_time,
  input  logic               load_time,
  output logic signed [15:0] sine0,
  output logic signed [15:0] cosine0,
  output logic signed [15:0] sine1,
  output logic signed [15:0] cosine1
);

  // The settings wait one slot behind the active registers, because a second
  // apply can copy new ones before these reach the accumulator.
  logic [31:0] fcw_slot;
  logic [31:0] phase_slot;
  logic zero_slot;

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      fcw_slot <= '0;
      phase_slot <= '0;
      zero_slot <= 1'b0;
    end else begin
      fcw_slot <= fcw_active;
      phase_slot <= phase_active;
      zero_slot <= zero_active;
    end
  end

  // Settings in accumulator time
  logic [31:0] step;
  logic [31:0] phase_offset;
  logic [31:0] fcw_phase;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      phase_offset <= '0;
      fcw_phase <= '0;
      clear <= 1'b0;
    end else begin
      if (load_time) begin
        step <= {fcw_slot[30:0], 1'b0};
        phase_offset <= phase_slot;
        fcw_phase <= fcw_slot + phase_slot;
      end
      clear <= clear_time & zero_slot;
    end
  end

  // Phase accumulator
  logic [31:0] accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + step;
    end
  end

  // Pair phases, bits [31:10]
  logic [21:0] phase0;
  logic [21:0] phase1;

  always_ff @(posedge clk) begin
    phase0 <= 22'((accumulator + phase_offset) >> 10);
    phase1 <= 22'((accumulator + fcw_phase) >> 10);
  end

  duc_nco_sincos u_sincos0 (
    .clk    (clk),
    .phase  (phase0),
    .sine   (sine0),
    .cosine (cosine0)
  );

  duc_nco_sincos u_sincos1 (
    .clk    (clk),
    .phase  (phase1),
    .sine   (sine1),
    .cosine (cosine1)
  );

endmodule
