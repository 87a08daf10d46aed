// Lane ALU
module pe_alu
  import cgra_pkg::*;
(
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [1:0]  lane,
  input  logic [3:0]  op,
  output logic [31:0] result
);

  logic lane_w8;
  logic lane_w16;

  assign lane_w8  = (lane == LANE_W8);
  assign lane_w16 = (lane == LANE_W16);

  // Find lane boundaries between bytes
  logic [2:0] byte_break;
  logic [3:0] byte_top;

  assign byte_break[0] = lane_w8;
  assign byte_break[1] = lane_w8 | lane_w16;
  assign byte_break[2] = lane_w8;
  assign byte_top      = {1'b1, byte_break};

  // Choose adder operands
  logic        add_plain;
  logic        take_abs;
  logic [31:0] addend_x;
  logic [31:0] addend_y;
  logic        carry_in;

  assign add_plain = (op == OP_ADD) | (op == OP_ADDS);
  assign take_abs  = (op == OP_ABS);
  assign addend_x  = take_abs ? 32'd0 : operand_a;
  assign addend_y  = add_plain ? operand_b : (take_abs ? ~operand_a : ~operand_b);
  assign carry_in  = ~add_plain;

  // Add with carries broken at lane boundaries
  // A spacer bit between bytes passes the carry on (1 + 0) or starts the
  // next lane with the carry-in (c + c).
  logic [34:0] spaced_x;
  logic [34:0] spaced_y;
  logic [34:0] spaced_sum;
  logic [31:0] sum;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spaced_x[9*k +: 8] = addend_x[8*k +: 8];
      spaced_y[9*k +: 8] = addend_y[8*k +: 8];
    end
    for (int k = 0; k < 3; k++) begin
      spaced_x[9*k+8] = byte_break[k] ? carry_in : 1'b1;
      spaced_y[9*k+8] = byte_break[k] ? carry_in : 1'b0;
    end
  end

  assign spaced_sum = spaced_x + spaced_y + 35'(carry_in);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[8*k +: 8] = spaced_sum[9*k +: 8];
    end
  end

  // Flag overflow and order at each lane top
  logic [3:0] overflow;
  logic [3:0] less;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      overflow[k] = (addend_x[8*k+7] == addend_y[8*k+7]) & (sum[8*k+7] != addend_x[8*k+7]);
      less[k]     = sum[8*k+7] ^ overflow[k];
    end
  end

  // Spread lane flags over their bytes
  logic [3:0] byte_overflow;
  logic [3:0] byte_less;
  logic [3:0] byte_negative;
  logic [3:0] byte_x_negative;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lane_w8) begin
        byte_overflow[k]   = overflow[k];
        byte_less[k]       = less[k];
        byte_negative[k]   = operand_a[8*k+7];
        byte_x_negative[k] = addend_x[8*k+7];
      end else if (lane_w16) begin
        byte_overflow[k]   = overflow[k | 1];
        byte_less[k]       = less[k | 1];
        byte_negative[k]   = operand_a[8*(k|1)+7];
        byte_x_negative[k] = addend_x[8*(k|1)+7];
      end else begin
        byte_overflow[k]   = overflow[3];
        byte_less[k]       = less[3];
        byte_negative[k]   = operand_a[31];
        byte_x_negative[k] = addend_x[31];
      end
    end
  end

  // Saturate each lane
  logic [31:0] saturated;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!byte_overflow[k]) begin
        saturated[8*k +: 8] = sum[8*k +: 8];
      end else if (byte_top[k]) begin
        saturated[8*k +: 8] = {byte_x_negative[k], {7{~byte_x_negative[k]}}};
      end else begin
        saturated[8*k +: 8] = {8{~byte_x_negative[k]}};
      end
    end
  end

  // Pick minimum, maximum and absolute value
  logic [31:0] minimum;
  logic [31:0] maximum;
  logic [31:0] absolute;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      minimum[8*k +: 8]  = byte_less[k] ? operand_a[8*k +: 8] : operand_b[8*k +: 8];
      maximum[8*k +: 8]  = byte_less[k] ? operand_b[8*k +: 8] : operand_a[8*k +: 8];
      absolute[8*k +: 8] = byte_negative[k] ? saturated[8*k +: 8] : operand_a[8*k +: 8];
    end
  end

  // Gather shift counts per byte
  logic [3:0][4:0] byte_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lane_w8) begin
        byte_count[k] = {2'b00, operand_b[8*k +: 3]};
      end else if (lane_w16) begin
        byte_count[k] = {1'b0, operand_b[16*(k/2) +: 4]};
      end else begin
        byte_count[k] = operand_b[4:0];
      end
    end
  end

  // Shift within lanes
  logic [5:0][31:0] left_stage;
  logic [5:0][31:0] right_stage;

  assign left_stage[0]  = operand_a;
  assign right_stage[0] = operand_a;

  for (genvar k = 0; k < 5; k++) begin : g_shift_level
    localparam int DISTANCE = 1 << k;

    for (genvar i = 0; i < 32; i++) begin : g_shift_bit
      localparam int BASE_W16 = 16 * (i / 16);
      localparam int BASE_W8  = 8 * (i / 8);
      localparam int TOP_W16  = BASE_W16 + 15;
      localparam int TOP_W8   = BASE_W8 + 7;

      logic shift;
      logic left_source;
      logic right_source;
      logic right_fill;

      assign shift = byte_count[i/8][k];

      // Take the bit from inside the lane or fill
      if (i >= DISTANCE) begin : g_left_reach
        always_comb begin
          if (lane_w8) begin
            left_source = (i - DISTANCE >= BASE_W8) ? left_stage[k][i-DISTANCE] : 1'b0;
          end else if (lane_w16) begin
            left_source = (i - DISTANCE >= BASE_W16) ? left_stage[k][i-DISTANCE] : 1'b0;
          end else begin
            left_source = left_stage[k][i-DISTANCE];
          end
        end
      end else begin : g_left_fill
        assign left_source = 1'b0;
      end

      always_comb begin
        if (lane_w8) begin
          right_fill = right_stage[k][TOP_W8];
        end else if (lane_w16) begin
          right_fill = right_stage[k][TOP_W16];
        end else begin
          right_fill = right_stage[k][31];
        end
      end

      if (i + DISTANCE <= 31) begin : g_right_reach
        always_comb begin
          if (lane_w8) begin
            right_source = (i + DISTANCE <= TOP_W8) ? right_stage[k][i+DISTANCE] : right_fill;
          end else if (lane_w16) begin
            right_source = (i + DISTANCE <= TOP_W16) ? right_stage[k][i+DISTANCE] : right_fill;
          end else begin
            right_source = right_stage[k][i+DISTANCE];
          end
        end
      end else begin : g_right_fill
        assign right_source = right_fill;
      end

      assign left_stage[k+1][i]  = shift ? left_source : left_stage[k][i];
      assign right_stage[k+1][i] = shift ? right_source : right_stage[k][i];
    end
  end

  // Select the result
  always_comb begin
    case (op)
      OP_PASS: result = operand_a;
      OP_ADD:  result = sum;
      OP_SUB:  result = sum;
      OP_ADDS: result = saturated;
      OP_SUBS: result = saturated;
      OP_MIN:  result = minimum;
      OP_MAX:  result = maximum;
      OP_ABS:  result = absolute;
      OP_AND:  result = operand_a & operand_b;
      OP_OR:   result = operand_a | operand_b;
      OP_XOR:  result = operand_a ^ operand_b;
      OP_SHL:  result = left_stage[5];
      OP_SHRA: result = right_stage[5];
      default: result = operand_a;
    endcase
  end

endmodule
