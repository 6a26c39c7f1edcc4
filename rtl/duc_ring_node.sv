// Register ring node: a three-stage byte pipeline that decrements the hop count
// and serves the frames meant for its own registers.
// Register side: reg_address holds the frame's address from the cycle its byte
// enters stage 1, and reg_present and reg_writable must decode it
// combinationally. reg_read pulses in the sampling cycle (also the clear-on-read
// strobe) and takes reg_read_data in that cycle. reg_write pulses once with
// reg_write_data.
module duc_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_sof,
  output logic [7:0]  out_data,
  output logic        out_sof,
  output logic [7:0]  reg_address,
  output logic        reg_read,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_present,
  input  logic        reg_writable
);

  logic [7:0]  stage1_data;
  logic        stage1_sof;
  logic        stage1_active;
  logic [2:0]  stage1_index;
  logic [7:0]  stage2_data;
  logic        stage2_sof;
  logic        stage2_active;
  logic [2:0]  stage2_index;

  logic        frame_continues;
  logic        address_byte;
  logic [7:0]  address_hold;

  logic        frame_here;
  logic        write_pending;
  logic        replace_data;
  logic [31:0] read_value;
  logic [7:0]  write_low;

  logic        hop_byte;
  logic        command_byte;
  logic        data_byte;
  logic        is_write;
  logic        is_broadcast;
  logic        execute_write;
  logic        execute_read;
  logic        set_ack;
  logic        set_error;
  logic [7:0]  hop_out;
  logic [7:0]  command_out;
  logic [7:0]  read_out;
  logic [7:0]  next_out;

  // Stage 1 is a plain register of the ring input, so the pins of a
  // partition go straight into flops. The byte position of stage 1 follows
  // from its sof and the position held in stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_sof <= 1'b0;
    end else begin
      stage1_sof <= in_sof;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
  end

  assign frame_continues = stage2_active & (stage2_index != 3'd7);
  assign stage1_active = stage1_sof | frame_continues;
  assign stage1_index = stage1_sof ? 3'd0 : stage2_index + 3'd1;

  // The address is held from byte 2 in stage 1 until the write at byte 7.
  assign address_byte = stage1_active & (stage1_index == 3'd2);
  assign reg_address = address_byte ? stage1_data : address_hold;

  always_ff @(posedge clk) begin
    if (address_byte) begin
      address_hold <= stage1_data;
    end
  end

  // Stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_sof <= 1'b0;
      stage2_active <= 1'b0;
    end else begin
      stage2_sof <= stage1_sof;
      stage2_active <= stage1_active;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_index <= stage1_index;
  end

  assign hop_byte = stage2_active & (stage2_index == 3'd0);
  assign command_byte = stage2_active & (stage2_index == 3'd1);
  assign data_byte = stage2_active & stage2_index[2];

  always_ff @(posedge clk) begin
    if (hop_byte) begin
      frame_here <= (stage2_data == 8'd0);
    end
  end

  // Decision, while the command is in stage 2 and the address in stage 1
  assign is_write = stage2_data[0];
  assign is_broadcast = stage2_data[1];
  assign execute_write = command_byte & is_write & reg_present & reg_writable & (is_broadcast | frame_here);
  assign execute_read = command_byte & ~is_write & ~is_broadcast & frame_here & reg_present;
  assign set_ack = execute_write | execute_read;
  assign set_error = command_byte & frame_here & ~is_broadcast & ~set_ack;

  // A sof in stage 1 cuts the frame, and an action not yet taken is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      reg_read <= 1'b0;
    end else begin
      reg_read <= execute_read & ~stage1_sof;
      if (stage1_sof) begin
        write_pending <= 1'b0;
      end else if (command_byte) begin
        write_pending <= execute_write;
      end else if (reg_write) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (reg_read) begin
      read_value <= reg_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_data <= 1'b0;
    end else if (stage1_sof) begin
      replace_data <= 1'b0;
    end else if (reg_read) begin
      replace_data <= 1'b1;
    end
  end

  // Write data, bytes 5 to 7 are still in the pipeline when byte 7 reaches stage 1
  always_ff @(posedge clk) begin
    if (data_byte && stage2_index[1:0] == 2'd0) begin
      write_low <= stage2_data;
    end
  end

  assign reg_write = write_pending & stage1_active & (stage1_index == 3'd7);
  assign reg_write_data = {stage1_data, stage2_data, out_data, write_low};

  // Stage 3
  assign hop_out = stage2_data - 8'd1;
  assign command_out = {stage2_data[7] | set_error, stage2_data[6] | set_ack, stage2_data[5:0]};
  assign read_out = read_value[8 * stage2_index[1:0] +: 8];

  always_comb begin
    if (hop_byte) begin
      next_out = hop_out;
    end else if (command_byte) begin
      next_out = command_out;
    end else if (data_byte && replace_data) begin
      next_out = read_out;
    end else begin
      next_out = stage2_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_sof <= 1'b0;
    end else begin
      out_data <= next_out;
      out_sof <= stage2_sof;
    end
  end

endmodule
