// Lane-permute unit
module lane_permute #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Link from row UNIT
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_perm,
  input  logic        in_ctx_valid,
  input  logic [6:0]  in_ctx_addr,

  // Link to row UNIT+1
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_ctx_valid,
  output logic [6:0]  out_ctx_addr,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  localparam int STAGES   = 5;
  localparam int SWITCHES = 4;

  // Word address of the unit's first pattern register
  localparam logic [5:0] UNIT_BLOCK = 6'(16 + UNIT);

  logic        link_valid;
  logic [63:0] link_data;
  logic [2:0]  link_perm;
  logic        link_ctx_valid;
  logic [6:0]  link_ctx_addr;

  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  logic [39:0] pattern_table [8];
  logic [39:0] pattern;
  logic [63:0] permuted;

  // Register the link from the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid     <= 1'b0;
      link_ctx_valid <= 1'b0;
    end else begin
      link_valid     <= in_valid;
      link_ctx_valid <= in_ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data     <= in_data;
    link_perm     <= in_perm;
    link_ctx_addr <= in_ctx_addr;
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
    cfg_wdata_q <= cfg_wdata;
  end

  // Decode the pattern register
  logic       cfg_hit;
  logic [2:0] cfg_entry;
  logic       cfg_high;

  assign cfg_hit   = cfg_valid_q && (cfg_addr_q[9:4] == UNIT_BLOCK);
  assign cfg_entry = cfg_addr_q[3:1];
  assign cfg_high  = cfg_addr_q[0];

  // Write pattern halves behind their own clock gates
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_bits;
    logic [7:0]  high_bits;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || (cfg_hit && cfg_write_q && (cfg_entry == 3'(e)) && !cfg_high)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (!rst_n || (cfg_hit && cfg_write_q && (cfg_entry == 3'(e)) && cfg_high)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_bits <= rst_n ? cfg_wdata_q : 32'd0;
    end

    always_ff @(posedge high_clk) begin
      high_bits <= rst_n ? cfg_wdata_q[7:0] : 8'd0;
    end

    assign pattern_table[e] = {high_bits, low_bits};
  end

  // Read a pattern half
  always_ff @(posedge clk) begin
    if (cfg_hit && !cfg_write_q) begin
      cfg_rdata <= cfg_high ? {24'd0, pattern_table[cfg_entry][39:32]} : pattern_table[cfg_entry][31:0];
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  // Look up the sending row's pattern
  assign pattern = pattern_table[link_perm];

  // Route bytes through the Benes network
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int PAIR_BIT = (s == 2) ? 0 : ((s == 1 || s == 3) ? 1 : 2);

    logic [63:0] stage_in;
    logic [63:0] stage_out;

    if (s == 0) begin : g_first
      assign stage_in = link_data;
    end else begin : g_next
      assign stage_in = g_stage[s-1].stage_out;
    end

    for (genvar k = 0; k < SWITCHES; k++) begin : g_switch
      localparam int LANE_P = ((k >> PAIR_BIT) << (PAIR_BIT + 1)) | (k & ((1 << PAIR_BIT) - 1));
      localparam int LANE_Q = LANE_P | (1 << PAIR_BIT);

      logic [1:0] setting;
      logic [7:0] byte_p;
      logic [7:0] byte_q;

      assign setting = pattern[2*(SWITCHES*s + k) +: 2];
      assign byte_p  = stage_in[8*LANE_P +: 8];
      assign byte_q  = stage_in[8*LANE_Q +: 8];

      // Straight, cross, broadcast p, broadcast q
      assign stage_out[8*LANE_P +: 8] = setting[0] ? byte_q : byte_p;
      assign stage_out[8*LANE_Q +: 8] = (setting[0] ^ setting[1]) ? byte_p : byte_q;
    end
  end

  assign permuted = g_stage[STAGES-1].stage_out;

  // Register the permuted beat for the next row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_ctx_valid <= 1'b0;
    end else begin
      out_valid     <= link_valid;
      out_ctx_valid <= link_ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data     <= permuted;
    out_ctx_addr <= link_ctx_addr;
  end

endmodule
