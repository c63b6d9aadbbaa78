// ============================================================================
// lane_multiplier.sv : Booth partial products and carry-save tree
// ============================================================================

// The product of a 24-bit multiplicand and a 17-bit Booth-coded coefficient,
// plus an optional 2^14, as two 41-bit rows. Sign extension of the partial
// products is folded into constant ones, and the negation bit of row i sits
// in the free low bits of row i+1. The top digit is -1, 0 or +1 and takes
// the negated multiplicand, and 2^14 enters as two 2^13 bits in free places,
// so that no column holds more than nine bits and the tree has four levels.
module lane_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplicand_negated,
  input  logic [8:0]  digit_negative,
  input  logic [8:0]  digit_one,
  input  logic [8:0]  digit_two,
  input  logic        round_half,
  output logic [40:0] sum,
  output logic [40:0] carry
);

  logic [24:0]      single;
  logic [24:0]      double;
  logic [24:0]      negated;
  logic [8:0][24:0] partial;
  logic [8:0][40:0] row;

  logic [40:0] sum_1a;
  logic [40:0] carry_1a;
  logic [40:0] sum_1b;
  logic [40:0] carry_1b;
  logic [40:0] sum_1c;
  logic [40:0] carry_1c;
  logic [40:0] sum_2a;
  logic [40:0] carry_2a;
  logic [40:0] sum_2b;
  logic [40:0] carry_2b;
  logic [40:0] sum_3;
  logic [40:0] carry_3;

  assign single = {multiplicand[23], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign negated = {multiplicand_negated[23], multiplicand_negated};

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = (({25{digit_one[i]}} & single) | ({25{digit_two[i]}} & double)) ^ {25{digit_negative[i]}};
    end
    partial[8] = ({25{digit_one[8] & ~digit_negative[8]}} & single) | ({25{digit_one[8] & digit_negative[8]}} & negated);
  end

  always_comb begin
    row[0] = {14'd0, ~partial[0][24], partial[0][24], partial[0][24], partial[0][23:0]};
    for (int i = 1; i < 7; i++) begin
      row[i] = (41'({1'b1, ~partial[i][24], partial[i][23:0]}) << (2 * i)) | (41'(digit_negative[i - 1]) << (2 * i - 2));
    end
    row[7] = {1'b0, 1'b1, ~partial[7][24], partial[7][23:0], round_half, digit_negative[6], 12'd0};
    row[8] = {~partial[8][24], partial[8][23:0], 1'b0, digit_negative[7], round_half, 13'd0};
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum_1c = row[6] ^ row[7] ^ row[8];
  assign carry_1c = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  assign carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum = sum_3 ^ carry_3 ^ carry_2b;
  assign carry = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

endmodule
