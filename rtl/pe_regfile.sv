// Element register file
module pe_regfile #(
  parameter int RF_DEPTH = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_address_a,
  input  logic [3:0]  read_address_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b
);

  localparam int ADDRESS_BITS = (RF_DEPTH > 8) ? 4 : ((RF_DEPTH > 4) ? 3 : 2);
  localparam int SLOTS        = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS-1:0] write_index;
  logic [ADDRESS_BITS-1:0] read_index_a;
  logic [ADDRESS_BITS-1:0] read_index_b;

  assign write_index  = write_address[ADDRESS_BITS-1:0];
  assign read_index_a = read_address_a[ADDRESS_BITS-1:0];
  assign read_index_b = read_address_b[ADDRESS_BITS-1:0];

  // Store one gated entry per address
  // Slots past RF_DEPTH read as zero and take no writes.
  logic [31:0] slot [SLOTS];

  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    if (e < RF_DEPTH) begin : g_used
      logic        entry_clk;
      logic [31:0] entry;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (write_enable && (write_index == ADDRESS_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign slot[e] = entry;
    end else begin : g_unused
      assign slot[e] = '0;
    end
  end

  // Read both ports
  assign read_data_a = slot[read_index_a];
  assign read_data_b = slot[read_index_b];

endmodule
