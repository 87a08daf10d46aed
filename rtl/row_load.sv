// Row load and read-back unit
module row_load
  import cgra_pkg::*;
(
  input  logic            clk,
  input  logic            port_rst_n,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            ld_valid,
  input  logic [9:0]      ld_addr,
  input  logic [63:0]     ld_data,
  input  logic            rb_req_valid,
  input  logic [9:0]      rb_req_addr,
  output logic            rb_valid,
  output logic [63:0]     rb_data,

  output logic [2:0]      load_select,
  output logic [7:0]      load_word,
  output logic [63:0]     load_data,
  output logic [2:0]      read_select,
  output logic [7:0]      read_word,
  input  logic [63:0]     bank0_word,
  input  logic [63:0]     bank1_word,
  input  logic [63:0]     context_word,

  output logic [1:0][7:0] agu_base,
  output logic [1:0][7:0] agu_stride,
  output logic [1:0][8:0] agu_length,
  output logic [1:0]      agu_hold,
  output logic [1:0]      agu_restart,
  output logic [1:0][4:0] pe_rshift,
  output logic [1:0][2:0] pe_shuffle
);

  logic        load_valid;
  logic [9:0]  load_address;
  logic        request_valid;
  logic [9:0]  request_address;

  // Register the load bus and the read-back request
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      load_valid    <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      load_valid    <= ld_valid;
      request_valid <= rb_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_address    <= ld_addr;
    load_data       <= ld_data;
    request_address <= rb_req_addr;
  end

  // Route memory accesses by target
  assign load_select[0] = load_valid && (load_address[9:8] == TGT_BANK0);
  assign load_select[1] = load_valid && (load_address[9:8] == TGT_BANK1);
  assign load_select[2] = load_valid && (load_address[9:8] == TGT_CTX);
  assign load_word = load_address[7:0];

  assign read_select[0] = request_valid && (request_address[9:8] == TGT_BANK0);
  assign read_select[1] = request_valid && (request_address[9:8] == TGT_BANK1);
  assign read_select[2] = request_valid && (request_address[9:8] == TGT_CTX);
  assign read_word = request_address[7:0];

  // Write the tile registers
  logic       register_write;
  logic [1:0] register_index;

  assign register_write = load_valid && (load_address[9:8] == TGT_REGS) && (load_address[7:2] == 6'd0);
  assign register_index = load_address[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agu_base   <= '0;
      agu_stride <= '0;
      agu_length <= '0;
      agu_hold   <= '0;
      pe_rshift  <= '0;
      pe_shuffle <= '0;
    end else if (register_write) begin
      case (register_index)
        2'd0: begin
          agu_base[0]   <= load_data[7:0];
          agu_stride[0] <= load_data[15:8];
          agu_length[0] <= load_data[24:16];
          agu_hold[0]   <= load_data[25];
        end
        2'd1: begin
          agu_base[1]   <= load_data[7:0];
          agu_stride[1] <= load_data[15:8];
          agu_length[1] <= load_data[24:16];
          agu_hold[1]   <= load_data[25];
        end
        2'd2: begin
          pe_rshift[0]  <= load_data[4:0];
          pe_shuffle[0] <= load_data[10:8];
        end
        default: begin
          pe_rshift[1]  <= load_data[4:0];
          pe_shuffle[1] <= load_data[10:8];
        end
      endcase
    end
  end

  assign agu_restart[0] = register_write && (register_index == 2'd0);
  assign agu_restart[1] = register_write && (register_index == 2'd1);

  // Stage the read-back request alongside the memory read
  logic [3:1]      read_valid;
  logic [3:1][1:0] read_target;
  logic [3:1][1:0] read_index;
  logic [3:1]      read_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:1], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_target   <= {read_target[2:1], request_address[9:8]};
    read_index    <= {read_index[2:1], request_address[1:0]};
    read_in_range <= {read_in_range[2:1], request_address[7:2] == 6'd0};
  end

  // Read the tile registers in the answer cycle
  logic [63:0] register_word;

  always_comb begin
    register_word = '0;
    if (read_in_range[3]) begin
      case (read_index[3])
        2'd0:    register_word[25:0] = {agu_hold[0], agu_length[0], agu_stride[0], agu_base[0]};
        2'd1:    register_word[25:0] = {agu_hold[1], agu_length[1], agu_stride[1], agu_base[1]};
        2'd2:    register_word[10:0] = {pe_shuffle[0], 3'b000, pe_rshift[0]};
        default: register_word[10:0] = {pe_shuffle[1], 3'b000, pe_rshift[1]};
      endcase
    end
  end

  // Answer four edges after the request register
  logic rb_clk;

  clock_gate u_rb_gate (
    .clk        (clk),
    .enable     (read_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (rb_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= read_valid[3];
    end
  end

  always_ff @(posedge rb_clk) begin
    case (read_target[3])
      TGT_BANK0: rb_data <= bank0_word;
      TGT_BANK1: rb_data <= bank1_word;
      TGT_CTX:   rb_data <= context_word;
      default:   rb_data <= register_word;
    endcase
  end

  // Arm the checks once a reset has been seen
  logic checks_armed;

  reset_observer u_checks_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Check that a load and a read-back never meet at one memory
  load_read_exclusive: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (load_select & read_select) == 3'b000);

endmodule
