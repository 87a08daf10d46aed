// Four-state reset check of the top
module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.01725;

  // Both resets low for 16 clk cycles, which is 8 cycles of axi_aclk
  localparam int RESET_CYCLES = 16;

  // Edges after the fall by which a domain's readies and valids must be 0
  localparam int ACT_EDGES = 4;

  localparam int RUN_CYCLES = 400;

  // Cycles that a handshake may take before the check gives up on it
  localparam int WAIT_LIMIT = 64;

  logic        clk;
  logic        axi_aclk;
  logic        rst_n;
  logic        axi_aresetn;
  logic [63:0] dfe_in_tdata;
  logic        dfe_in_tvalid;
  logic        dfe_in_tready;
  logic [63:0] dfe_out_tdata;
  logic        dfe_out_tvalid;
  logic        dfe_out_tready;
  logic [63:0] l1_in_data;
  logic        l1_in_valid;
  logic        l1_in_ready;
  logic [63:0] l1_out_data;
  logic        l1_out_valid;
  logic        l1_out_ready;
  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [44:0] scan_in;
  logic [44:0] scan_out;

  longint      core_edges;
  longint      axi_edges;
  longint      core_reset_edge;
  longint      axi_reset_edge;
  bit          core_in_reset;
  bit          axi_in_reset;
  int          samples;
  int          errors;
  int          responses;
  int          l1_answers;
  int          dfe_taken;
  int          unknown_at_start;

  cgra_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .dfe_in_tdata   (dfe_in_tdata),
    .dfe_in_tvalid  (dfe_in_tvalid),
    .dfe_in_tready  (dfe_in_tready),
    .dfe_out_tdata  (dfe_out_tdata),
    .dfe_out_tvalid (dfe_out_tvalid),
    .dfe_out_tready (dfe_out_tready),
    .l1_in_data     (l1_in_data),
    .l1_in_valid    (l1_in_valid),
    .l1_in_ready    (l1_in_ready),
    .l1_out_data    (l1_out_data),
    .l1_out_valid   (l1_out_valid),
    .l1_out_ready   (l1_out_ready),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run axi_aclk at half the rate, rising with every second clk edge
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Count edges since each reset input fell
  initial begin
    core_edges = 0;
    axi_edges = 0;
    core_reset_edge = 0;
    axi_reset_edge = 0;
    samples = 0;
    errors = 0;
    responses = 0;
    l1_answers = 0;
    dfe_taken = 0;
    unknown_at_start = -1;
  end

  always @(posedge clk)
    core_edges <= core_edges + 1;

  always @(posedge axi_aclk)
    axi_edges <= axi_edges + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // Count the unknown control outputs before the first edge, to see that the start is unknown
  initial begin
    logic [9:0] controls;
    #(PERIOD_NS * 0.25);
    controls = {dfe_in_tready, dfe_out_tvalid, l1_in_ready, l1_out_valid, axil_awready, axil_wready,
                axil_bvalid, axil_arready, axil_rvalid, irq};
    unknown_at_start = 0;
    for (int i = 0; i < 10; i++)
      unknown_at_start += $isunknown(controls[i]);
    $display("reset check: %0d of 10 control outputs unknown before the first edge", unknown_at_start);
  end

  // Check the control outputs between the edges, where every flop has settled.
  // scan_out is left out: in func mode it carries the last flop of each chain, which
  // may be a datapath flop that no reset clears.
  always @(negedge clk) begin
    if (core_edges - core_reset_edge >= ACT_EDGES) begin
      samples++;
      if ($isunknown({dfe_in_tready, dfe_out_tvalid, l1_in_ready, l1_out_valid}))
        fail($sformatf("core control output unknown: dfe_in_tready %b dfe_out_tvalid %b l1_in_ready %b l1_out_valid %b",
                       dfe_in_tready, dfe_out_tvalid, l1_in_ready, l1_out_valid));
      else if (core_in_reset && {dfe_in_tready, dfe_out_tvalid, l1_in_ready, l1_out_valid} != 4'b0000)
        fail("core ready or valid high in reset");
    end
    if (axi_edges - axi_reset_edge >= ACT_EDGES) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq}))
        fail($sformatf("AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq));
      else if (axi_in_reset && {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq} != 6'd0)
        fail("AXI ready, valid or irq high in reset");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail($sformatf("bresp %b while bvalid", axil_bresp));
      if (axil_rvalid === 1'b1 && $isunknown(axil_rresp))
        fail($sformatf("rresp %b while rvalid", axil_rresp));
    end
  end

  // Count AXI responses, L1 answers and DFE beats as they are taken
  always @(posedge axi_aclk) begin
    if ((axil_bvalid === 1'b1 && axil_bready) || (axil_rvalid === 1'b1 && axil_rready))
      responses++;
  end

  always @(posedge clk) begin
    if (l1_out_valid === 1'b1 && l1_out_ready)
      l1_answers++;
    if (dfe_in_tvalid && dfe_in_tready === 1'b1)
      dfe_taken++;
  end

  // Read one register and wait for the answer
  task automatic axi_read(input logic [11:0] addr);
    int waited;
    @(posedge axi_aclk);
    #(PERIOD_NS * 0.2);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin @(posedge axi_aclk); waited++; end while (axil_arready !== 1'b1 && waited < WAIT_LIMIT);
    if (axil_arready !== 1'b1) begin
      fail($sformatf("no arready for the read of %03h within %0d cycles", addr, WAIT_LIMIT));
      return;
    end
    #(PERIOD_NS * 0.2);
    axil_arvalid = 1'b0;
    waited = 0;
    do begin @(posedge axi_aclk); waited++; end while (axil_rvalid !== 1'b1 && waited < WAIT_LIMIT);
    if (axil_rvalid !== 1'b1) begin
      fail($sformatf("no rvalid for the read of %03h within %0d cycles", addr, WAIT_LIMIT));
      return;
    end
    $display("reset check: read of %03h answered %b with %08h", addr, axil_rresp, axil_rdata);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] value);
    int waited;
    @(posedge axi_aclk);
    #(PERIOD_NS * 0.2);
    axil_awaddr = addr;
    axil_wdata = value;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    do begin @(posedge axi_aclk); waited++; end while ((axil_awready !== 1'b1 || axil_wready !== 1'b1) && waited < WAIT_LIMIT);
    if (axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      fail($sformatf("no awready and wready for the write of %03h within %0d cycles", addr, WAIT_LIMIT));
      return;
    end
    #(PERIOD_NS * 0.2);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    waited = 0;
    do begin @(posedge axi_aclk); waited++; end while (axil_bvalid !== 1'b1 && waited < WAIT_LIMIT);
    if (axil_bvalid !== 1'b1) begin
      fail($sformatf("no bvalid for the write of %03h within %0d cycles", addr, WAIT_LIMIT));
      return;
    end
    $display("reset check: write of %03h answered %b", addr, axil_bresp);
  endtask

  // Send one L1 beat
  task automatic l1_send(input logic [63:0] beat);
    int waited;
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    l1_in_data = beat;
    l1_in_valid = 1'b1;
    waited = 0;
    do begin @(posedge clk); waited++; end while (l1_in_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (l1_in_ready !== 1'b1) begin
      fail($sformatf("no l1_in_ready within %0d cycles", WAIT_LIMIT));
      l1_in_valid = 1'b0;
      return;
    end
    #(PERIOD_NS * 0.2);
    l1_in_valid = 1'b0;
    l1_in_data = 'x;
  endtask

  initial begin
    // Hold both resets from time 0 with idle ports, readies low and unknown data
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    core_in_reset = 1'b1;
    axi_in_reset = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    dfe_in_tdata = 'x;
    dfe_in_tvalid = 1'b0;
    dfe_out_tready = 1'b0;
    l1_in_data = 'x;
    l1_in_valid = 1'b0;
    l1_out_ready = 1'b0;
    axil_awaddr = 'x;
    axil_awvalid = 1'b0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = 'x;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    $display("reset check: both resets low from an unknown start for %0d clk cycles", RESET_CYCLES);

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    core_in_reset = 1'b0;
    axi_in_reset = 1'b0;
    dfe_out_tready = 1'b1;
    l1_out_ready = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    $display("reset check: resets released after %0d samples, %0d errors", samples, errors);

    // Exercise every port once from the reset state
    repeat (12) @(posedge clk);
    axi_read(12'h000);
    axi_read(12'h104);
    axi_write(12'h00C, 32'h7);
    axi_read(12'h800);
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #(PERIOD_NS * 0.2);
      dfe_in_tvalid = 1'b1;
    end
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    dfe_in_tvalid = 1'b0;
    l1_send({4'd2, 17'd0, 3'd0, 6'd0, 2'd3, 8'd0, 8'd0, 7'd0, 9'd4});
    repeat (RUN_CYCLES) @(posedge clk);

    // Report
    $display("reset check: %0d samples, %0d AXI responses, %0d L1 answers, %0d DFE beats taken, %0d errors",
             samples, responses, l1_answers, dfe_taken, errors);
    if (responses != 4 || l1_answers != 4 || dfe_taken != 4)
      fail("expected 4 AXI responses, 4 L1 answers and 4 DFE beats taken");
    if (unknown_at_start == 0)
      fail("no control output was unknown before the first edge, so the start was not unknown");
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $error("reset check failed");
    end
    $finish;
  end
endmodule
