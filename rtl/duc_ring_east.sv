// East ring bridge. The core side assembles each frame leaving the last node
// into the holding register and raises a request to the ring side, or drops it
// while the ring domain is in reset. The ring side serializes frames onto the
// ring pins from a shift register, with one more frame waiting beside it. It
// takes either a core frame (and acknowledges at once) or a pass-through frame
// from the west bridge, which gets 13 taken off its hop count and the error
// flag if it was meant for this block.
module duc_ring_east (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_sof,

  input  logic        core_reset_seen,
  input  logic        pass_pending,
  input  logic [63:0] pass_frame,
  output logic        pass_accept,

  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_sof
);

  logic        last_active;
  logic [2:0]  last_index;
  logic        byte_active;
  logic [2:0]  byte_index;
  logic [55:0] assembly;
  logic        frame_done;
  logic        ack_seen;
  logic        ring_up;
  logic        ring_reset_seen;
  logic        ring_ready;
  logic        load;
  logic [63:0] holding;
  logic        request;

  logic        request_seen;
  logic        core_ready;
  logic        ack;
  logic        core_frame;
  logic        take_core;
  logic        arrival;
  logic        free;
  logic [7:0]  pass_hop;
  logic        pass_error;
  logic [63:0] pass_adjusted;
  logic [63:0] incoming;
  logic [63:0] waiting;
  logic        held;
  logic [63:0] shifter;
  logic        busy;
  logic [2:0]  shift_count;

  // Core side: frame assembly from the last node
  assign byte_active = cfg_in_sof | (last_active & (last_index != 3'd7));
  assign byte_index = cfg_in_sof ? 3'd0 : last_index + 3'd1;
  assign frame_done = byte_active & (byte_index == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_active <= 1'b0;
    end else begin
      last_active <= byte_active;
    end
  end

  always_ff @(posedge core_clk) begin
    last_index <= byte_index;
  end

  // Assembly, one clock gate per byte. A reset may load garbage here, which
  // no frame ever reads.
  for (genvar b = 0; b < 7; b++) begin : gen_byte
    logic       byte_load;
    logic       byte_clk;
    logic [7:0] value;

    assign byte_load = byte_active && byte_index == b;

    duc_clkgate u_gate (
      .clk         (core_clk),
      .enable      (byte_load),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= cfg_in_data;
    end

    assign assembly[8*b +: 8] = value;
  end

  // Handshake, core side
  duc_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  duc_sync u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_up)
  );

  assign ring_reset_seen = ~ring_up;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_ready <= 1'b1;
    end else if (ring_reset_seen) begin
      ring_ready <= 1'b0;
    end else if (!ack_seen) begin
      ring_ready <= 1'b1;
    end
  end

  assign load = frame_done & ~request & ~ack_seen & ring_ready & ~ring_reset_seen;

  always_ff @(posedge core_clk) begin
    if (load) begin
      holding <= {cfg_in_data, assembly};
    end
  end

  // A ring reset withdraws the request, and the frame is dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_seen || ring_reset_seen) begin
      request <= 1'b0;
    end
  end

  // Ring side: handshake
  duc_sync u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_ready <= 1'b1;
    end else if (core_reset_seen) begin
      core_ready <= 1'b0;
    end else if (!request_seen) begin
      core_ready <= 1'b1;
    end
  end

  // Pass-through adjustment: the 13 nodes' hops, and the error flag for a
  // frame addressed inside this block
  assign pass_hop = pass_frame[7:0] - 8'd13;
  assign pass_error = pass_frame[15] | (pass_frame[7:0] < 8'd13);
  assign pass_adjusted = {pass_frame[63:16], pass_error, pass_frame[14:8], pass_hop};

  // Arrivals: a pass-through frame first, as it is the older one
  assign free = ~busy | (shift_count == 3'd7);
  assign core_frame = request_seen & ~ack & core_ready & ~core_reset_seen;
  assign pass_accept = pass_pending & (~held | free);
  assign take_core = core_frame & ~pass_pending & (~held | free);
  assign arrival = pass_accept | take_core;
  assign incoming = pass_pending ? pass_adjusted : holding;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ack <= 1'b0;
    end else if (take_core) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // Waiting frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held <= 1'b0;
    end else if (arrival) begin
      held <= held | ~free;
    end else if (free) begin
      held <= 1'b0;
    end
  end

  duc_gated_register #(.WIDTH(64), .CLEAR(1'b0)) u_waiting (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .load    (arrival && (held || !free)),
    .d       (incoming),
    .q       (waiting)
  );

  // Serializer; its low byte drives the pins
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      shift_count <= 3'd0;
      ring_tx_sof <= 1'b0;
    end else if (free && (held || arrival)) begin
      busy <= 1'b1;
      shift_count <= 3'd0;
      ring_tx_sof <= 1'b1;
    end else begin
      busy <= busy & ~free;
      shift_count <= shift_count + {2'd0, busy};
      ring_tx_sof <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shifter[7:0] <= 8'd0;
    end else if (free && held) begin
      shifter[7:0] <= waiting[7:0];
    end else if (free && arrival) begin
      shifter[7:0] <= incoming[7:0];
    end else if (busy) begin
      shifter[7:0] <= shifter[15:8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (free && held) begin
      shifter[63:8] <= waiting[63:8];
    end else if (free && arrival) begin
      shifter[63:8] <= incoming[63:8];
    end else if (busy) begin
      shifter[63:8] <= {8'd0, shifter[63:16]};
    end
  end

  assign ring_tx_data = shifter[7:0];

endmodule
