// Byte tile multiplier
module pe_multiplier
  import cgra_pkg::*;
(
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic [1:0]         lane,
  input  logic [3:0]         op,
  output logic [15:0][16:0]  tile
);

  logic lane_w8;
  logic lane_w16;
  logic complex_mul;
  logic conjugate_mul;

  assign lane_w8       = (lane == LANE_W8);
  assign lane_w16      = (lane == LANE_W16);
  assign complex_mul   = (op == OP_CMUL);
  assign conjugate_mul = (op == OP_CMULC);

  // Sign of each byte: only the top byte of a lane is signed
  logic [3:0] byte_signed;

  assign byte_signed[0] = lane_w8;
  assign byte_signed[1] = lane_w8 | lane_w16;
  assign byte_signed[2] = lane_w8;
  assign byte_signed[3] = 1'b1;

  // Widen bytes to 9 bits
  logic [3:0][8:0] byte_a;
  logic [3:0][8:0] byte_b;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign byte_a[i] = {byte_signed[i] & operand_a[8*i+7], operand_a[8*i +: 8]};
    assign byte_b[i] = {byte_signed[i] & operand_b[8*i+7], operand_b[8*i +: 8]};
  end

  // Multiply every byte pair
  // Each tile is stored as its low 17 bits with the sign bit inverted, so that
  // the adders of M2 need no sign extension; M2 adds the matching bias. A
  // negated tile is stored as its complement, and M2 adds its +1 to the bias.
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      localparam bit NEGATE_W16_COMPLEX   = (i >= 2) && (j >= 2);
      localparam bit NEGATE_W16_CONJUGATE = (i < 2) && (j >= 2);
      localparam bit NEGATE_W8_COMPLEX    = (i == j) && (i % 2 == 1);
      localparam bit NEGATE_W8_CONJUGATE  = (j == i + 1) && (i % 2 == 0);

      logic signed [8:0]  factor_a;
      logic signed [8:0]  factor_b;
      logic signed [17:0] product;
      logic               negate;

      assign factor_a = byte_a[i];
      assign factor_b = byte_b[j];
      assign product  = factor_a * factor_b;

      assign negate = complex_mul & (lane_w16 & NEGATE_W16_COMPLEX | lane_w8 & NEGATE_W8_COMPLEX)
                    | conjugate_mul & (lane_w16 & NEGATE_W16_CONJUGATE | lane_w8 & NEGATE_W8_CONJUGATE);

      assign tile[4*i+j] = product[16:0] ^ {~negate, {16{negate}}};
    end
  end

endmodule
