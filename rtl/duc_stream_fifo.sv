// Four-entry band input FIFO. A pop takes the oldest sample, or with pop_two
// drops the oldest and takes the next. The entries capture straight from the
// band pins, and ready is registered from the count the FIFO will hold after
// the current cycle.
module duc_stream_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        scan_en,
  input  logic [31:0] push_data,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic        pop,
  input  logic        pop_two,
  output logic [31:0] pop_data,
  output logic [2:0]  count
);

  logic [31:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  pop_index;
  logic        push;
  logic [2:0]  pop_count;
  logic [2:0]  next_count;

  assign push = push_valid & push_ready;
  assign pop_count = pop ? (pop_two ? 3'd2 : 3'd1) : 3'd0;
  assign next_count = count + {2'd0, push} - pop_count;

  // Storage, one clock gate per entry
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic        load;
    logic        entry_clk;
    logic [31:0] value;

    assign load = push && write_index == i;

    duc_clkgate u_gate (
      .clk         (clk),
      .enable      (load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign pop_index = read_index + {1'b0, pop_two};
  assign pop_data = entry[pop_index];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      write_index <= write_index + {1'b0, push};
      read_index <= read_index + pop_count[1:0];
      count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      push_ready <= 1'b0;
    end else begin
      push_ready <= (next_count != 3'd4);
    end
  end

endmodule
