// Column of one antenna: its ring node, slot counter, two streams and the merge.
// The slot counter is released by the column's reset leaf, so every column
// and partition sees the same phase. An apply from the control node is held
// to the next boundary (phase 0), the cycle in which the partitions apply too.
// The merge adds the two bands, saturates and selects training words, two
// cycles ahead of the lane register.
module duc_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        apply_in,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_sof,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_sof,

  input  logic [31:0] band0_data,
  input  logic        band0_valid,
  output logic        band0_ready,
  input  logic [31:0] band1_data,
  input  logic        band1_valid,
  output logic        band1_ready,

  output logic        ram0_read,
  output logic        ram0_write,
  output logic [10:0] ram0_address,
  output logic [38:0] ram0_write_data,
  input  logic [38:0] ram0_read_data,
  output logic        ram1_read,
  output logic        ram1_write,
  output logic [10:0] ram1_address,
  output logic [38:0] ram1_write_data,
  input  logic [38:0] ram1_read_data,

  output logic        s0_valid,
  output logic [31:0] s0_data,
  output logic        s1_valid,
  output logic [31:0] s1_data,

  input  logic [63:0] m0_data,
  input  logic [63:0] m1_data,
  output logic [63:0] lane_word
);

  logic [4:0]  phase;
  logic        apply_q;
  logic        apply_wait;
  logic        apply_now;

  logic [7:0]  reg_address;
  logic        reg_read;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_present;
  logic        reg_writable;

  logic        stream_hit;
  logic        lane_hit;
  logic [1:0]  stream_write;
  logic [1:0]  stream_read;
  logic [2:0]  stream_field;
  logic [3:0]  lane_field;

  logic [10:0] delay0;
  logic [31:0] inject0;
  logic [15:0] single0;
  logic [15:0] double0;
  logic [15:0] underflow0;
  logic [10:0] delay1;
  logic [31:0] inject1;
  logic [15:0] single1;
  logic [15:0] double1;
  logic [15:0] underflow1;

  logic        train_enable;
  logic [31:0] train_a_low;
  logic [31:0] train_a_high;
  logic [31:0] train_b_low;
  logic [31:0] train_b_high;
  logic        train_on;
  logic [63:0] active_a;
  logic [63:0] active_b;
  logic        send_b;
  logic [15:0] lane_saturations;

  logic [67:0] sum;
  logic [63:0] limited;
  logic [3:0]  saturated;

  // Slot counter, one-hot, phase 0 first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  // Apply, registered like a partition pin and held to the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
      apply_wait <= 1'b0;
    end else begin
      apply_q <= apply_in;
      apply_wait <= (apply_q | apply_wait) & ~phase[0];
    end
  end

  assign apply_now = (apply_q | apply_wait) & phase[0];

  // Ring node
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

  // Address decode
  assign stream_field = reg_address[2:0];
  assign lane_field = reg_address[3:0];
  assign stream_hit = (reg_address[7:4] == 4'h2) && (stream_field <= 3'd4);
  assign lane_hit = (reg_address[7:4] == 4'h3) && (lane_field <= 4'd5);
  assign reg_present = stream_hit | lane_hit;
  assign reg_writable = (stream_hit && stream_field <= 3'd1) || (lane_hit && lane_field <= 4'd4);

  assign stream_write[0] = reg_write & stream_hit & ~reg_address[3];
  assign stream_write[1] = reg_write & stream_hit & reg_address[3];
  assign stream_read[0] = reg_read & stream_hit & ~reg_address[3];
  assign stream_read[1] = reg_read & stream_hit & reg_address[3];

  always_comb begin
    case (reg_address)
      8'h20:   reg_read_data = {21'd0, delay0};
      8'h21:   reg_read_data = inject0;
      8'h22:   reg_read_data = {16'd0, single0};
      8'h23:   reg_read_data = {16'd0, double0};
      8'h24:   reg_read_data = {16'd0, underflow0};
      8'h28:   reg_read_data = {21'd0, delay1};
      8'h29:   reg_read_data = inject1;
      8'h2a:   reg_read_data = {16'd0, single1};
      8'h2b:   reg_read_data = {16'd0, double1};
      8'h2c:   reg_read_data = {16'd0, underflow1};
      8'h30:   reg_read_data = {31'd0, train_enable};
      8'h31:   reg_read_data = train_a_low;
      8'h32:   reg_read_data = train_a_high;
      8'h33:   reg_read_data = train_b_low;
      8'h34:   reg_read_data = train_b_high;
      8'h35:   reg_read_data = {16'd0, lane_saturations};
      default: reg_read_data = 32'd0;
    endcase
  end

  // Streams
  duc_stream u_stream0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ready_rst_n     (port_rst_n),
    .scan_en         (scan_en),
    .phase           (phase[4:1]),
    .apply_now       (apply_now),
    .band_data       (band0_data),
    .band_valid      (band0_valid),
    .band_ready      (band0_ready),
    .write_data      (reg_write_data[14:0]),
    .delay_write     (stream_write[0] && stream_field == 3'd0),
    .inject_write    (stream_write[0] && stream_field == 3'd1),
    .single_read     (stream_read[0] && stream_field == 3'd2),
    .double_read     (stream_read[0] && stream_field == 3'd3),
    .underflow_read  (stream_read[0] && stream_field == 3'd4),
    .delay           (delay0),
    .inject          (inject0),
    .single_count    (single0),
    .double_count    (double0),
    .underflow_count (underflow0),
    .ram_read        (ram0_read),
    .ram_write       (ram0_write),
    .ram_address     (ram0_address),
    .ram_write_data  (ram0_write_data),
    .ram_read_data   (ram0_read_data),
    .s_valid         (s0_valid),
    .s_data          (s0_data)
  );

  duc_stream u_stream1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ready_rst_n     (port_rst_n),
    .scan_en         (scan_en),
    .phase           (phase[4:1]),
    .apply_now       (apply_now),
    .band_data       (band1_data),
    .band_valid      (band1_valid),
    .band_ready      (band1_ready),
    .write_data      (reg_write_data[14:0]),
    .delay_write     (stream_write[1] && stream_field == 3'd0),
    .inject_write    (stream_write[1] && stream_field == 3'd1),
    .single_read     (stream_read[1] && stream_field == 3'd2),
    .double_read     (stream_read[1] && stream_field == 3'd3),
    .underflow_read  (stream_read[1] && stream_field == 3'd4),
    .delay           (delay1),
    .inject          (inject1),
    .single_count    (single1),
    .double_count    (double1),
    .underflow_count (underflow1),
    .ram_read        (ram1_read),
    .ram_write       (ram1_write),
    .ram_address     (ram1_address),
    .ram_write_data  (ram1_write_data),
    .ram_read_data   (ram1_read_data),
    .s_valid         (s1_valid),
    .s_data          (s1_data)
  );

  // Training words, staged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_enable <= 1'b0;
    end else if (reg_write && lane_hit && lane_field == 4'd0) begin
      train_enable <= reg_write_data[0];
    end
  end

  duc_gated_register #(.WIDTH(32)) u_train_a_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reg_write && lane_hit && lane_field == 4'd1),
    .d       (reg_write_data),
    .q       (train_a_low)
  );

  duc_gated_register #(.WIDTH(32)) u_train_a_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reg_write && lane_hit && lane_field == 4'd2),
    .d       (reg_write_data),
    .q       (train_a_high)
  );

  duc_gated_register #(.WIDTH(32)) u_train_b_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reg_write && lane_hit && lane_field == 4'd3),
    .d       (reg_write_data),
    .q       (train_b_low)
  );

  duc_gated_register #(.WIDTH(32)) u_train_b_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reg_write && lane_hit && lane_field == 4'd4),
    .d       (reg_write_data),
    .q       (train_b_high)
  );

  // The active words need no reset, since they are only sent once an apply
  // has also copied TRAIN_CTRL.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_on <= 1'b0;
    end else if (apply_now) begin
      train_on <= train_enable;
    end
  end

  duc_gated_register #(.WIDTH(128), .CLEAR(1'b0)) u_train_active (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (apply_now),
    .d       ({train_b_high, train_b_low, train_a_high, train_a_low}),
    .q       ({active_b, active_a})
  );

  // Word A follows every apply, then B and A alternate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_b <= 1'b0;
    end else if (apply_now) begin
      send_b <= 1'b0;
    end else if (train_on) begin
      send_b <= ~send_b;
    end
  end

  // Merge cycle 1: 17-bit sums per sample and rail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= 68'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sum[17*k +: 17] <= {m0_data[16*k+15], m0_data[16*k +: 16]} + {m1_data[16*k+15], m1_data[16*k +: 16]};
      end
    end
  end

  // Merge cycle 2: saturation and training select
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      saturated[k] = sum[17*k+16] ^ sum[17*k+15];
      limited[16*k +: 16] = saturated[k] ? {sum[17*k+16], {15{~sum[17*k+16]}}} : sum[17*k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_word <= 64'd0;
    end else if (train_on) begin
      lane_word <= send_b ? active_b : active_a;
    end else begin
      lane_word <= limited;
    end
  end

  duc_event_counter u_lane_saturations (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (|saturated),
    .clear     (reg_read && lane_hit && lane_field == 4'd5),
    .count     (lane_saturations)
  );

endmodule
