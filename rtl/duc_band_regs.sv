// Partition registers on the ring: staging, active and saturation counters.
// Writes land in staging. An apply is held to the next slot boundary and
// copies staging to active at the end of that cycle, on the slot clock.
module duc_band_regs #(
  parameter int NTAPS = 7,
  localparam int U = (NTAPS + 1) / 2
) (
  input  logic                clk,
  input  logic                slot_clk,
  input  logic                rst_n,
  input  logic [7:0]          cfg_in_data,
  input  logic                cfg_in_sof,
  output logic [7:0]          cfg_out_data,
  output logic                cfg_out_sof,
  input  logic                apply,
  input  logic                boundary,
  input  logic                fir_saturated,
  input  logic                cic_saturated,
  input  logic                mix_saturated,
  output logic [U-1:0][15:0]  coef_active,
  output logic [31:0]         fcw_active,
  output logic [31:0]         phase_active,
  output logic                zero_active
);

  localparam logic [7:0] ADDRESS_FCW = 8'h40;
  localparam logic [7:0] ADDRESS_PHASE = 8'h41;
  localparam logic [7:0] ADDRESS_NCO_CTRL = 8'h42;
  localparam logic [7:0] ADDRESS_FIR_SAT = 8'h43;
  localparam logic [7:0] ADDRESS_COEF = 8'h48;
  localparam int COUNTERS = 3;

  // Ring node
  logic [7:0] reg_address;
  logic reg_read;
  logic reg_write;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic reg_present;
  logic reg_writable;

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

  // Staging registers
  logic [31:0] fcw_staging;
  logic [31:0] phase_staging;
  logic zero_staging;
  logic [15:0] coef_staging [U];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcw_staging <= '0;
      phase_staging <= '0;
      zero_staging <= 1'b0;
      for (int k = 0; k < U; k++) begin
        coef_staging[k] <= duc_band_coef_pkg::default_coef(NTAPS, k);
      end
    end else if (reg_write) begin
      if (reg_address == ADDRESS_FCW) begin
        fcw_staging <= reg_write_data;
      end
      if (reg_address == ADDRESS_PHASE) begin
        phase_staging <= reg_write_data;
      end
      if (reg_address == ADDRESS_NCO_CTRL) begin
        zero_staging <= reg_write_data[0];
      end
      for (int k = 0; k < U; k++) begin
        if (reg_address == ADDRESS_COEF + 8'(k)) begin
          coef_staging[k] <= reg_write_data[15:0];
        end
      end
    end
  end

  // Saturation counters: 16 bits, saturating, cleared by a read. A read in the
  // cycle of an event returns the old count and leaves 1.
  logic [COUNTERS-1:0] event_seen;
  logic [15:0] count [COUNTERS];

  assign event_seen = {mix_saturated, cic_saturated, fir_saturated};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[counter] <= '0;
      end else if (reg_read && reg_address == ADDRESS_FIR_SAT + 8'(counter)) begin
        count[counter] <= {15'd0, event_seen[counter]};
      end else if (event_seen[counter] && count[counter] != 16'hffff) begin
        count[counter] <= count[counter] + 16'd1;
      end
    end
  end

  // Address decode and read data
  always_comb begin
    reg_present = 1'b1;
    reg_writable = 1'b1;
    reg_read_data = '0;
    case (reg_address)
      ADDRESS_FCW: reg_read_data = fcw_staging;
      ADDRESS_PHASE: reg_read_data = phase_staging;
      ADDRESS_NCO_CTRL: reg_read_data = {31'd0, zero_staging};
      default: begin
        reg_present = 1'b0;
        reg_writable = 1'b0;
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (reg_address == ADDRESS_FIR_SAT + 8'(counter)) begin
            reg_present = 1'b1;
            reg_read_data = {16'd0, count[counter]};
          end
        end
        for (int k = 0; k < U; k++) begin
          if (reg_address == ADDRESS_COEF + 8'(k)) begin
            reg_present = 1'b1;
            reg_writable = 1'b1;
            reg_read_data = {16'd0, coef_staging[k]};
          end
        end
      end
    endcase
  end

  // Apply, held to the slot boundary
  logic apply_pending;
  logic apply_now;

  always_ff @(posedge clk) begin
    if (!rst_n || boundary) begin
      apply_pending <= 1'b0;
    end else if (apply) begin
      apply_pending <= 1'b1;
    end
  end

  assign apply_now = apply | apply_pending;

  // Active registers. The slot clock has its edges at the ends of boundary cycles.
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      fcw_active <= '0;
      phase_active <= '0;
      zero_active <= 1'b0;
      for (int k = 0; k < U; k++) begin
        coef_active[k] <= duc_band_coef_pkg::default_coef(NTAPS, k);
      end
    end else begin
      zero_active <= apply_now & zero_staging;
      if (apply_now) begin
        fcw_active <= fcw_staging;
        phase_active <= phase_staging;
        for (int k = 0; k < U; k++) begin
          coef_active[k] <= coef_staging[k];
        end
      end
    end
  end

endmodule
