// Reset observer for assertions
module reset_observer (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Count the edges of a reset, up to the four that a reset lasts at least
  // The declared values hold after any start state that a simulator draws, so
  // only a reset that has been driven for four edges arms the checks.
  logic [2:0] reset_edges = 3'd0;
  logic       seen        = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Stay armed from the fourth edge on
  always @(posedge clk) begin
    if (reset_edges == 3'd4) begin
      seen <= 1'b1;
    end
  end

  assign armed = seen;

endmodule
