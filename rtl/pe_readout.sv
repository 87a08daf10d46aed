// Rounding, saturation and byte shuffle
module pe_readout
  import cgra_pkg::*;
(
  input  logic [79:0] value,
  input  logic        multiply,
  input  logic [1:0]  lane,
  input  logic [4:0]  rshift,
  input  logic [2:0]  shuffle,
  output logic [31:0] result
);

  logic lane_w8;
  logic lane_w16;

  assign lane_w8  = (lane == LANE_W8);
  assign lane_w16 = (lane == LANE_W16);

  // Shift right within lanes by the rounding shift
  logic [5:0][79:0] stage;

  assign stage[0] = value;

  for (genvar k = 0; k < 5; k++) begin : g_shift_level
    localparam int DISTANCE = 1 << k;

    for (genvar i = 0; i < 80; i++) begin : g_shift_bit
      localparam int TOP_W16 = 40 * (i / 40) + 39;
      localparam int TOP_W8  = 20 * (i / 20) + 19;

      logic fill;
      logic source;

      always_comb begin
        if (lane_w8) begin
          fill = stage[k][TOP_W8];
        end else if (lane_w16) begin
          fill = stage[k][TOP_W16];
        end else begin
          fill = stage[k][79];
        end
      end

      if (i + DISTANCE <= 79) begin : g_reach
        always_comb begin
          if (lane_w8) begin
            source = (i + DISTANCE <= TOP_W8) ? stage[k][i+DISTANCE] : fill;
          end else if (lane_w16) begin
            source = (i + DISTANCE <= TOP_W16) ? stage[k][i+DISTANCE] : fill;
          end else begin
            source = stage[k][i+DISTANCE];
          end
        end
      end else begin : g_fill
        assign source = fill;
      end

      assign stage[k+1][i] = rshift[k] ? source : stage[k][i];
    end
  end

  // Pick the rounding bit, the last bit shifted out of each lane
  // A zero below each lane makes a shift of 0 round by nothing.
  logic [31:0]      wide_extended;
  logic [1:0][31:0] half_extended;
  logic [3:0][31:0] quarter_extended;
  logic             wide_round;
  logic [1:0]       half_round;
  logic [3:0]       quarter_round;

  assign wide_extended = {value[30:0], 1'b0};
  assign wide_round    = wide_extended[rshift];

  for (genvar h = 0; h < 2; h++) begin : g_half_round
    assign half_extended[h] = {value[40*h +: 31], 1'b0};
    assign half_round[h]    = half_extended[h][rshift];
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter_round
    assign quarter_extended[q] = {{11{value[20*q+19]}}, value[20*q +: 20], 1'b0};
    assign quarter_round[q]    = quarter_extended[q][rshift];
  end

  // Check that each shifted lane fits its output width
  // The check reads the unshifted value, so it runs beside the shifter: a
  // lane fits when every bit from s + o - 1 up equals its sign.
  logic [48:0]      wide_equal;
  logic [48:0]      wide_below;
  logic [1:0][24:0] half_equal;
  logic [1:0][24:0] half_below;
  logic [3:0][12:0] quarter_equal;
  logic [3:0][12:0] quarter_below;
  logic             wide_fits;
  logic [1:0]       half_fits;
  logic [3:0]       quarter_fits;

  for (genvar x = 0; x < 49; x++) begin : g_wide_fits
    assign wide_equal[x] = (value[31+x] == value[79]);
    assign wide_below[x] = (6'(x) < {1'b0, rshift});
  end

  assign wide_fits = &(wide_equal | wide_below);

  for (genvar h = 0; h < 2; h++) begin : g_half_fits
    for (genvar x = 0; x < 25; x++) begin : g_bit
      assign half_equal[h][x] = (value[40*h+15+x] == value[40*h+39]);
      assign half_below[h][x] = (5'(x) < rshift);
    end

    assign half_fits[h] = &(half_equal[h] | half_below[h]);
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter_fits
    for (genvar x = 0; x < 13; x++) begin : g_bit
      assign quarter_equal[q][x] = (value[20*q+7+x] == value[20*q+19]);
      assign quarter_below[q][x] = (5'(x) < rshift);
    end

    assign quarter_fits[q] = &(quarter_equal[q] | quarter_below[q]);
  end

  // Round the low part of each lane
  // A spacer bit between bytes passes the carry on (1 + 0) or stops it (0 + 0).
  logic [2:0]  byte_break;
  logic [3:0]  byte_round;
  logic [34:0] spaced_x;
  logic [34:0] spaced_y;
  logic [34:0] spaced_sum;
  logic [31:0] low;

  always_comb begin
    if (lane_w8) begin
      byte_break = 3'b111;
      byte_round = quarter_round;
      low        = {stage[5][67:60], stage[5][47:40], stage[5][27:20], stage[5][7:0]};
    end else if (lane_w16) begin
      byte_break = 3'b010;
      byte_round = {1'b0, half_round[1], 1'b0, half_round[0]};
      low        = {stage[5][55:40], stage[5][15:0]};
    end else begin
      byte_break = 3'b000;
      byte_round = {3'b000, wide_round};
      low        = stage[5][31:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spaced_x[9*k +: 8] = low[8*k +: 8];
      spaced_y[9*k +: 8] = {7'd0, byte_round[k]};
    end
    for (int k = 0; k < 3; k++) begin
      spaced_x[9*k+8] = ~byte_break[k];
      spaced_y[9*k+8] = 1'b0;
    end
  end

  assign spaced_sum = spaced_x + spaced_y;

  logic [31:0] rounded;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded[8*k +: 8] = spaced_sum[9*k +: 8];
    end
  end

  // Saturate each lane to its output width and pack
  // A non-negative lane that fits can still round up past its largest value,
  // which shows as a set sign bit of the rounded lane.
  logic [31:0] wide_word;
  logic [31:0] half_word;
  logic [31:0] quarter_word;

  always_comb begin
    if (wide_fits && !(rounded[31] && !value[79])) begin
      wide_word = rounded;
    end else begin
      wide_word = {value[79], {31{~value[79]}}};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (half_fits[h] && !(rounded[16*h+15] && !value[40*h+39])) begin
        half_word[16*h +: 16] = rounded[16*h +: 16];
      end else begin
        half_word[16*h +: 16] = {value[40*h+39], {15{~value[40*h+39]}}};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (quarter_fits[q] && !(rounded[8*q+7] && !value[20*q+19])) begin
        quarter_word[8*q +: 8] = rounded[8*q +: 8];
      end else begin
        quarter_word[8*q +: 8] = {value[20*q+19], {7{~value[20*q+19]}}};
      end
    end
  end

  // Choose the word
  logic [31:0] word;

  always_comb begin
    if (!multiply) begin
      word = value[31:0];
    end else if (lane_w8) begin
      word = quarter_word;
    end else if (lane_w16) begin
      word = half_word;
    end else begin
      word = wide_word;
    end
  end

  // Shuffle bytes
  always_comb begin
    case (shuffle)
      3'd0:    result = {word[31:24], word[23:16], word[15:8],  word[7:0]};
      3'd1:    result = {word[15:8],  word[7:0],   word[31:24], word[23:16]};
      3'd2:    result = {word[23:16], word[31:24], word[7:0],   word[15:8]};
      3'd3:    result = {word[7:0],   word[15:8],  word[23:16], word[31:24]};
      3'd4:    result = {word[15:8],  word[7:0],   word[15:8],  word[7:0]};
      3'd5:    result = {word[31:24], word[23:16], word[31:24], word[23:16]};
      3'd6:    result = {word[7:0],   word[7:0],   word[7:0],   word[7:0]};
      default: result = {word[31:24], word[15:8],  word[23:16], word[7:0]};
    endcase
  end

endmodule
