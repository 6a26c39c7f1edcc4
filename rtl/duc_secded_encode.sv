// Hsiao (39,32) check bits
module duc_secded_encode
  import duc_secded_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0]  check
);

  always_comb begin
    check = 7'd0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ (DATA_COLUMNS[7*i +: 7] & {7{data[i]}});
    end
  end

endmodule
