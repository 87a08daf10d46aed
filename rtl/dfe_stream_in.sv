// DFE input stream port
module dfe_stream_in #(
  localparam int DEPTH      = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // AXI4-Stream input
  input  logic [63:0]           dfe_in_tdata,
  input  logic                  dfe_in_tvalid,
  output logic                  dfe_in_tready,

  // Beats for row 0
  output logic [COUNT_BITS-1:0] beat_count,
  output logic [63:0]           head_data,
  input  logic                  pop
);

  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        take;
  logic        full;
  logic        empty;

  logic [COUNT_BITS-1:0] count_next;

  // Register the port next to the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= dfe_in_tvalid;
      port_ready <= dfe_in_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= dfe_in_tdata;
  end

  assign take = port_valid && port_ready;

  sync_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (take),
    .push_data (port_data),
    .pop       (pop),
    .head_data (head_data),
    .count     (beat_count),
    .empty     (empty),
    .full      (full)
  );

  // Offer a slot only if the beat that may be taken now also fits.
  // The pin's tvalid is not looked at, so a ready edge counts as a beat.
  assign count_next = beat_count + COUNT_BITS'(take && !full) - COUNT_BITS'(pop && !empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfe_in_tready <= 1'b0;
    end else begin
      dfe_in_tready <= (COUNT_BITS'(count_next) + COUNT_BITS'(dfe_in_tready)) < COUNT_BITS'(DEPTH);
    end
  end

endmodule
