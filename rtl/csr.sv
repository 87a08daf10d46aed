// Core-domain register access
module csr #(
  localparam int SOURCES = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Accesses from the bridge
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [9:0]              access_addr,
  input  logic [31:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata,
  output logic                    access_error,

  // Configuration bus down the spine
  output logic                    cfg_valid,
  output logic                    cfg_write,
  output logic [9:0]              cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic [SOURCES-1:0][31:0] cfg_rdata,

  // Program and load status
  input  logic                    busy,
  input  logic                    start_pending,
  input  logic                    load_active,
  input  logic [15:0]             bank_owner,
  output logic                    start_hold
);

  // Cycles from the issue register to the returned word: the middle stage,
  // the unit's input and read registers, then the two return stages.
  localparam int ROUND_TRIP = 5;

  // Cycles that the L1 port holds after a start, until the sequencer's
  // pending state has come back through the status pipeline.
  localparam int START_HOLD_CYCLES = 8;

  localparam logic [9:0] CTRL_WORD   = 10'h040;
  localparam logic [9:0] STATUS_WORD = 10'h041;
  localparam logic [9:0] OWNER_WORD  = 10'h046;

  logic        issue_valid;
  logic        issue_write;
  logic [9:0]  issue_addr;
  logic [31:0] issue_wdata;

  logic [ROUND_TRIP-1:0] in_flight;
  logic                  local_status;
  logic                  local_owner;
  logic                  protected_word;
  logic                  refused;
  logic                  start_write;
  logic [31:0]           gathered;
  logic [31:0]           middle_rdata;
  logic [31:0]           return_rdata;
  logic [3:0]            hold_count;

  // Refuse program and pattern writes while a program owns them
  assign protected_word = ((access_addr >= 10'h040) && (access_addr <= 10'h04B))
                       || ((access_addr >= 10'h100) && (access_addr <= 10'h16F));
  assign refused        = access_write && protected_word && (busy || start_pending || start_hold);
  assign start_write    = access_write && (access_addr == CTRL_WORD) && access_wdata[0];

  // Issue on the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= access_valid && !refused;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      issue_write <= access_write;
      issue_addr  <= access_addr;
      issue_wdata <= access_wdata;
    end
  end

  // Add the middle stage of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue_valid;
    end
  end

  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= issue_write;
    cfg_addr  <= issue_addr;
    cfg_wdata <= issue_wdata;
  end

  // Hold the L1 port across a start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
    end else if (access_valid && !refused && start_write) begin
      hold_count <= 4'(START_HOLD_CYCLES);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign start_hold = (hold_count != 4'd0);

  // Gather the returned words
  always_comb begin
    gathered = 32'd0;
    for (int i = 0; i < SOURCES; i++) begin
      gathered = gathered | cfg_rdata[i];
    end
  end

  always_ff @(posedge clk) begin
    middle_rdata <= gathered;
    return_rdata <= middle_rdata;
  end

  // Time the round trip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[ROUND_TRIP-2:0], issue_valid};
    end
  end

  assign local_status = !issue_write && (issue_addr == STATUS_WORD);
  assign local_owner  = !issue_write && (issue_addr == OWNER_WORD);

  // Complete refused accesses at once, others after the round trip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done  <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done  <= (access_valid && refused) || in_flight[ROUND_TRIP-1];
      access_error <= access_valid && refused;
    end
  end

  always_ff @(posedge clk) begin
    if (local_status) begin
      access_rdata <= {29'd0, load_active, start_pending, busy};
    end else if (local_owner) begin
      access_rdata <= {16'd0, bank_owner};
    end else begin
      access_rdata <= return_rdata;
    end
  end

endmodule
