// Hsiao (39,32) decoder: corrects a single error, flags a double
module duc_secded_decode
  import duc_secded_pkg::*;
(
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single,
  output logic        double
);

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_error;

  duc_secded_encode u_check (
    .data  (word[31:0]),
    .check (recomputed)
  );

  assign syndrome = word[38:32] ^ recomputed;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == DATA_COLUMNS[7*i +: 7]);
    end
  end

  // Syndrome of weight one: a check bit flipped, data is good
  assign check_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign data = word[31:0] ^ flip;
  assign single = (|flip) | check_error;
  assign double = (syndrome != 7'd0) & ~single;

endmodule
