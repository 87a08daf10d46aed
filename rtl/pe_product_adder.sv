// Product lane adder
module pe_product_adder
  import cgra_pkg::*;
(
  input  logic [15:0][16:0] tile,
  input  logic [1:0]        lane,
  output logic [79:0]       product
);

  logic lane_w8;
  logic lane_w16;

  assign lane_w8  = (lane == LANE_W8);
  assign lane_w16 = (lane == LANE_W16);

  // Place the W32 tiles
  // Tiles of two unsigned bytes are never negative in W32 and take 16 bits,
  // so only the seven signed tiles carry the 2^16 that the bias takes back.
  localparam logic [63:0] WIDE_BIAS = 64'd0 - (64'd1 << 41) - (64'd1 << 49) - (64'd1 << 57);

  logic [15:0][63:0] wide_term;

  for (genvar i = 0; i < 4; i++) begin : g_wide_row
    for (genvar j = 0; j < 4; j++) begin : g_wide_column
      if (i == 3 || j == 3) begin : g_signed
        assign wide_term[4*i+j] = 64'(tile[4*i+j]) << (8 * (i + j));
      end else begin : g_unsigned
        assign wide_term[4*i+j] = 64'(tile[4*i+j][15:0]) << (8 * (i + j));
      end
    end
  end

  // Sum the W32 product
  logic [63:0] wide_sum;

  always_comb begin
    wide_sum = WIDE_BIAS;
    for (int t = 0; t < 16; t++) begin
      wide_sum = wide_sum + wide_term[t];
    end
  end

  // Place the W16 tiles by halfword product
  // Group g = 2x + y holds the tiles of a_x * b_y, with x and y the halfwords.
  logic [3:0][3:0][32:0] half_term;

  for (genvar g = 0; g < 4; g++) begin : g_half_group
    for (genvar k = 0; k < 4; k++) begin : g_half_tile
      localparam int X     = g / 2;
      localparam int Y     = g % 2;
      localparam int DX    = k / 2;
      localparam int DY    = k % 2;
      localparam int INDEX = 4 * (2 * X + DX) + 2 * Y + DY;

      assign half_term[g][k] = 33'(tile[INDEX]) << (8 * (DX + DY));
    end
  end

  // Take back the 2^16 of the eight tiles of each W16 lane
  localparam logic [32:0] HALF_BIAS = 33'd0 - (33'd2 << 16) - (33'd2 << 25) - (33'd2 << 32);

  // Sum the W16 lanes
  // Lane 0 adds a_L x b_L and a_H x b_H, lane 1 a_L x b_H and a_H x b_L.
  // For real products M1 has cleared or rerouted the tiles to fit.
  logic [32:0] half_sum_low;
  logic [32:0] half_sum_high;

  always_comb begin
    half_sum_low  = HALF_BIAS;
    half_sum_high = HALF_BIAS;
    for (int k = 0; k < 4; k++) begin
      half_sum_low  = half_sum_low + half_term[0][k] + half_term[3][k];
      half_sum_high = half_sum_high + half_term[1][k] + half_term[2][k];
    end
  end

  // Take back the 2^16 of the two tiles of each W8 lane
  localparam logic [17:0] QUARTER_BIAS = 18'h20000;

  // Sum the W8 lanes
  // Sample s gives lane 2s from tiles (2s,2s) and (2s+1,2s+1), and lane 2s+1
  // from (2s,2s+1) and (2s+1,2s).
  logic [3:0][17:0] quarter_sum;

  for (genvar s = 0; s < 2; s++) begin : g_sample
    localparam int DIAGONAL_LOW  = 10 * s;
    localparam int CROSS_LOW     = 10 * s + 1;
    localparam int CROSS_HIGH    = 10 * s + 4;
    localparam int DIAGONAL_HIGH = 10 * s + 5;

    assign quarter_sum[2*s]   = QUARTER_BIAS + 18'(tile[DIAGONAL_LOW]) + 18'(tile[DIAGONAL_HIGH]);
    assign quarter_sum[2*s+1] = QUARTER_BIAS + 18'(tile[CROSS_LOW]) + 18'(tile[CROSS_HIGH]);
  end

  // Sign-extend into the accumulator lanes
  always_comb begin
    if (lane_w8) begin
      for (int q = 0; q < 4; q++) begin
        product[20*q +: 20] = {{2{quarter_sum[q][17]}}, quarter_sum[q]};
      end
    end else if (lane_w16) begin
      product[39:0]  = {{7{half_sum_low[32]}}, half_sum_low};
      product[79:40] = {{7{half_sum_high[32]}}, half_sum_high};
    end else begin
      product = {{16{wide_sum[63]}}, wide_sum};
    end
  end

endmodule
