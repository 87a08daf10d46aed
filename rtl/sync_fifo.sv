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
  logic [DEPTH-1:0]    read_select;
  logic                write_ok;
  logic                read_ok;

  assign empty    = (count == '0);
  assign full     = (count == COUNT_BITS'(DEPTH));
  assign write_ok = push && !full;
  assign read_ok  = pop && !empty;

  // Advance pointers and count. The pop can come late from a ready pin, so
  // the read side keeps a one-hot pointer, and both outcomes are formed first
  // so that the pop only selects between them.
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_taken;

  assign count_kept  = count + COUNT_BITS'(write_ok);
  assign count_taken = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      if (write_ok) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      read_select <= read_ok ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
      count       <= read_ok ? count_taken : count_kept;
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

  // Select the head entry
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
