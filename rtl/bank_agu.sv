// Sample bank address generator
module bank_agu (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] base,
  input  logic [7:0] stride,
  input  logic [8:0] length,
  input  logic       restart,
  input  logic       hold,
  input  logic       advance,
  output logic [7:0] address
);

  logic [8:0]  offset;
  logic [8:0]  sum;
  logic [8:0]  offset_next;
  // Bit 9 of the wrapped offset is dropped, because the offset keeps 9 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // Step the offset and wrap it at the length
  // Both candidates are formed side by side, and the sign of the wrapped one
  // selects, to keep the compare out of the offset loop.
  assign sum = offset + {1'b0, stride};
  assign difference = {2'b00, offset} + {3'b000, stride} - {2'b00, length};
  assign offset_next = difference[10] ? sum : difference[8:0];

  // Hold the offset, cleared by reset and by a register write
  // With hold set, a step that would wrap leaves the offset where it is.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      offset <= '0;
    end else if (advance && (difference[10] || !hold)) begin
      offset <= offset_next;
    end
  end

  assign address = base + offset[7:0];

endmodule
