// Multiplier operand preparation
module pe_operands
  import cgra_pkg::*;
(
  input  logic [31:0]          operand_a,
  input  logic [31:0]          operand_b,
  input  logic [1:0]           lane,
  input  logic [3:0]           op,
  output logic [3:0][8:0]      direct_a,
  output logic [3:0][8:0]      routed_a,
  output logic [3:0][4:0][2:0] digit_b,
  output logic [15:0]          negate
);

  logic lane_w8;
  logic lane_w16;
  logic real_w8;
  logic real_w16;
  logic complex_mul;
  logic conjugate_mul;

  assign lane_w8       = (lane == LANE_W8);
  assign lane_w16      = (lane == LANE_W16);
  assign real_w8       = lane_w8 & (op == OP_MUL);
  assign real_w16      = lane_w16 & (op == OP_MUL);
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

  // Route and clear bytes of A for real products
  // M2 adds fixed groups of tiles in every mode. For real W16 products the
  // a_L x b_H tiles take a_H and the tiles of rows 2 and 3 are cleared, and
  // for real W8 products tiles (0,1) and (2,3) take bytes 1 and 3 and the
  // tiles of rows 1 and 3 are cleared. Row i of direct tiles reads byte i.
  assign direct_a[0] = byte_a[0];
  assign direct_a[1] = real_w8 ? 9'd0 : byte_a[1];
  assign direct_a[2] = real_w16 ? 9'd0 : byte_a[2];
  assign direct_a[3] = (real_w8 | real_w16) ? 9'd0 : byte_a[3];

  assign routed_a[0] = real_w8 ? byte_a[1] : byte_a[0];
  assign routed_a[1] = real_w16 ? byte_a[2] : byte_a[0];
  assign routed_a[2] = real_w16 ? byte_a[3] : byte_a[1];
  assign routed_a[3] = real_w8 ? byte_a[3] : (real_w16 ? 9'd0 : byte_a[2]);

  // Negate the subtracted tiles of complex products
  for (genvar i = 0; i < 4; i++) begin : g_negate_row
    for (genvar j = 0; j < 4; j++) begin : g_negate_column
      localparam bit NEGATE_W16_COMPLEX   = (i >= 2) && (j >= 2);
      localparam bit NEGATE_W16_CONJUGATE = (i < 2) && (j >= 2);
      localparam bit NEGATE_W8_COMPLEX    = (i == j) && (i % 2 == 1);
      localparam bit NEGATE_W8_CONJUGATE  = (j == i + 1) && (i % 2 == 0);

      assign negate[4*i+j] = complex_mul & (lane_w16 & NEGATE_W16_COMPLEX | lane_w8 & NEGATE_W8_COMPLEX)
                           | conjugate_mul & (lane_w16 & NEGATE_W16_CONJUGATE | lane_w8 & NEGATE_W8_CONJUGATE);
    end
  end

  // Recode each byte of B into radix-4 digits {negative, double, single}
  for (genvar j = 0; j < 4; j++) begin : g_recode
    logic [10:0] window;

    assign window = {byte_b[j][8], byte_b[j], 1'b0};

    for (genvar k = 0; k < 5; k++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high   = window[2*k+2];
      assign middle = window[2*k+1];
      assign low    = window[2*k];

      assign digit_b[j][k][0] = middle ^ low;
      assign digit_b[j][k][1] = high & ~middle & ~low | ~high & middle & low;
      assign digit_b[j][k][2] = high;
    end
  end

endmodule
