// Byte tile multiplier
module pe_multiplier (
  input  logic [3:0][8:0]      direct_a,
  input  logic [3:0][8:0]      routed_a,
  input  logic [3:0][4:0][2:0] digit_b,
  input  logic [15:0]          negate,
  output logic [15:0][16:0]    tile
);

  // Multiply every byte pair
  // Each tile is stored as its product plus 2^16, modulo 2^17, which is the
  // product with its sign bit inverted; M2 subtracts the bias. A negated tile
  // flips its digit signs.
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      logic [8:0]       factor;
      logic [4:0][16:0] row;
      logic [16:0]      sum;

      if (i == 0 && j == 1) begin : g_routed_w8_low
        assign factor = routed_a[0];
      end else if (i == 0 && j >= 2) begin : g_routed_w16_low
        assign factor = routed_a[1];
      end else if (i == 1 && j >= 2) begin : g_routed_w16_high
        assign factor = routed_a[2];
      end else if (i == 2 && j == 3) begin : g_routed_w8_high
        assign factor = routed_a[3];
      end else begin : g_direct
        assign factor = direct_a[i];
      end

      // Select one partial product per digit
      for (genvar k = 0; k < 5; k++) begin : g_digit
        logic        single;
        logic        double;
        logic        negative;
        logic [9:0]  magnitude;
        logic [9:0]  selected;

        assign single   = digit_b[j][k][0];
        assign double   = digit_b[j][k][1];
        assign negative = digit_b[j][k][2] ^ negate[4*i+j];

        assign magnitude = {10{single}} & {factor[8], factor} | {10{double}} & {factor, 1'b0};
        assign selected  = magnitude ^ {10{negative}};
        assign row[k]    = ({{7{selected[9]}}, selected} << (2 * k)) + ({16'd0, negative} << (2 * k));
      end

      // Add the rows and the sign bias
      always_comb begin
        sum = 17'h10000;
        for (int k = 0; k < 5; k++) begin
          sum = sum + row[k];
        end
      end

      assign tile[4*i+j] = sum;
    end
  end

endmodule
