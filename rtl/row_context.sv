// Row context memory and decode
module row_context
  import cgra_pkg::*;
(
  input  logic            clk,
  input  logic            port_rst_n,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            link_in_ctx_valid,
  input  logic [6:0]      link_in_ctx_addr,
  output logic            link_out_ctx_valid,
  output logic [6:0]      link_out_ctx_addr,

  input  logic            host_load,
  input  logic [6:0]      host_load_word,
  input  logic [63:0]     host_load_data,
  input  logic            host_read,
  input  logic [6:0]      host_read_word,
  output logic [63:0]     context_word,

  output logic [1:0]      bank_read,
  output logic [1:0]      bank_advance,
  output logic [53:0]     element_fields,

  input  logic            data_valid,
  output logic            result_valid,
  output logic [1:0][2:0] bank_write_op,
  output logic [2:0]      perm,
  output logic            emit
);

  localparam int ROW_FIELD_BITS = 64 - F_BANK0;

  // Step valid by edge, c to c+6 on the context side, c+7 to c+12 on the data side
  logic [6:0]  step_valid;
  logic [12:7] data_stage_valid;
  logic [6:0]  step_address;

  // Register the step address at the tile edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      step_valid[0] <= 1'b0;
    end else begin
      step_valid[0] <= link_in_ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_address <= link_in_ctx_addr;
  end

  // Choose the memory access, the step's read ahead of the host
  logic       step_read;
  logic       access;
  logic       access_write;
  logic [6:0] access_address;

  assign step_read      = step_valid[0];
  assign access         = step_read || host_load || host_read;
  assign access_write   = host_load && !step_read;
  assign access_address = step_read ? step_address : (host_load ? host_load_word : host_read_word);

  // Load the input registers beside the memory
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_data;
  logic        address_clk;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    memory_address <= access_address;
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (access_write),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    memory_data <= host_load_data;
  end

  // Read the context memory
  logic [63:0] read_data;

  sram_128x64 u_memory (
    .clk         (clk),
    .test_enable (scan_en),
    .chip_enable (memory_enable),
    .write_enable(memory_write),
    .address     (memory_address),
    .write_data  (memory_data),
    .read_data   (read_data)
  );

  // Register the word after every read
  logic read_done;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    context_word <= read_data;
  end

  // Carry the step valid down the context side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid[6:1] <= '0;
    end else begin
      step_valid[6:1] <= step_valid[5:0];
    end
  end

  // Decode the bank reads next to the address generators
  logic [1:0][2:0] word_bank_op;

  assign word_bank_op[0] = context_word[F_BANK0 +: 3];
  assign word_bank_op[1] = context_word[F_BANK1 +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read    <= '0;
      bank_advance <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_read[k]    <= step_valid[3] && (word_bank_op[k] == BANK_READ || word_bank_op[k] == BANK_READ_HOLD);
        bank_advance[k] <= step_valid[3] && (word_bank_op[k] == BANK_READ);
      end
    end
  end

  // Stage the element fields and row fields by step, c+4 to c+7
  logic [7:3][53:0]               element_stage;
  logic [7:3][ROW_FIELD_BITS-1:0] row_stage;
  logic [7:4]                     stage_clk;

  assign element_stage[3] = context_word[2*PE_FIELD_BITS-1:0];
  assign row_stage[3]     = context_word[63:F_BANK0];

  for (genvar s = 4; s <= 7; s++) begin : g_context_stage
    logic [53:0]               element;
    logic [ROW_FIELD_BITS-1:0] row;

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (step_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      element <= element_stage[s-1];
      row     <= row_stage[s-1];
    end

    assign element_stage[s] = element;
    assign row_stage[s]     = row;
  end

  assign element_fields = element_stage[7];

  // Pass the step address on, loaded at c+5
  logic [6:0] address_stage2;
  logic [6:0] address_stage3;
  logic [6:0] address_stage4;

  always_ff @(posedge clk) begin
    address_stage2 <= memory_address;
    address_stage3 <= address_stage2;
  end

  always_ff @(posedge stage_clk[4]) begin
    address_stage4 <= address_stage3;
  end

  always_ff @(posedge stage_clk[5]) begin
    link_out_ctx_addr <= address_stage4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_out_ctx_valid <= 1'b0;
    end else begin
      link_out_ctx_valid <= step_valid[4];
    end
  end

  // Stage the row fields on the data side, c+8 to c+12
  logic [12:7][ROW_FIELD_BITS-1:0] result_stage;

  assign data_stage_valid[7] = data_valid;
  assign result_stage[7]     = row_stage[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_stage_valid[12:8] <= '0;
    end else begin
      data_stage_valid[12:8] <= data_stage_valid[11:7];
    end
  end

  for (genvar s = 8; s <= 12; s++) begin : g_result_stage
    logic                      result_clk;
    logic [ROW_FIELD_BITS-1:0] row;

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (data_stage_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      row <= result_stage[s-1];
    end

    assign result_stage[s] = row;
  end

  assign result_valid     = data_stage_valid[12];
  assign bank_write_op[0] = result_stage[12][F_BANK0-F_BANK0 +: 3];
  assign bank_write_op[1] = result_stage[12][F_BANK1-F_BANK0 +: 3];
  assign perm             = result_stage[12][F_PERM-F_BANK0 +: 3];
  assign emit             = result_stage[12][F_EMIT-F_BANK0];

  // Arm the checks once a reset has been seen
  logic checks_armed;

  reset_observer u_checks_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Check that the host never meets a step at the memory
  context_host_idle: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(step_read && (host_load || host_read)));

  // Check that the data follows its address by the context lead
  context_lead_step: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) step_valid[6] |=> data_valid);
  context_lead_bubble: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !step_valid[6] |=> !data_valid);

endmodule
