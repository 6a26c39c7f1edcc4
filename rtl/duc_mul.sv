// Signed multiplier in three pipeline stages.
// b is recoded in radix-4 Booth digits that select 0, +-a or +-2a for each
// partial product row. Stage 1 forms the rows and runs the first carry-save
// levels, stage 2 reduces the rest to two rows, and stage 3 is the
// carry-propagate add. The product appears three cycles after a and b.
module duc_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two(ROWS);
  localparam int FIRST_LEVELS = LEVELS / 2;

  // Every row's sign bit is stored inverted, and this constant takes back the
  // 2^(ROW_WIDTH-1) that each inversion adds, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();
  localparam int HIGH_WIDTH = WIDTH - ROW_WIDTH + 1;
  localparam logic [HIGH_WIDTH-1:0] CORRECTION_HIGH = CORRECTION[WIDTH-1:ROW_WIDTH-1];
  localparam logic [HIGH_WIDTH-1:0] CORRECTION_HIGH_PLUS_ONE = CORRECTION_HIGH + HIGH_WIDTH'(1);

  // Booth recoding
  logic [2*DIGITS:0] b_extended;
  logic [ROW_WIDTH-1:0] a_single;
  logic [ROW_WIDTH-1:0] a_double;
  logic [DIGITS-1:0] select_single;
  logic [DIGITS-1:0] select_double;
  logic [DIGITS-1:0] negate;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] partial;

  assign b_extended = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      select_single[digit] = b_extended[2*digit+1] ^ b_extended[2*digit];
      select_double[digit] = (b_extended[2*digit+2] & ~b_extended[2*digit+1] & ~b_extended[2*digit])
                           | (~b_extended[2*digit+2] & b_extended[2*digit+1] & b_extended[2*digit]);
      negate[digit] = b_extended[2*digit+2];
      partial[digit] = ((a_single & {ROW_WIDTH{select_single[digit]}})
                      | (a_double & {ROW_WIDTH{select_double[digit]}}))
                      ^ {ROW_WIDTH{negate[digit]}};
    end
  end

  // Rows at their weights; each negation's +1 goes into a free bit of the next row.
  // The tree keeps one net per row and level, ROWS slots per level, and the
  // slots past a level's row count stay zero.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [WIDTH-1:0] tree [(LEVELS+1)*ROWS];
  logic [WIDTH-1:0] stage1_rows [ROWS];
  /* verilator lint_on UNUSEDSIGNAL */

  assign tree[0] = {partial[0][ROW_WIDTH-1] ? CORRECTION_HIGH : CORRECTION_HIGH_PLUS_ONE, partial[0][ROW_WIDTH-2:0]};

  for (genvar digit = 1; digit < DIGITS; digit++) begin : g_row
    assign tree[digit] = WIDTH'({~partial[digit][ROW_WIDTH-1], partial[digit][ROW_WIDTH-2:0], 1'b0, negate[digit-1]})
                         << (2 * digit - 2);
  end

  assign tree[DIGITS] = WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2);

  // Carry-save levels, with the stage 1 register after FIRST_LEVELS of them
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE = level * ROWS;
    localparam int NEXT = (level + 1) * ROWS;
    wire [WIDTH-1:0] source [COUNT];

    for (genvar row = 0; row < COUNT; row++) begin : g_source
      if (level == FIRST_LEVELS) begin : g_registered
        assign source[row] = stage1_rows[row];
      end else begin : g_direct
        assign source[row] = tree[BASE+row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      wire [WIDTH-2:0] majority;

      assign majority = (source[3*group][WIDTH-2:0] & source[3*group+1][WIDTH-2:0])
                      | (source[3*group][WIDTH-2:0] & source[3*group+2][WIDTH-2:0])
                      | (source[3*group+1][WIDTH-2:0] & source[3*group+2][WIDTH-2:0]);
      assign tree[NEXT+2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign tree[NEXT+2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[NEXT+row-GROUPS] = source[row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_empty
      assign tree[NEXT+row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      stage1_rows[row] <= tree[FIRST_LEVELS*ROWS+row];
    end
  end

  // Stage 2 register, then the carry-propagate add
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS*ROWS];
    carry_row <= tree[LEVELS*ROWS+1];
  end

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
