// Signed 16x12 partial products to carry-save
module bwf_multiplier_rows #(
  parameter NEGATE = 0
) (
  input  wire [15:0] x,
  input  wire [11:0] w,
  output wire [27:0] sum,
  output wire [27:0] carry
);

  // Form Baugh-Wooley rows, sign terms inverted
  // The row constants are left out here and added once per layer sum in the matrix.
  // The rows add up to less than 2^28, so no vector below ever carries out of 28 bits.
  wire [27:0] row [0:11];

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 12; i = i + 1) begin : rows
      for (j = 0; j < 16; j = j + 1) begin : bits
        if ((i == 11) != (j == 15)) begin : sign_term
          assign row[i][i + j] = ((x[j] & w[i]) ^ (NEGATE == 0));
        end else begin : plain_term
          assign row[i][i + j] = ((x[j] & w[i]) ^ (NEGATE != 0));
        end
      end
      if (i > 0) begin : low_zero
        assign row[i][i - 1:0] = {i{1'b0}};
      end
      assign row[i][27:i + 16] = {(12 - i){1'b0}};
    end
  endgenerate

  // Reduce twelve rows to eight
  wire [27:0] a0 = row[0] ^ row[1] ^ row[2];
  wire [27:0] a1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  wire [27:0] a2 = row[3] ^ row[4] ^ row[5];
  wire [27:0] a3 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  wire [27:0] a4 = row[6] ^ row[7] ^ row[8];
  wire [27:0] a5 = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
  wire [27:0] a6 = row[9] ^ row[10] ^ row[11];
  wire [27:0] a7 = ((row[9] & row[10]) | (row[9] & row[11]) | (row[10] & row[11])) << 1;

  // Reduce eight to six
  wire [27:0] b0 = a0 ^ a1 ^ a2;
  wire [27:0] b1 = ((a0 & a1) | (a0 & a2) | (a1 & a2)) << 1;
  wire [27:0] b2 = a3 ^ a4 ^ a5;
  wire [27:0] b3 = ((a3 & a4) | (a3 & a5) | (a4 & a5)) << 1;

  // Reduce six to four
  wire [27:0] c0 = b0 ^ b1 ^ b2;
  wire [27:0] c1 = ((b0 & b1) | (b0 & b2) | (b1 & b2)) << 1;
  wire [27:0] c2 = b3 ^ a6 ^ a7;
  wire [27:0] c3 = ((b3 & a6) | (b3 & a7) | (a6 & a7)) << 1;

  // Reduce four to three
  wire [27:0] d0 = c0 ^ c1 ^ c2;
  wire [27:0] d1 = ((c0 & c1) | (c0 & c2) | (c1 & c2)) << 1;

  // Reduce three to two
  assign sum = d0 ^ d1 ^ c3;
  assign carry = ((d0 & d1) | (d0 & c3) | (d1 & c3)) << 1;

endmodule
