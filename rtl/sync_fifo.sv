// Synchronous FIFO
module sync_fifo #(
  parameter int  WIDTH = 64,
  parameter int  DEPTH = 16,
  localparam int PTR_BITS   = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count,
  output logic                  empty,
  output logic                  full
);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                write_ok;
  logic                read_ok;

  assign empty    = (count == '0);
  assign full     = (count == COUNT_BITS'(DEPTH));
  assign write_ok = push && !full;
  assign read_ok  = pop && !empty;

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (write_ok) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (read_ok) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(write_ok) - COUNT_BITS'(read_ok);
    end
  end

  // Store entries behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_ok && (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  assign head_data = entry[read_ptr];

endmodule
