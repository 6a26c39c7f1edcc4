// West ring bridge. The ring side assembles each external frame and, once its
// last byte is in, either loads the holding register and raises a request to
// the core side or, while the core is in reset, offers the frame to the east
// bridge for pass-through. A request still unanswered when the core is seen
// entering reset is withdrawn and passed through the same way. The core side
// answers a request by acknowledging at once and sending the eight bytes from
// the holding register, which stays put until the handshake is idle again.
module duc_ring_west (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_sof,

  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_sof,

  output logic        core_reset_seen,
  output logic        pass_pending,
  output logic [63:0] pass_frame,
  input  logic        pass_accept,

  output logic        ring_reset_seen
);

  logic [7:0]  rx_data;
  logic        rx_sof;
  logic        last_active;
  logic [2:0]  last_index;
  logic        byte_active;
  logic [2:0]  byte_index;
  logic [55:0] assembly;
  logic        frame_done;
  logic        core_up;
  logic        ack_seen;
  logic        idle;
  logic        load;
  logic [63:0] holding;
  logic        request;

  logic        request_seen;
  logic        ring_up;
  logic        ring_ready;
  logic        start;
  logic        sending;
  logic [2:0]  send_index;
  logic        ack;

  // Ring side: pin registers
  always_ff @(posedge ring_clk) begin
    rx_data <= ring_rx_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_sof <= 1'b0;
    end else begin
      rx_sof <= ring_rx_sof;
    end
  end

  // Frame assembly
  assign byte_active = rx_sof | (last_active & (last_index != 3'd7));
  assign byte_index = rx_sof ? 3'd0 : last_index + 3'd1;
  assign frame_done = byte_active & (byte_index == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      last_active <= 1'b0;
    end else begin
      last_active <= byte_active;
    end
  end

  always_ff @(posedge ring_clk) begin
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
      .clk         (ring_clk),
      .enable      (byte_load),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= rx_data;
    end

    assign assembly[8*b +: 8] = value;
  end

  // Handshake, ring side
  duc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  duc_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign core_reset_seen = ~core_up;

  // A frame that completes while the handshake is busy is dropped. At 100 MHz
  // ring_clk the handshake is idle again about two ring cycles before the next
  // frame can complete.
  assign idle = ~request & ~ack_seen & ~pass_pending;
  assign load = frame_done & idle;

  always_ff @(posedge ring_clk) begin
    if (load) begin
      holding <= {rx_data, assembly};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pass_pending <= 1'b0;
    end else begin
      if (load) begin
        request <= ~core_reset_seen;
      end else if (ack_seen || core_reset_seen) begin
        request <= 1'b0;
      end
      if ((load && core_reset_seen) || (request && !ack_seen && core_reset_seen)) begin
        pass_pending <= 1'b1;
      end else if (pass_accept) begin
        pass_pending <= 1'b0;
      end
    end
  end

  assign pass_frame = holding;

  // Handshake, core side
  duc_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  duc_sync u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_up)
  );

  assign ring_reset_seen = ~ring_up;

  // After a ring reset, wait for the request to read low before trusting it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_ready <= 1'b1;
    end else if (ring_reset_seen) begin
      ring_ready <= 1'b0;
    end else if (!request_seen) begin
      ring_ready <= 1'b1;
    end
  end

  assign start = request_seen & ring_ready & ~ring_reset_seen & ~ack & ~sending;

  // The holding register is read in place, so ack falls only after the last byte.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sending <= 1'b0;
      send_index <= 3'd0;
      ack <= 1'b0;
      cfg_out_data <= 8'd0;
      cfg_out_sof <= 1'b0;
    end else begin
      cfg_out_sof <= start;
      if (start) begin
        sending <= 1'b1;
        send_index <= 3'd1;
        ack <= 1'b1;
        cfg_out_data <= holding[7:0];
      end else if (sending) begin
        sending <= (send_index != 3'd7);
        send_index <= send_index + 3'd1;
        cfg_out_data <= holding[8*send_index +: 8];
      end else begin
        cfg_out_data <= 8'd0;
        if (!request_seen) begin
          ack <= 1'b0;
        end
      end
    end
  end

endmodule
