// Register pipeline
module delay_line #(
  parameter int   WIDTH  = 1,
  parameter int   STAGES = 2,
  parameter logic RESET  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage [STAGES];

  // Shift one stage per cycle
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [WIDTH-1:0] previous;

    if (i == 0) begin : g_first
      assign previous = in_data;
    end else begin : g_next
      assign previous = stage[i-1];
    end

    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage[i] <= '0;
        end else begin
          stage[i] <= previous;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage[i] <= previous;
      end
    end
  end

  assign out_data = stage[STAGES-1];

endmodule
