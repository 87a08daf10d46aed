// Lane accumulator
module pe_accumulator
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  acc_mode,
  input  logic [1:0]  lane,
  input  logic [79:0] product,
  output logic [79:0] value
);

  logic lane_w8;
  logic lane_w16;

  assign lane_w8  = (lane == LANE_W8);
  assign lane_w16 = (lane == LANE_W16);

  // Find lane boundaries between 20-bit segments
  logic [2:0] segment_break;

  assign segment_break[0] = lane_w8;
  assign segment_break[1] = lane_w8 | lane_w16;
  assign segment_break[2] = lane_w8;

  // Hold the accumulator
  logic [79:0] accumulator;
  logic [79:0] accumulator_next;
  logic        accumulator_clk;
  logic        accumulator_write;

  assign accumulator_write = enable & (acc_mode != ACC_NONE);

  clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (accumulator_write),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  // Choose the addend
  logic        subtract;
  logic [79:0] addend;

  assign subtract = (acc_mode == ACC_SUB);
  assign addend   = subtract ? ~product : product;

  // Add with carries broken at lane boundaries
  // A spacer bit between segments passes the carry on (1 + 0) or starts the
  // next lane with the carry-in (c + c).
  logic [82:0] spaced_x;
  logic [82:0] spaced_y;
  logic [82:0] spaced_sum;
  logic [79:0] sum;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      spaced_x[21*q +: 20] = accumulator[20*q +: 20];
      spaced_y[21*q +: 20] = addend[20*q +: 20];
    end
    for (int q = 0; q < 3; q++) begin
      spaced_x[21*q+20] = segment_break[q] ? subtract : 1'b1;
      spaced_y[21*q+20] = segment_break[q] ? subtract : 1'b0;
    end
  end

  assign spaced_sum = spaced_x + spaced_y + 83'(subtract);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sum[20*q +: 20] = spaced_sum[21*q +: 20];
    end
  end

  // Flag overflow at each segment top
  logic [3:0] overflow;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      overflow[q] = (accumulator[20*q+19] == addend[20*q+19]) & (sum[20*q+19] != accumulator[20*q+19]);
    end
  end

  // Saturate each lane
  logic [3:0] segment_top;
  logic [3:0] segment_overflow;
  logic [3:0] segment_negative;
  logic [79:0] saturated;

  assign segment_top = {1'b1, segment_break};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (lane_w8) begin
        segment_overflow[q] = overflow[q];
        segment_negative[q] = accumulator[20*q+19];
      end else if (lane_w16) begin
        segment_overflow[q] = overflow[q | 1];
        segment_negative[q] = accumulator[20*(q|1)+19];
      end else begin
        segment_overflow[q] = overflow[3];
        segment_negative[q] = accumulator[79];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (!segment_overflow[q]) begin
        saturated[20*q +: 20] = sum[20*q +: 20];
      end else if (segment_top[q]) begin
        saturated[20*q +: 20] = {segment_negative[q], {19{~segment_negative[q]}}};
      end else begin
        saturated[20*q +: 20] = {20{~segment_negative[q]}};
      end
    end
  end

  // Update and pass on
  assign accumulator_next = (acc_mode == ACC_LOAD) ? product : saturated;
  assign value            = (acc_mode == ACC_ADD || acc_mode == ACC_SUB) ? saturated : product;

endmodule
