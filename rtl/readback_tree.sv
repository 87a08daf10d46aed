// Read-back tree
module readback_tree (
  input  logic             clk,
  input  logic             rst_n,

  // Tile read-back pins
  input  logic [7:0]       rb_valid,
  input  logic [7:0][63:0] rb_data,

  // Answers at the north end
  output logic             answer_valid,
  output logic [63:0]      answer_data
);

  // Rows 2 to 5 join in the upper branch and rows 0, 1, 6 and 7 in the
  // lower one. The answers of the upper rows go south to the middle stage
  // and back north, so that every tile's answer takes the same four cycles.
  localparam int RETURN_STAGES = 2;

  logic        upper_valid_next;
  logic        lower_valid_next;
  logic [63:0] upper_data_next;
  logic [63:0] lower_data_next;
  logic        upper_valid;
  logic        lower_valid;
  logic [63:0] upper_data;
  logic [63:0] lower_data;
  logic        middle_valid;
  logic [63:0] middle_data;
  logic        return_valid [RETURN_STAGES];
  logic [63:0] return_data  [RETURN_STAGES];

  // Gather each branch, masking tiles without an answer
  always_comb begin
    upper_valid_next = 1'b0;
    lower_valid_next = 1'b0;
    upper_data_next  = 64'd0;
    lower_data_next  = 64'd0;
    for (int r = 0; r < 8; r++) begin
      if ((r >= 2) && (r <= 5)) begin
        upper_valid_next = upper_valid_next | rb_valid[r];
        upper_data_next  = upper_data_next | (rb_data[r] & {64{rb_valid[r]}});
      end else begin
        lower_valid_next = lower_valid_next | rb_valid[r];
        lower_data_next  = lower_data_next | (rb_data[r] & {64{rb_valid[r]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid  <= 1'b0;
      lower_valid  <= 1'b0;
      middle_valid <= 1'b0;
      for (int i = 0; i < RETURN_STAGES; i++) begin
        return_valid[i] <= 1'b0;
      end
    end else begin
      upper_valid     <= upper_valid_next;
      lower_valid     <= lower_valid_next;
      middle_valid    <= upper_valid || lower_valid;
      return_valid[0] <= middle_valid;
      for (int i = 1; i < RETURN_STAGES; i++) begin
        return_valid[i] <= return_valid[i-1];
      end
    end
  end

  // Join the branches and carry the answer north
  always_ff @(posedge clk) begin
    upper_data     <= upper_data_next;
    lower_data     <= lower_data_next;
    middle_data    <= upper_data | lower_data;
    return_data[0] <= middle_data;
    for (int i = 1; i < RETURN_STAGES; i++) begin
      return_data[i] <= return_data[i-1];
    end
  end

  assign answer_valid = return_valid[RETURN_STAGES-1];
  assign answer_data  = return_data[RETURN_STAGES-1];

endmodule
