// AXI4-Lite slave and AXI-domain registers
module axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  // Bridge to the core domain
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        core_in_reset,
  input  logic [2:0]  irq_events
);

  localparam logic [31:0] ID_VALUE = 32'h4347_5241;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Word addresses of the AXI-domain registers
  localparam logic [9:0] ID_WORD         = 10'h000;
  localparam logic [9:0] RESET_WORD      = 10'h001;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h003;

  // Word addresses of the read-only core-domain registers
  localparam logic [9:0] SEQ_STATUS_WORD = 10'h041;
  localparam logic [9:0] BANK_OWNER_WORD = 10'h046;

  // EXECUTE is the first cycle after the handshake edge, EXECUTE_HELD any later one
  typedef enum logic [2:0] {
    WAIT_REQUEST,
    HANDSHAKE,
    EXECUTE,
    WAIT_CORE,
    RESPOND,
    EXECUTE_HELD
  } slave_state_t;

  logic        aw_valid;
  logic [9:0]  aw_addr;
  logic        w_valid;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_valid;
  logic [9:0]  ar_addr;

  slave_state_t state;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_whole;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  logic        taken;
  logic        executing;
  logic        local_word;
  logic        core_word;
  logic        read_only_word;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic [3:0]  clear_mask;

  // Register the request channels next to the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= axil_awvalid;
      w_valid  <= axil_wvalid;
      ar_valid <= axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    aw_addr <= axil_awaddr[11:2];
    w_data  <= axil_wdata;
    w_strb  <= axil_wstrb;
    ar_addr <= axil_araddr[11:2];
  end

  // Decode the register map
  assign local_word = (access_addr[9:2] == 8'd0);
  assign core_word  = ((access_addr >= 10'h040) && (access_addr <= 10'h046))
                   || ((access_addr >= 10'h048) && (access_addr <= 10'h04C))
                   || ((access_addr >= 10'h100) && (access_addr <= 10'h16F));
  assign read_only_word = (access_addr == ID_WORD) || (access_addr == RESET_WORD)
                       || (access_addr == SEQ_STATUS_WORD) || (access_addr == BANK_OWNER_WORD);

  // Drop an access whose valids fell before the handshake edge
  // A master drops its valids at an AXI reset without a transfer. In the first
  // EXECUTE cycle the registered valids still hold the pins at that edge.
  assign taken     = access_write ? (aw_valid && w_valid) : ar_valid;
  assign executing = ((state == EXECUTE) && taken) || (state == EXECUTE_HELD);

  // Answer at once unless the core must be asked
  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_rdata = 32'd0;
    bridge_start = 1'b0;
    clear_mask   = 4'd0;
    if (executing) begin
      if (access_write && (!access_whole || read_only_word)) begin
        finish       = 1'b1;
        finish_error = 1'b1;
      end else if (local_word) begin
        finish = 1'b1;
        case (access_addr[1:0])
          ID_WORD[1:0]:         finish_rdata = ID_VALUE;
          RESET_WORD[1:0]:      finish_rdata = {31'd0, core_in_reset};
          IRQ_STATUS_WORD[1:0]: finish_rdata = {28'd0, irq_status};
          default:              finish_rdata = {28'd0, irq_enable};
        endcase
        if (access_write && (access_addr[1:0] == IRQ_STATUS_WORD[1:0])) begin
          clear_mask = access_wdata[3:0];
        end
      end else if (!core_word || core_in_reset) begin
        finish       = 1'b1;
        finish_error = 1'b1;
      end else begin
        bridge_start = bridge_idle;
      end
    end else if (state == WAIT_CORE) begin
      finish       = bridge_done;
      finish_error = bridge_error;
      finish_rdata = bridge_rdata;
    end
  end

  assign bridge_write = access_write;
  assign bridge_addr  = access_addr;
  assign bridge_wdata = access_wdata;

  // Serve one access at a time, reads first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= WAIT_REQUEST;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (ar_valid) begin
            axil_arready <= 1'b1;
            state        <= HANDSHAKE;
          end else if (aw_valid && w_valid) begin
            axil_awready <= 1'b1;
            axil_wready  <= 1'b1;
            state        <= HANDSHAKE;
          end
        end
        HANDSHAKE: begin
          axil_awready <= 1'b0;
          axil_wready  <= 1'b0;
          axil_arready <= 1'b0;
          state        <= EXECUTE;
        end
        EXECUTE, EXECUTE_HELD: begin
          if (!executing) begin
            state <= WAIT_REQUEST;
          end else if (finish) begin
            state <= RESPOND;
          end else if (bridge_start) begin
            state <= WAIT_CORE;
          end else begin
            state <= EXECUTE_HELD;
          end
        end
        WAIT_CORE: begin
          if (finish) begin
            state <= RESPOND;
          end
        end
        default: begin
          if ((axil_rvalid && axil_rready) || (axil_bvalid && axil_bready)) begin
            state <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_REQUEST) begin
      if (ar_valid) begin
        access_write <= 1'b0;
        access_addr  <= ar_addr;
      end else begin
        access_write <= 1'b1;
        access_addr  <= aw_addr;
      end
      access_wdata <= w_data;
      access_whole <= (w_strb == 4'hF);
    end
  end

  // Hold each response until the pin's ready takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      if (axil_rvalid) begin
        axil_rvalid <= !axil_rready;
      end else begin
        axil_rvalid <= finish && !access_write;
      end
      if (axil_bvalid) begin
        axil_bvalid <= !axil_bready;
      end else begin
        axil_bvalid <= finish && access_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !access_write) begin
      axil_rdata <= finish_error ? 32'd0 : finish_rdata;
      axil_rresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
    end
    if (finish && access_write) begin
      axil_bresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Keep the interrupt flags; a new event wins over a clear
  // BUS_ERROR is set at the edge at which a response valid rises with SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~clear_mask) | {finish && finish_error, irq_events};
      if (finish && access_write && !finish_error && local_word && (access_addr[1:0] == IRQ_ENABLE_WORD[1:0])) begin
        irq_enable <= access_wdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
