// Crosstrees-CGRA top level
module cgra_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  // DFE streams
  input  logic [63:0] dfe_in_tdata,
  input  logic        dfe_in_tvalid,
  output logic        dfe_in_tready,
  output logic [63:0] dfe_out_tdata,
  output logic        dfe_out_tvalid,
  input  logic        dfe_out_tready,

  // L1 fabric
  input  logic [63:0] l1_in_data,
  input  logic        l1_in_valid,
  output logic        l1_in_ready,
  output logic [63:0] l1_out_data,
  output logic        l1_out_valid,
  input  logic        l1_out_ready,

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

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [44:0] scan_in,
  output logic [44:0] scan_out
);

  // Cycles from a tile's rb_req pins to its rb_valid pins
  localparam int TILE_READ_LATENCY = 5;

  // Register stages from the L1 port's request register to the tile pins
  localparam int LOAD_STAGES = 3;

  // Register stages between the south and north ends for status and events
  localparam int SPINE_STAGES = 2;

  // Reset synchronizers and clocked resets
  logic core_sync_rst_n;
  logic core_rst_stage;
  logic core_rst_n;
  logic row_rst_n;
  logic axi_sync_rst_n;
  logic axi_rst_stage;
  logic axi_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (axi_aclk),
    .async_rst_n (axi_aresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage <= core_sync_rst_n;
    core_rst_n     <= core_rst_stage;
    row_rst_n      <= core_rst_n;
  end

  always_ff @(posedge axi_aclk) begin
    axi_rst_stage <= axi_sync_rst_n;
    axi_rst_n     <= axi_rst_stage;
  end

  // Row links
  logic [7:0]       row_in_valid;
  logic [63:0]      row_in_data [8];
  logic [7:0]       row_in_ctx_valid;
  logic [6:0]       row_in_ctx_addr [8];
  logic [7:0]       row_out_valid;
  logic [63:0]      row_out_data [8];
  logic [2:0]       row_out_perm [8];
  logic [7:0]       row_out_emit;
  logic [7:0]       row_out_ctx_valid;
  logic [6:0]       row_out_ctx_addr [8];

  // Load bus and read-back
  logic [7:0]       ld_valid;
  logic [7:0]       rb_req_valid;
  logic [7:0][9:0]  row_addr;
  logic [7:0][63:0] row_data;
  logic [7:0]       rb_valid;
  logic [7:0][63:0] rb_data;

  // Configuration bus
  logic             cfg_valid;
  logic             cfg_write;
  logic [9:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [8:0][31:0] cfg_rdata;

  // Row tiles
  for (genvar r = 0; r < 8; r++) begin : g_row
    cgra_row u_row (
      .clk                (clk),
      .rst_n              (row_rst_n),
      .link_in_valid      (row_in_valid[r]),
      .link_in_data       (row_in_data[r]),
      .link_in_ctx_valid  (row_in_ctx_valid[r]),
      .link_in_ctx_addr   (row_in_ctx_addr[r]),
      .link_out_valid     (row_out_valid[r]),
      .link_out_data      (row_out_data[r]),
      .link_out_perm      (row_out_perm[r]),
      .link_out_emit      (row_out_emit[r]),
      .link_out_ctx_valid (row_out_ctx_valid[r]),
      .link_out_ctx_addr  (row_out_ctx_addr[r]),
      .ld_valid           (ld_valid[r]),
      .ld_addr            (row_addr[r]),
      .ld_data            (row_data[r]),
      .rb_req_valid       (rb_req_valid[r]),
      .rb_req_addr        (row_addr[r]),
      .rb_valid           (rb_valid[r]),
      .rb_data            (rb_data[r]),
      .scan_en            (scan_en),
      .scan_in            (scan_in[4*r +: 4]),
      .scan_out           (scan_out[4*r +: 4])
    );
  end

  // Spine chains are stitched in the layout
  assign scan_out[44:32] = 13'd0;

  // Lane-permute units between rows
  for (genvar u = 0; u < 7; u++) begin : g_permute
    lane_permute #(
      .UNIT (u)
    ) u_permute (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (row_out_valid[u]),
      .in_data       (row_out_data[u]),
      .in_perm       (row_out_perm[u]),
      .in_ctx_valid  (row_out_ctx_valid[u]),
      .in_ctx_addr   (row_out_ctx_addr[u]),
      .out_valid     (row_in_valid[u+1]),
      .out_data      (row_in_data[u+1]),
      .out_ctx_valid (row_in_ctx_valid[u+1]),
      .out_ctx_addr  (row_in_ctx_addr[u+1]),
      .cfg_valid     (cfg_valid),
      .cfg_write     (cfg_write),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .cfg_rdata     (cfg_rdata[u])
    );
  end

  // DFE input
  logic [4:0]  in_count;
  logic [63:0] in_head;
  logic        in_pop;

  dfe_stream_in u_dfe_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dfe_in_tdata  (dfe_in_tdata),
    .dfe_in_tvalid (dfe_in_tvalid),
    .dfe_in_tready (dfe_in_tready),
    .beat_count    (in_count),
    .head_data     (in_head),
    .pop           (in_pop)
  );

  // DFE output
  logic step_exit;
  logic overflow_event;

  dfe_stream_out u_dfe_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .row_valid      (row_out_valid[7]),
    .row_emit       (row_out_emit[7]),
    .row_data       (row_out_data[7]),
    .dfe_out_tdata  (dfe_out_tdata),
    .dfe_out_tvalid (dfe_out_tvalid),
    .dfe_out_tready (dfe_out_tready),
    .step_exit      (step_exit),
    .overflow_event (overflow_event),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_rdata      (cfg_rdata[8])
  );

  // Context sequencer
  logic        busy;
  logic        start_pending;
  logic [15:0] bank_owner;
  logic        done_event;
  logic        load_drained;
  logic        load_drained_south;

  context_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[7]),
    .in_count      (in_count),
    .in_head       (in_head),
    .in_pop        (in_pop),
    .step_exit     (step_exit),
    .load_drained  (load_drained_south),
    .row_ctx_valid (row_in_ctx_valid[0]),
    .row_ctx_addr  (row_in_ctx_addr[0]),
    .row_valid     (row_in_valid[0]),
    .row_data      (row_in_data[0]),
    .busy          (busy),
    .start_pending (start_pending),
    .bank_owner    (bank_owner),
    .done_event    (done_event)
  );

  // Carry status and events between the spine's ends
  logic        busy_north;
  logic        start_pending_north;
  logic [15:0] bank_owner_north;
  logic        done_north;
  logic        overflow_north;

  delay_line #(
    .WIDTH  (20),
    .STAGES (SPINE_STAGES)
  ) u_status_north (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_data  ({busy, start_pending, bank_owner, done_event, overflow_event}),
    .out_data ({busy_north, start_pending_north, bank_owner_north, done_north, overflow_north})
  );

  delay_line #(
    .WIDTH  (1),
    .STAGES (SPINE_STAGES)
  ) u_drained_south (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_data  (load_drained),
    .out_data (load_drained_south)
  );

  // L1 port, load fan-out and read-back
  logic        req_valid;
  logic        req_read;
  logic [2:0]  req_row;
  logic [9:0]  req_addr;
  logic [63:0] req_data;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic        start_hold;
  logic        load_active;
  logic        cmd_error_event;

  l1_port #(
    .DRAIN_CYCLES (LOAD_STAGES + TILE_READ_LATENCY)
  ) u_l1_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .l1_in_data      (l1_in_data),
    .l1_in_valid     (l1_in_valid),
    .l1_in_ready     (l1_in_ready),
    .l1_out_data     (l1_out_data),
    .l1_out_valid    (l1_out_valid),
    .l1_out_ready    (l1_out_ready),
    .req_valid       (req_valid),
    .req_read        (req_read),
    .req_row         (req_row),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .busy            (busy_north),
    .start_pending   (start_pending_north),
    .start_hold      (start_hold),
    .bank_owner      (bank_owner_north),
    .load_drained    (load_drained),
    .load_active     (load_active),
    .cmd_error_event (cmd_error_event)
  );

  load_fanout u_load_fanout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_read     (req_read),
    .req_row      (req_row),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ld_valid     (ld_valid),
    .rb_req_valid (rb_req_valid),
    .row_addr     (row_addr),
    .row_data     (row_data)
  );

  readback_tree u_readback_tree (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .answer_valid (answer_valid),
    .answer_data  (answer_data)
  );

  // Core-domain registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  csr u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .busy          (busy_north),
    .start_pending (start_pending_north),
    .load_active   (load_active),
    .bank_owner    (bank_owner_north),
    .start_hold    (start_hold)
  );

  // AXI4-Lite slave and bridge
  logic        bridge_start;
  logic        bridge_write;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_idle;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        core_in_reset;
  logic [2:0]  irq_events;

  axi_core_bridge u_bridge (
    .axi_clk       (axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .start         (bridge_start),
    .start_write   (bridge_write),
    .start_addr    (bridge_addr),
    .start_wdata   (bridge_wdata),
    .idle          (bridge_idle),
    .done          (bridge_done),
    .done_rdata    (bridge_rdata),
    .done_error    (bridge_error),
    .core_in_reset (core_in_reset),
    .irq_events    (irq_events),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .core_events   ({cmd_error_event, overflow_north, done_north})
  );

  axil_slave u_axil_slave (
    .clk           (axi_aclk),
    .rst_n         (axi_rst_n),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .irq           (irq),
    .bridge_start  (bridge_start),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_idle   (bridge_idle),
    .bridge_done   (bridge_done),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error),
    .core_in_reset (core_in_reset),
    .irq_events    (irq_events)
  );

endmodule
