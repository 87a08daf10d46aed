// L1 fabric port
module l1_port
  import cgra_pkg::*;
#(
  parameter int DRAIN_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // L1 input and output
  input  logic [63:0] l1_in_data,
  input  logic        l1_in_valid,
  output logic        l1_in_ready,
  output logic [63:0] l1_out_data,
  output logic        l1_out_valid,
  input  logic        l1_out_ready,

  // Load and read-back requests
  output logic        req_valid,
  output logic        req_read,
  output logic [2:0]  req_row,
  output logic [9:0]  req_addr,
  output logic [63:0] req_data,

  // Read-back answers
  input  logic        answer_valid,
  input  logic [63:0] answer_data,

  // Program state
  input  logic        busy,
  input  logic        start_pending,
  input  logic        start_hold,
  input  logic [15:0] bank_owner,

  // Status and interrupt
  output logic        load_drained,
  output logic        load_active,
  output logic        cmd_error_event
);

  localparam int IN_DEPTH       = 4;
  localparam int IN_COUNT_BITS  = $clog2(IN_DEPTH + 1);
  localparam int OUT_DEPTH      = 32;
  localparam int OUT_COUNT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int DRAIN_BITS     = $clog2(DRAIN_CYCLES + 1);

  localparam logic [3:0] CMD_LOAD = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;

  typedef enum logic [1:0] {
    TAKE_HEADER,
    LOAD_WORDS,
    READ_WORDS
  } command_state_t;

  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        take;
  logic        in_pop;
  logic        in_empty;
  logic        in_full;
  logic [63:0] in_head;

  logic [IN_COUNT_BITS-1:0] in_count;
  logic [IN_COUNT_BITS-1:0] in_count_next;

  command_state_t state;
  logic [2:0]  command_row;
  logic [1:0]  command_target;
  logic [7:0]  command_word;
  logic [8:0]  words_left;

  logic        allowed;
  logic        issue_load;
  logic        issue_read;
  logic        credit;
  logic [9:0]  target_addr;

  logic [OUT_COUNT_BITS-1:0] reserved;
  logic [DRAIN_BITS-1:0]     drain_timer;

  logic        out_load;
  logic        out_pop;
  logic        out_empty;
  logic [63:0] out_head;

  // Register the input port next to the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= l1_in_valid;
      port_ready <= l1_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= l1_in_data;
  end

  assign take = port_valid && port_ready;

  sync_fifo #(
    .WIDTH (64),
    .DEPTH (IN_DEPTH)
  ) u_in_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (take),
    .push_data (port_data),
    .pop       (in_pop),
    .head_data (in_head),
    .count     (in_count),
    .empty     (in_empty),
    .full      (in_full)
  );

  // Offer a slot only if a beat taken now also fits
  assign in_count_next = in_count + IN_COUNT_BITS'(take && !in_full) - IN_COUNT_BITS'(in_pop && !in_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_in_ready <= 1'b0;
    end else begin
      l1_in_ready <= (in_count_next + IN_COUNT_BITS'(l1_in_ready)) < IN_COUNT_BITS'(IN_DEPTH);
    end
  end

  // Check the program's claim on the target
  logic target_bank;
  logic bank_taken;

  assign target_bank = !command_target[1];
  assign bank_taken  = bank_owner[{command_row, command_target[0]}];
  assign allowed     = !start_hold && !start_pending && (target_bank ? !bank_taken : !busy);
  assign credit      = reserved < OUT_COUNT_BITS'(OUT_DEPTH);
  assign issue_load  = (state == LOAD_WORDS) && !in_empty && allowed;
  assign issue_read  = (state == READ_WORDS) && allowed && credit;
  assign in_pop      = ((state == TAKE_HEADER) && !in_empty) || issue_load;

  // Wrap the context memory at 128 words
  assign target_addr = {command_target, (command_target == TGT_CTX) ? {1'b0, command_word[6:0]} : command_word};

  // Decode headers and step through the words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= TAKE_HEADER;
      cmd_error_event <= 1'b0;
    end else begin
      cmd_error_event <= 1'b0;
      case (state)
        TAKE_HEADER: begin
          if (!in_empty) begin
            if (in_head[63:60] == CMD_LOAD) begin
              state <= (in_head[8:0] == 9'd0) ? TAKE_HEADER : LOAD_WORDS;
            end else if (in_head[63:60] == CMD_READ) begin
              state <= (in_head[8:0] == 9'd0) ? TAKE_HEADER : READ_WORDS;
            end else begin
              cmd_error_event <= 1'b1;
            end
          end
        end
        default: begin
          if ((issue_load || issue_read) && (words_left == 9'd1)) begin
            state <= TAKE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == TAKE_HEADER) && !in_empty) begin
      command_row    <= in_head[42:40];
      command_target <= in_head[33:32];
      command_word   <= in_head[23:16];
      words_left     <= in_head[8:0];
    end else if (issue_load || issue_read) begin
      command_word <= command_word + 1'b1;
      words_left   <= words_left - 1'b1;
    end
  end

  // Register the request for the load bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue_load || issue_read;
    end
  end

  always_ff @(posedge clk) begin
    req_read <= issue_read;
    req_row  <= command_row;
    req_addr <= target_addr;
    req_data <= in_head;
  end

  // Track requests until they have been carried out at their tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_timer <= '0;
    end else if (issue_load || issue_read) begin
      drain_timer <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain_timer != '0) begin
      drain_timer <= drain_timer - 1'b1;
    end
  end

  assign load_drained = (drain_timer == '0) && !req_valid;
  assign load_active  = (state != TAKE_HEADER) || !load_drained;

  // Reserve an output entry for every read in flight. An entry is given
  // back one cycle after it leaves, to keep the ready pin off the counter.
  logic entry_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_freed <= 1'b0;
      reserved    <= '0;
    end else begin
      entry_freed <= out_pop;
      reserved    <= reserved + OUT_COUNT_BITS'(issue_read) - OUT_COUNT_BITS'(entry_freed);
    end
  end

  sync_fifo #(
    .WIDTH (64),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (answer_valid),
    .push_data (answer_data),
    .pop       (out_pop),
    .head_data (out_head),
    .count     (),
    .empty     (out_empty),
    .full      ()
  );

  // Load the output register on the pin's ready through a clock gate
  logic out_clk;

  assign out_load = !l1_out_valid || l1_out_ready;
  assign out_pop  = out_load && !out_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_out_valid <= 1'b0;
    end else if (out_load) begin
      l1_out_valid <= !out_empty;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    l1_out_data <= out_head;
  end

endmodule
