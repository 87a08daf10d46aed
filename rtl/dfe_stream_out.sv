// DFE output stream port
module dfe_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Link from row 7
  input  logic        row_valid,
  input  logic        row_emit,
  input  logic [63:0] row_data,

  // AXI4-Stream output
  output logic [63:0] dfe_out_tdata,
  output logic        dfe_out_tvalid,
  input  logic        dfe_out_tready,

  // Sequencer and interrupt
  output logic        step_exit,
  output logic        overflow_event,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  output logic [31:0] cfg_rdata
);

  // The output register counts as one of the sixteen entries
  localparam int STORE_DEPTH = 15;

  localparam logic [9:0] DROP_COUNT_WORD = 10'h04C;

  logic        link_valid;
  logic        link_emit;
  logic [63:0] link_data;
  logic        push;
  logic        drop;
  logic        load;
  logic        pop;
  logic        full;
  logic        empty;
  logic [63:0] head_data;
  logic [31:0] drop_count;

  logic       cfg_valid_q;
  logic       cfg_write_q;
  logic [9:0] cfg_addr_q;

  // Register the link from row 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_emit <= row_emit;
    link_data <= row_data;
  end

  assign step_exit = link_valid;

  // Push emitted beats, drop them when all sixteen entries are taken
  assign push = link_valid && link_emit;
  assign drop = push && full;

  sync_fifo #(
    .WIDTH (64),
    .DEPTH (STORE_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (link_data),
    .pop       (pop),
    .head_data (head_data),
    .count     (),
    .empty     (empty),
    .full      (full)
  );

  // Load the output register on the pin's ready. The data flops take the
  // ready through a clock gate, so the pin drives one gate, not 64 enables.
  logic out_clk;

  assign load = !dfe_out_tvalid || dfe_out_tready;
  assign pop  = load && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfe_out_tvalid <= 1'b0;
    end else if (load) begin
      dfe_out_tvalid <= !empty;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dfe_out_tdata <= head_data;
  end

  // Register the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
  end

  // Count drops, saturating; a write clears the count. The saturation flag
  // is kept in its own flop to take the 32-bit compare off the enable.
  logic clear;
  logic saturated;

  assign clear = cfg_valid_q && cfg_write_q && (cfg_addr_q == DROP_COUNT_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      saturated  <= 1'b0;
    end else if (clear) begin
      drop_count <= {31'd0, drop};
      saturated  <= 1'b0;
    end else if (drop && !saturated) begin
      drop_count <= drop_count + 1'b1;
      saturated  <= (drop_count == 32'hFFFF_FFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= drop;
    end
  end

  // Read the drop count
  always_ff @(posedge clk) begin
    if (cfg_valid_q && !cfg_write_q && (cfg_addr_q == DROP_COUNT_WORD)) begin
      cfg_rdata <= drop_count;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
