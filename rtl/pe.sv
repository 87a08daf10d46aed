// Processing element
module pe
  import cgra_pkg::*;
#(
  parameter int RF_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [3:0]  in_op,
  input  logic [1:0]  in_lane,
  input  logic [1:0]  in_acc,
  input  logic        in_rf_we,
  input  logic [3:0]  in_rf_wa,
  input  logic [4:0]  cfg_rshift,
  input  logic [2:0]  cfg_shuffle,
  input  logic [3:0]  rf_ra,
  input  logic [3:0]  rf_rb,
  output logic [31:0] rf_rdata_a,
  output logic [31:0] rf_rdata_b,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // Step valid through the stages
  logic op_valid;
  logic m1_valid;
  logic m2_valid;
  logic ac_valid;
  logic rs_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      ac_valid <= 1'b0;
      rs_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
      m1_valid <= op_valid;
      m2_valid <= m1_valid;
      ac_valid <= m2_valid;
      rs_valid <= ac_valid;
    end
  end

  // OP: operand registers
  // The multiplier and the ALU keep their own operand registers, each loaded
  // only for its own steps.
  logic [3:0][8:0]      direct_a;
  logic [3:0][8:0]      routed_a;
  logic [3:0][4:0][2:0] digit_b;
  logic [15:0]          negate;
  logic                 in_multiply;

  pe_operands u_operands (
    .operand_a(in_a),
    .operand_b(in_b),
    .lane     (in_lane),
    .op       (in_op),
    .direct_a (direct_a),
    .routed_a (routed_a),
    .digit_b  (digit_b),
    .negate   (negate)
  );

  assign in_multiply = (in_op >= OP_MUL);

  logic                 op_control_clk;
  logic                 op_multiplier_clk;
  logic                 op_alu_clk;
  logic [31:0]          op_a;
  logic [31:0]          op_b;
  logic [3:0][8:0]      op_direct_a;
  logic [3:0][8:0]      op_routed_a;
  logic [3:0][4:0][2:0] op_digit_b;
  logic [15:0]          op_negate;
  logic [3:0]           op_code;
  logic [1:0]           op_lane;
  logic [1:0]           op_acc;
  logic                 op_rf_we;
  logic [3:0]           op_rf_wa;
  logic                 op_multiply;

  clock_gate u_op_control_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (op_control_clk)
  );

  clock_gate u_op_multiplier_gate (
    .clk        (clk),
    .enable     (in_valid & in_multiply),
    .test_enable(scan_en),
    .gated_clk  (op_multiplier_clk)
  );

  clock_gate u_op_alu_gate (
    .clk        (clk),
    .enable     (in_valid & ~in_multiply),
    .test_enable(scan_en),
    .gated_clk  (op_alu_clk)
  );

  always_ff @(posedge op_control_clk) begin
    op_code     <= in_op;
    op_lane     <= in_lane;
    op_acc      <= in_acc;
    op_rf_we    <= in_rf_we;
    op_rf_wa    <= in_rf_wa;
    op_multiply <= in_multiply;
  end

  always_ff @(posedge op_multiplier_clk) begin
    op_direct_a <= direct_a;
    op_routed_a <= routed_a;
    op_digit_b  <= digit_b;
    op_negate   <= negate;
  end

  always_ff @(posedge op_alu_clk) begin
    op_a <= in_a;
    op_b <= in_b;
  end

  // M1: byte tiles or the ALU
  logic [15:0][16:0] tile;
  logic [31:0]       alu_result;

  pe_multiplier u_multiplier (
    .direct_a(op_direct_a),
    .routed_a(op_routed_a),
    .digit_b (op_digit_b),
    .negate  (op_negate),
    .tile    (tile)
  );

  pe_alu u_alu (
    .operand_a(op_a),
    .operand_b(op_b),
    .lane     (op_lane),
    .op       (op_code),
    .result   (alu_result)
  );

  logic              m1_control_clk;
  logic              m1_tile_clk;
  logic              m1_alu_clk;
  logic [15:0][16:0] m1_tile;
  logic [31:0]       m1_alu;
  logic [1:0]        m1_lane;
  logic [1:0]        m1_acc;
  logic              m1_rf_we;
  logic [3:0]        m1_rf_wa;
  logic              m1_multiply;

  clock_gate u_m1_control_gate (
    .clk        (clk),
    .enable     (op_valid),
    .test_enable(scan_en),
    .gated_clk  (m1_control_clk)
  );

  clock_gate u_m1_tile_gate (
    .clk        (clk),
    .enable     (op_valid & op_multiply),
    .test_enable(scan_en),
    .gated_clk  (m1_tile_clk)
  );

  clock_gate u_m1_alu_gate (
    .clk        (clk),
    .enable     (op_valid & ~op_multiply),
    .test_enable(scan_en),
    .gated_clk  (m1_alu_clk)
  );

  always_ff @(posedge m1_control_clk) begin
    m1_lane     <= op_lane;
    m1_acc      <= op_acc;
    m1_rf_we    <= op_rf_we;
    m1_rf_wa    <= op_rf_wa;
    m1_multiply <= op_multiply;
  end

  always_ff @(posedge m1_tile_clk) begin
    m1_tile <= tile;
  end

  always_ff @(posedge m1_alu_clk) begin
    m1_alu <= alu_result;
  end

  // M2: product lanes
  logic [79:0] product;

  pe_product_adder u_product_adder (
    .tile   (m1_tile),
    .lane   (m1_lane),
    .product(product)
  );

  logic        m2_control_clk;
  logic        m2_product_clk;
  logic        m2_alu_clk;
  logic [79:0] m2_product;
  logic [31:0] m2_alu;
  logic [1:0]  m2_lane;
  logic [1:0]  m2_acc;
  logic        m2_rf_we;
  logic [3:0]  m2_rf_wa;
  logic        m2_multiply;

  clock_gate u_m2_control_gate (
    .clk        (clk),
    .enable     (m1_valid),
    .test_enable(scan_en),
    .gated_clk  (m2_control_clk)
  );

  clock_gate u_m2_product_gate (
    .clk        (clk),
    .enable     (m1_valid & m1_multiply),
    .test_enable(scan_en),
    .gated_clk  (m2_product_clk)
  );

  clock_gate u_m2_alu_gate (
    .clk        (clk),
    .enable     (m1_valid & ~m1_multiply),
    .test_enable(scan_en),
    .gated_clk  (m2_alu_clk)
  );

  always_ff @(posedge m2_control_clk) begin
    m2_lane     <= m1_lane;
    m2_acc      <= m1_acc;
    m2_rf_we    <= m1_rf_we;
    m2_rf_wa    <= m1_rf_wa;
    m2_multiply <= m1_multiply;
  end

  always_ff @(posedge m2_product_clk) begin
    m2_product <= product;
  end

  always_ff @(posedge m2_alu_clk) begin
    m2_alu <= m1_alu;
  end

  // AC: accumulate or pass the ALU result
  logic [79:0] acc_value;

  pe_accumulator u_accumulator (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m2_valid & m2_multiply),
    .acc_mode(m2_acc),
    .lane    (m2_lane),
    .product (m2_product),
    .value   (acc_value)
  );

  logic        ac_clk;
  logic [79:0] ac_value;
  logic [1:0]  ac_lane;
  logic        ac_rf_we;
  logic [3:0]  ac_rf_wa;
  logic        ac_multiply;

  clock_gate u_ac_gate (
    .clk        (clk),
    .enable     (m2_valid),
    .test_enable(scan_en),
    .gated_clk  (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    ac_value    <= m2_multiply ? acc_value : {48'd0, m2_alu};
    ac_lane     <= m2_lane;
    ac_rf_we    <= m2_rf_we;
    ac_rf_wa    <= m2_rf_wa;
    ac_multiply <= m2_multiply;
  end

  // RS: read-out into the result register
  logic [31:0] readout;

  pe_readout u_readout (
    .value   (ac_value),
    .multiply(ac_multiply),
    .lane    (ac_lane),
    .rshift  (cfg_rshift),
    .shuffle (cfg_shuffle),
    .result  (readout)
  );

  logic        rs_clk;
  logic [31:0] rs_result;
  logic        rs_rf_we;
  logic [3:0]  rs_rf_wa;

  clock_gate u_rs_gate (
    .clk        (clk),
    .enable     (ac_valid),
    .test_enable(scan_en),
    .gated_clk  (rs_clk)
  );

  always_ff @(posedge rs_clk) begin
    rs_result <= readout;
    rs_rf_we  <= ac_rf_we;
    rs_rf_wa  <= ac_rf_wa;
  end

  assign out_valid  = rs_valid;
  assign out_result = rs_result;

  // Register file, written one edge after the result register
  pe_regfile #(
    .RF_DEPTH(RF_DEPTH)
  ) u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (rs_valid & rs_rf_we),
    .write_address (rs_rf_wa),
    .write_data    (rs_result),
    .read_address_a(rf_ra),
    .read_address_b(rf_rb),
    .read_data_a   (rf_rdata_a),
    .read_data_b   (rf_rdata_b)
  );

endmodule
