// Crosstrees-CGRA row tile
module cgra_row
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  input  logic        link_in_ctx_valid,
  input  logic [6:0]  link_in_ctx_addr,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  output logic [2:0]  link_out_perm,
  output logic        link_out_emit,
  output logic        link_out_ctx_valid,
  output logic [6:0]  link_out_ctx_addr,

  input  logic        ld_valid,
  input  logic [9:0]  ld_addr,
  input  logic [63:0] ld_data,
  input  logic        rb_req_valid,
  input  logic [9:0]  rb_req_addr,
  output logic        rb_valid,
  output logic [63:0] rb_data,

  input  logic        scan_en,
  // Chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Register the tile reset
  // The input registers reset on rst_n at the port and the logic behind them one
  // edge later, so a request in the first cycle after reset is still taken.
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Arm the checks once a reset has been seen
  logic checks_armed;

  reset_observer u_checks_reset (
    .clk  (clk),
    .rst_n(tile_rst_n),
    .armed(checks_armed)
  );

  // Register the link data at the tile edge (c+7)
  logic        link_valid;
  logic [63:0] link_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_word <= link_in_data;
  end

  // Load bus, read-back and tile registers
  logic [2:0]       load_select;
  logic [7:0]       load_word;
  logic [63:0]      load_data;
  logic [2:0]       read_select;
  logic [7:0]       read_word;
  logic [1:0][63:0] bank_word;
  logic [63:0]      context_word;
  logic [1:0][7:0]  agu_base;
  logic [1:0][7:0]  agu_stride;
  logic [1:0][8:0]  agu_length;
  logic [1:0]       agu_hold;
  logic [1:0]       agu_restart;
  logic [1:0][4:0]  pe_rshift;
  logic [1:0][2:0]  pe_shuffle;

  row_load u_load (
    .clk         (clk),
    .port_rst_n  (rst_n),
    .rst_n       (tile_rst_n),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .rb_req_valid(rb_req_valid),
    .rb_req_addr (rb_req_addr),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .load_select (load_select),
    .load_word   (load_word),
    .load_data   (load_data),
    .read_select (read_select),
    .read_word   (read_word),
    .bank0_word  (bank_word[0]),
    .bank1_word  (bank_word[1]),
    .context_word(context_word),
    .agu_base    (agu_base),
    .agu_stride  (agu_stride),
    .agu_length  (agu_length),
    .agu_hold    (agu_hold),
    .agu_restart (agu_restart),
    .pe_rshift   (pe_rshift),
    .pe_shuffle  (pe_shuffle)
  );

  // Context memory and decoded controls
  logic [1:0]       bank_read;
  logic [1:0]       bank_advance;
  logic [53:0]      element_fields;
  logic             result_valid;
  logic [1:0][2:0]  bank_write_op;

  row_context u_context (
    .clk               (clk),
    .port_rst_n        (rst_n),
    .rst_n             (tile_rst_n),
    .scan_en           (scan_en),
    .link_in_ctx_valid (link_in_ctx_valid),
    .link_in_ctx_addr  (link_in_ctx_addr),
    .link_out_ctx_valid(link_out_ctx_valid),
    .link_out_ctx_addr (link_out_ctx_addr),
    .host_load         (load_select[2]),
    .host_load_word    (load_word[6:0]),
    .host_load_data    (load_data),
    .host_read         (read_select[2]),
    .host_read_word    (read_word[6:0]),
    .context_word      (context_word),
    .bank_read         (bank_read),
    .bank_advance      (bank_advance),
    .element_fields    (element_fields),
    .data_valid        (link_valid),
    .result_valid      (result_valid),
    .bank_write_op     (bank_write_op),
    .perm              (link_out_perm),
    .emit              (link_out_emit)
  );

  // Sample banks
  logic [1:0][31:0] result;

  assign result[0] = link_out_data[31:0];
  assign result[1] = link_out_data[63:32];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    // Decode the bank operation at result time (c+12)
    logic array_write;
    logic array_pack;
    logic array_access;
    logic host_access;

    assign array_write = result_valid && (bank_write_op[k] == BANK_WRITE || bank_write_op[k] == BANK_WRITE_PACK0 || bank_write_op[k] == BANK_WRITE_PACK1);
    assign array_pack = result_valid && (bank_write_op[k] == BANK_PACK0 || bank_write_op[k] == BANK_PACK1);
    assign array_access = bank_read[k] || array_write;
    assign host_access = load_select[k] || read_select[k];

    // Step the address generator on every array access that advances
    logic [7:0] agu_address;

    bank_agu u_agu (
      .clk    (clk),
      .rst_n  (tile_rst_n),
      .base   (agu_base[k]),
      .stride (agu_stride[k]),
      .length (agu_length[k]),
      .restart(agu_restart[k]),
      .hold   (agu_hold[k]),
      .advance(bank_advance[k] || array_write),
      .address(agu_address)
    );

    // Collect one result for a later packed write
    logic [31:0] pack_word;
    logic        pack_clk;

    clock_gate u_pack_gate (
      .clk        (clk),
      .enable     (array_pack),
      .test_enable(scan_en),
      .gated_clk  (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      pack_word <= (bank_write_op[k] == BANK_PACK1) ? result[1] : result[0];
    end

    // Form the array's write word
    logic [63:0] array_data;

    always_comb begin
      case (bank_write_op[k])
        BANK_WRITE_PACK0: array_data = {result[0], pack_word};
        BANK_WRITE_PACK1: array_data = {result[1], pack_word};
        default:          array_data = {result[1], result[0]};
      endcase
    end

    // Load the input registers beside the bank, the array ahead of the host
    logic        access;
    logic        access_write;
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [63:0] memory_data;
    logic        address_clk;
    logic        data_clk;

    assign access       = array_access || host_access;
    assign access_write = array_write || (load_select[k] && !array_access);

    always_ff @(posedge clk) begin
      if (!tile_rst_n) begin
        memory_enable <= 1'b0;
        memory_write  <= 1'b0;
      end else begin
        memory_enable <= access;
        memory_write  <= access_write;
      end
    end

    clock_gate u_address_gate (
      .clk        (clk),
      .enable     (access),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (array_access) begin
        memory_address <= agu_address;
      end else if (load_select[k]) begin
        memory_address <= load_word;
      end else begin
        memory_address <= read_word;
      end
    end

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (access_write),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      memory_data <= array_write ? array_data : load_data;
    end

    // Read or write the bank (c+6 for a read)
    logic [63:0] read_data;

    sram_256x64 u_memory (
      .clk         (clk),
      .test_enable (scan_en),
      .chip_enable (memory_enable),
      .write_enable(memory_write),
      .address     (memory_address),
      .write_data  (memory_data),
      .read_data   (read_data)
    );

    // Register the word after every read (c+7)
    logic read_done;
    logic word_clk;

    always_ff @(posedge clk) begin
      if (!tile_rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= memory_enable && !memory_write;
      end
    end

    clock_gate u_word_gate (
      .clk        (clk),
      .enable     (read_done),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bank_word[k] <= read_data;
    end

    // Check that the host and the array never meet at the bank
    bank_host_exclusive: assert property (@(posedge clk) disable iff (!checks_armed || tile_rst_n !== 1'b1) !(array_access && host_access));

    // Check that the array never reads and writes one bank in a cycle
    bank_array_exclusive: assert property (@(posedge clk) disable iff (!checks_armed || tile_rst_n !== 1'b1) !(bank_read[k] && array_write));
  end

  // Select the operands
  logic [1:0][26:0] fields;
  logic [1:0][31:0] operand_a;
  logic [1:0][31:0] operand_b;
  logic [1:0][31:0] rf_a;
  logic [1:0][31:0] rf_b;

  assign fields[0] = element_fields[PE_FIELD_BITS-1:0];
  assign fields[1] = element_fields[2*PE_FIELD_BITS-1:PE_FIELD_BITS];

  row_switchbox u_switchbox (
    .link_word (link_word),
    .bank0_word(bank_word[0]),
    .bank1_word(bank_word[1]),
    .pe0_rf_a  (rf_a[0]),
    .pe0_rf_b  (rf_b[0]),
    .pe1_rf_a  (rf_a[1]),
    .pe1_rf_b  (rf_b[1]),
    .pe0_src_a (fields[0][F_SRC_A +: 3]),
    .pe0_src_b (fields[0][F_SRC_B +: 3]),
    .pe1_src_a (fields[1][F_SRC_A +: 3]),
    .pe1_src_b (fields[1][F_SRC_B +: 3]),
    .pe0_a     (operand_a[0]),
    .pe0_b     (operand_b[0]),
    .pe1_a     (operand_a[1]),
    .pe1_b     (operand_b[1])
  );

  // Processing elements, operands at c+8 and results at c+12
  logic [1:0] element_valid;

  pe u_pe0 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .in_valid   (link_valid),
    .in_a       (operand_a[0]),
    .in_b       (operand_b[0]),
    .in_op      (fields[0][F_OP +: 4]),
    .in_lane    (fields[0][F_LANE +: 2]),
    .in_acc     (fields[0][F_ACC +: 2]),
    .in_rf_we   (fields[0][F_RF_WE]),
    .in_rf_wa   (fields[0][F_RF_WA +: 4]),
    .cfg_rshift (pe_rshift[0]),
    .cfg_shuffle(pe_shuffle[0]),
    .rf_ra      (fields[0][F_RF_RA +: 4]),
    .rf_rb      (fields[0][F_RF_RB +: 4]),
    .rf_rdata_a (rf_a[0]),
    .rf_rdata_b (rf_b[0]),
    .out_valid  (element_valid[0]),
    .out_result (link_out_data[31:0])
  );

  pe u_pe1 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .in_valid   (link_valid),
    .in_a       (operand_a[1]),
    .in_b       (operand_b[1]),
    .in_op      (fields[1][F_OP +: 4]),
    .in_lane    (fields[1][F_LANE +: 2]),
    .in_acc     (fields[1][F_ACC +: 2]),
    .in_rf_we   (fields[1][F_RF_WE]),
    .in_rf_wa   (fields[1][F_RF_WA +: 4]),
    .cfg_rshift (pe_rshift[1]),
    .cfg_shuffle(pe_shuffle[1]),
    .rf_ra      (fields[1][F_RF_RA +: 4]),
    .rf_rb      (fields[1][F_RF_RB +: 4]),
    .rf_rdata_a (rf_a[1]),
    .rf_rdata_b (rf_b[1]),
    .out_valid  (element_valid[1]),
    .out_result (link_out_data[63:32])
  );

  // Drive the link output beside the results
  assign link_out_valid = result_valid;

  // Check that both elements finish with the tile's staged step
  element_aligned: assert property (@(posedge clk) disable iff (!checks_armed || tile_rst_n !== 1'b1) element_valid == {2{result_valid}});

  assign scan_out = 4'b0000;

endmodule
