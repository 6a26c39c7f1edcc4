// Hsiao (39,32) code table shared by the encoder and the decoder
package duc_secded_pkg;

  // Column of data bit i, in bits [7i+6:7i]: the i-th 7-bit value of weight
  // three, in increasing order. 100, 104 and 112 are left unused.
  localparam logic [223:0] DATA_COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

endpackage
