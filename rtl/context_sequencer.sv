// Context sequencer
module context_sequencer
  import cgra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // DFE input FIFO
  input  logic [4:0]  in_count,
  input  logic [63:0] in_head,
  output logic        in_pop,

  // Steps leaving row 7, requests in flight on the load bus
  input  logic        step_exit,
  input  logic        load_drained,

  // Link to row 0
  output logic        row_ctx_valid,
  output logic [6:0]  row_ctx_addr,
  output logic        row_valid,
  output logic [63:0] row_data,

  // Status and interrupt
  output logic        busy,
  output logic        start_pending,
  output logic [15:0] bank_owner,
  output logic        done_event
);

  // Word addresses of the sequencer registers
  localparam logic [9:0] CTRL_WORD   = 10'h040;
  localparam logic [9:0] START_WORD  = 10'h042;
  localparam logic [9:0] LENGTH_WORD = 10'h043;
  localparam logic [9:0] REPEAT_WORD = 10'h044;
  localparam logic [9:0] BANKS_WORD  = 10'h045;
  localparam logic [7:0] MASK_BLOCK  = 8'h12;

  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  logic [6:0]   start_address;
  logic [7:0]   length;
  logic [15:0]  repeat_count;
  logic [15:0]  bank_select;
  logic [127:0] in_mask;

  logic        issuing;
  logic [6:0]  issue_address;
  logic [7:0]  step_index;
  logic [15:0] pass_index;
  logic [7:0]  in_flight;
  logic [4:0]  claimed;

  logic [CTX_LEAD-1:0] lead_valid;
  logic [CTX_LEAD-1:0] lead_consume;

  logic consume;
  logic consume_following;
  logic consume_first;
  logic beat_free;
  logic issue;
  logic pass_end;
  logic program_end;
  logic start_write;
  logic launch;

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

  // Write program registers behind their own clock gates, which reset opens
  logic program_write;
  logic start_clk;
  logic length_clk;
  logic repeat_clk;
  logic banks_clk;

  assign program_write = cfg_valid_q && cfg_write_q;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (!rst_n || (program_write && (cfg_addr_q == START_WORD))),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_address <= rst_n ? cfg_wdata_q[6:0] : 7'd0;
  end

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (!rst_n || (program_write && (cfg_addr_q == LENGTH_WORD))),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length <= rst_n ? cfg_wdata_q[7:0] : 8'd0;
  end

  clock_gate u_repeat_gate (
    .clk         (clk),
    .enable      (!rst_n || (program_write && (cfg_addr_q == REPEAT_WORD))),
    .test_enable (scan_en),
    .gated_clk   (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    repeat_count <= rst_n ? cfg_wdata_q[15:0] : 16'd0;
  end

  clock_gate u_banks_gate (
    .clk         (clk),
    .enable      (!rst_n || (program_write && (cfg_addr_q == BANKS_WORD))),
    .test_enable (scan_en),
    .gated_clk   (banks_clk)
  );

  always_ff @(posedge banks_clk) begin
    bank_select <= rst_n ? cfg_wdata_q[15:0] : 16'd0;
  end

  for (genvar j = 0; j < 4; j++) begin : g_mask
    logic        mask_clk;
    logic [31:0] mask_word;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (!rst_n || (program_write && (cfg_addr_q == {MASK_BLOCK, 2'(j)}))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_word <= rst_n ? cfg_wdata_q : 32'd0;
    end

    assign in_mask[32*j +: 32] = mask_word;
  end

  // Read program registers
  always_ff @(posedge clk) begin
    cfg_rdata <= 32'd0;
    if (cfg_valid_q && !cfg_write_q) begin
      if (cfg_addr_q == START_WORD) begin
        cfg_rdata <= {25'd0, start_address};
      end
      if (cfg_addr_q == LENGTH_WORD) begin
        cfg_rdata <= {24'd0, length};
      end
      if (cfg_addr_q == REPEAT_WORD) begin
        cfg_rdata <= {16'd0, repeat_count};
      end
      if (cfg_addr_q == BANKS_WORD) begin
        cfg_rdata <= {16'd0, bank_select};
      end
      for (int j = 0; j < 4; j++) begin
        if (cfg_addr_q == {MASK_BLOCK, 2'(j)}) begin
          cfg_rdata <= in_mask[32*j +: 32];
        end
      end
    end
  end

  // Decide the next step
  assign start_write = cfg_valid_q && cfg_write_q && (cfg_addr_q == CTRL_WORD) && cfg_wdata_q[0];
  assign launch      = start_pending && load_drained;
  assign beat_free   = (in_count != claimed);
  assign issue       = issuing && (!consume || beat_free);
  assign pass_end    = (step_index == length - 8'd1);
  assign program_end = pass_end && (pass_index == repeat_count);

  // Look up the input mask one step ahead, off the issue path
  assign consume_first     = in_mask[start_address];
  assign consume_following = in_mask[issue_address + 1'b1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume <= 1'b0;
    end else if (launch) begin
      consume <= consume_first;
    end else if (issue) begin
      consume <= pass_end ? consume_first : consume_following;
    end
  end

  // Run start, issue and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      busy          <= 1'b0;
      issuing       <= 1'b0;
      bank_owner    <= 16'd0;
      done_event    <= 1'b0;
      issue_address <= 7'd0;
      step_index    <= 8'd0;
      pass_index    <= 16'd0;
    end else begin
      done_event <= 1'b0;

      if (start_write && !start_pending && !busy) begin
        start_pending <= 1'b1;
      end

      // Take the banks once every earlier load has landed
      if (launch) begin
        start_pending <= 1'b0;
        if (length == 8'd0) begin
          done_event <= 1'b1;
        end else begin
          busy          <= 1'b1;
          issuing       <= 1'b1;
          bank_owner    <= bank_select;
          issue_address <= start_address;
          step_index    <= 8'd0;
          pass_index    <= 16'd0;
        end
      end

      if (issue) begin
        if (pass_end) begin
          issue_address <= start_address;
          step_index    <= 8'd0;
          pass_index    <= pass_index + 1'b1;
        end else begin
          issue_address <= issue_address + 1'b1;
          step_index    <= step_index + 1'b1;
        end
        if (program_end) begin
          issuing <= 1'b0;
        end
      end

      // End when the last valid step has left row 7
      if (busy && !issuing && (in_flight == 8'd0)) begin
        busy       <= 1'b0;
        bank_owner <= 16'd0;
        done_event <= 1'b1;
      end
    end
  end

  // Count steps between issue and row 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 8'd0;
    end else begin
      in_flight <= issue ? (in_flight + 8'd1 - 8'(step_exit)) : (in_flight - 8'(step_exit));
    end
  end

  // Count claimed input beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 5'd0;
    end else begin
      claimed <= claimed + 5'(issue && consume) - 5'(in_pop);
    end
  end

  // Send the address now and the data beat CTX_LEAD cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ctx_valid <= 1'b0;
      lead_valid    <= '0;
      lead_consume  <= '0;
      row_valid     <= 1'b0;
    end else begin
      row_ctx_valid <= issue;
      lead_valid    <= {lead_valid[CTX_LEAD-2:0], issue};
      lead_consume  <= {lead_consume[CTX_LEAD-2:0], issue && consume};
      row_valid     <= lead_valid[CTX_LEAD-1];
    end
  end

  always_ff @(posedge clk) begin
    row_ctx_addr <= issue_address;
    row_data     <= lead_consume[CTX_LEAD-1] ? in_head : 64'd0;
  end

  assign in_pop = lead_consume[CTX_LEAD-1];

endmodule
