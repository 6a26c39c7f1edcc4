// Band partition: FIR, CIC interpolator by 10, NCO and mixer for one stream.
// A sample arrives once per slot of five cycles, and the cycle after s_valid
// is the slot boundary. Band-rate registers sit on a slot clock gated by that
// boundary, and everything after the CIC combs runs every cycle on a pair of
// output samples.
module duc_band #(
  parameter int NTAPS = 7
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        s_valid,
  input  logic [31:0] s_data,
  output logic [63:0] m_data,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_sof,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_sof,
  input  logic        cfg_apply,
  input  logic        test_mode,
  // Scan chains are stitched in the layout, so the RTL leaves these open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int U = (NTAPS + 1) / 2;

  // Pin registers. The ring pins go straight into the ring node, whose first
  // stage is their pin register. test_mode is static and stays unregistered,
  // so that the clock gates stay open while the chains shift.
  logic reset_n;
  logic sample_valid;
  logic [31:0] sample;
  logic apply;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    sample_valid <= s_valid;
    sample <= s_data;
    apply <= cfg_apply;
  end

  assign scan_out = '0;

  // Slot timing: slot_delay[k] is the boundary k cycles ago
  logic [9:0] slot_delay;

  assign slot_delay[0] = sample_valid;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slot_delay[9:1] <= '0;
    end else begin
      slot_delay[9:1] <= slot_delay[8:0];
    end
  end

  logic slot_clk;

  duc_clkgate u_slot_gate (
    .clk         (core_clk),
    .enable      (sample_valid),
    .rst_n       (reset_n),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  // Registers
  logic [U-1:0][15:0] coef_active;
  logic [31:0] fcw_active;
  logic [31:0] phase_active;
  logic zero_active;
  logic fir_saturated;
  logic cic_saturated;
  logic mix_saturated;

  duc_band_regs #(
    .NTAPS (NTAPS)
  ) u_regs (
    .clk           (core_clk),
    .slot_clk      (slot_clk),
    .rst_n         (reset_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_sof    (cfg_in_sof),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_sof   (cfg_out_sof),
    .apply         (apply),
    .boundary      (sample_valid),
    .fir_saturated (fir_saturated),
    .cic_saturated (cic_saturated),
    .mix_saturated (mix_saturated),
    .coef_active   (coef_active),
    .fcw_active    (fcw_active),
    .phase_active  (phase_active),
    .zero_active   (zero_active)
  );

  // FIR
  logic signed [15:0] fir_i;
  logic signed [15:0] fir_q;

  duc_band_fir #(
    .NTAPS (NTAPS)
  ) u_fir (
    .clk        (core_clk),
    .slot_clk   (slot_clk),
    .rst_n      (reset_n),
    .sample     (sample),
    .slot_delay (slot_delay),
    .coef       (coef_active),
    .out_i      (fir_i),
    .out_q      (fir_q),
    .saturated  (fir_saturated)
  );

  // CIC
  logic signed [15:0] cic_first_i;
  logic signed [15:0] cic_first_q;
  logic signed [15:0] cic_second_i;
  logic signed [15:0] cic_second_q;

  duc_band_cic u_cic (
    .clk       (core_clk),
    .slot_clk  (slot_clk),
    .rst_n     (reset_n),
    .stuff     (slot_delay[1]),
    .sample_i  (fir_i),
    .sample_q  (fir_q),
    .first_i   (cic_first_i),
    .first_q   (cic_first_q),
    .second_i  (cic_second_i),
    .second_q  (cic_second_q),
    .saturated (cic_saturated)
  );

  // NCO
  logic signed [15:0] sine0;
  logic signed [15:0] cosine0;
  logic signed [15:0] sine1;
  logic signed [15:0] cosine1;

  duc_band_nco u_nco (
    .clk          (core_clk),
    .slot_clk     (slot_clk),
    .rst_n        (reset_n),
    .fcw_active   (fcw_active),
    .phase_active (phase_active),
    .zero_active  (zero_active),
    .clear_time   (slot_delay[3]),
    .load_time    (slot_delay[4]),
    .sine0        (sine0),
    .cosine0      (cosine0),
    .sine1        (sine1),
    .cosine1      (cosine1)
  );

  // Mixer
  duc_band_mixer u_mixer (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .first_i   (cic_first_i),
    .first_q   (cic_first_q),
    .second_i  (cic_second_i),
    .second_q  (cic_second_q),
    .sine0     (sine0),
    .cosine0   (cosine0),
    .sine1     (sine1),
    .cosine1   (cosine1),
    .m_data    (m_data),
    .saturated (mix_saturated)
  );

endmodule
