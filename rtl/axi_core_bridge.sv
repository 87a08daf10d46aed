// AXI-to-core handshake bridge
module axi_core_bridge (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  // AXI side
  input  logic        start,
  input  logic        start_write,
  input  logic [9:0]  start_addr,
  input  logic [31:0] start_wdata,
  output logic        idle,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_error,
  output logic        core_in_reset,
  output logic [2:0]  irq_events,

  // Core side
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic [2:0]  core_events
);

  // AXI side registers
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        waiting;
  logic        ack_seen;
  logic        access_seen;
  logic        reset_seen;

  // Core side registers
  logic        request_seen;
  logic        request_was_low;
  logic        acknowledge;
  logic        in_access;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        reset_flag;
  logic [2:0]  event_last;
  logic [2:0]  event_hold;

  // Sample the core side. These flops have no reset, so that after an AXI
  // reset they show the core's true state from the first cycle on.
  always_ff @(posedge axi_clk) begin
    ack_seen    <= acknowledge;
    access_seen <= in_access;
    reset_seen  <= reset_flag;
  end

  // Start only when the core has finished every earlier access. An AXI reset
  // can drop a request that the core is still carrying out, and its late
  // acknowledge must not answer the next request.
  assign core_in_reset = reset_seen;
  assign idle          = !waiting && !ack_seen && !access_seen;

  // Raise the request, drop it on acknowledge or core reset
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && idle) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end else if (waiting && (reset_seen || ack_seen)) begin
        request <= 1'b0;
        waiting <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start && idle) begin
      request_write <= start_write;
      request_addr  <= start_addr;
      request_wdata <= start_wdata;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (waiting) begin
      done_rdata <= reset_seen ? 32'd0 : answer_rdata;
      done_error <= reset_seen || answer_error;
    end
  end

  // Sample interrupt events held for two core cycles
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_events <= 3'd0;
    end else begin
      irq_events <= event_hold;
    end
  end

  // Sample the AXI side
  always_ff @(posedge clk) begin
    request_seen <= request;
  end

  // Flag the core reset for the AXI side
  always_ff @(posedge clk) begin
    reset_flag <= !core_rst_n;
  end

  // Take a request only after seeing it low since reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_was_low <= 1'b0;
      acknowledge     <= 1'b0;
      in_access       <= 1'b0;
      access_valid    <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (!request_seen) begin
        request_was_low <= 1'b1;
        acknowledge     <= 1'b0;
      end
      if (request_seen && request_was_low && !in_access && !acknowledge) begin
        request_was_low <= 1'b0;
        in_access       <= 1'b1;
        access_valid    <= 1'b1;
      end
      if (in_access && access_done) begin
        in_access   <= 1'b0;
        acknowledge <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && request_was_low && !in_access && !acknowledge) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (in_access && access_done) begin
      answer_rdata <= access_rdata;
      answer_error <= access_error;
    end
  end

  // Stretch each event over two core cycles, so that exactly one AXI edge sees it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_last <= 3'd0;
      event_hold <= 3'd0;
    end else begin
      event_last <= core_events;
      event_hold <= core_events | event_last;
    end
  end

endmodule
