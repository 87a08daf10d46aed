// Four-state reset check of the row tile
module tile_reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.01725;
  localparam int RESET_CYCLES = 8;

  // Edges after the fall by which the tile's valids must be 0
  localparam int ACT_EDGES = 3;

  // Context lead from the step address to its data
  localparam int LEAD = 7;

  // Pass-through context word, and a configuration word for element 0
  localparam logic [63:0] WORD_PASS = 64'h8000_0002_0000_0000;
  localparam logic [63:0] PE0_CONFIG = 64'h0000_0000_0000_0005;
  localparam logic [63:0] LINK_BEAT = 64'h0123_4567_89AB_CDEF;

  logic        clk;
  logic        rst_n;
  logic        link_in_valid;
  logic [63:0] link_in_data;
  logic        link_in_ctx_valid;
  logic [6:0]  link_in_ctx_addr;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic [2:0]  link_out_perm;
  logic        link_out_emit;
  logic        link_out_ctx_valid;
  logic [6:0]  link_out_ctx_addr;
  logic        ld_valid;
  logic [9:0]  ld_addr;
  logic [63:0] ld_data;
  logic        rb_req_valid;
  logic [9:0]  rb_req_addr;
  logic        rb_valid;
  logic [63:0] rb_data;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  longint      edges;
  bit          in_reset;
  int          samples;
  int          errors;
  int          answers;
  int          results;
  logic [63:0] expected_answers [$];
  int          unknown_at_start;

  cgra_row dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_in_valid      (link_in_valid),
    .link_in_data       (link_in_data),
    .link_in_ctx_valid  (link_in_ctx_valid),
    .link_in_ctx_addr   (link_in_ctx_addr),
    .link_out_valid     (link_out_valid),
    .link_out_data      (link_out_data),
    .link_out_perm      (link_out_perm),
    .link_out_emit      (link_out_emit),
    .link_out_ctx_valid (link_out_ctx_valid),
    .link_out_ctx_addr  (link_out_ctx_addr),
    .ld_valid           (ld_valid),
    .ld_addr            (ld_addr),
    .ld_data            (ld_data),
    .rb_req_valid       (rb_req_valid),
    .rb_req_addr        (rb_req_addr),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    edges = 0;
    samples = 0;
    errors = 0;
    answers = 0;
    results = 0;
  end

  always @(posedge clk)
    edges <= edges + 1;

  // Count the unknown valids before the first edge, to see that the start is unknown
  initial begin
    logic [2:0] controls;
    #(PERIOD_NS * 0.25);
    controls = {link_out_valid, link_out_ctx_valid, rb_valid};
    unknown_at_start = 0;
    for (int i = 0; i < 3; i++)
      unknown_at_start += $isunknown(controls[i]);
    $display("tile reset check: %0d of 3 valids unknown before the first edge", unknown_at_start);
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // Check the valids between the edges; emit and perm count only with a valid beat.
  // scan_out is left out: in func mode it carries the last flop of each chain, which
  // may be a datapath flop that no reset clears.
  always @(negedge clk) begin
    if (edges >= ACT_EDGES) begin
      samples++;
      if ($isunknown({link_out_valid, link_out_ctx_valid, rb_valid}))
        fail($sformatf("tile valid unknown: link_out_valid %b link_out_ctx_valid %b rb_valid %b",
                       link_out_valid, link_out_ctx_valid, rb_valid));
      else if (in_reset && {link_out_valid, link_out_ctx_valid, rb_valid} != 3'b000)
        fail("tile valid high in reset");
      if (link_out_valid === 1'b1 && $isunknown({link_out_emit, link_out_perm}))
        fail($sformatf("emit %b perm %b with a valid beat", link_out_emit, link_out_perm));
      if (link_out_ctx_valid === 1'b1 && $isunknown(link_out_ctx_addr))
        fail("context address unknown with its valid");
    end
  end

  // Check the answers and the step's result
  always @(posedge clk) begin
    if (rb_valid === 1'b1) begin
      answers++;
      if (expected_answers.size() == 0)
        fail($sformatf("unexpected read-back answer %016h", rb_data));
      else if (rb_data !== expected_answers.pop_front())
        fail($sformatf("read-back answer %016h, expected another", rb_data));
    end
    if (link_out_valid === 1'b1) begin
      results++;
      if (link_out_data !== LINK_BEAT || link_out_emit !== 1'b1 || link_out_perm !== 3'd0)
        fail($sformatf("step result %016h emit %b perm %b, expected %016h emit 1 perm 0",
                       link_out_data, link_out_emit, link_out_perm, LINK_BEAT));
    end
  end

  // Drive one cycle of a load-bus or read-back request
  task automatic request(input bit read, input logic [9:0] addr, input logic [63:0] data);
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    if (read) begin
      rb_req_valid = 1'b1;
      rb_req_addr = addr;
    end else begin
      ld_valid = 1'b1;
      ld_addr = addr;
      ld_data = data;
    end
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    rb_req_valid = 1'b0;
    ld_valid = 1'b0;
    rb_req_addr = 'x;
    ld_addr = 'x;
    ld_data = 'x;
  endtask

  initial begin
    // Hold the reset from time 0 with idle ports and unknown data
    rst_n = 1'b0;
    in_reset = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    link_in_valid = 1'b0;
    link_in_data = 'x;
    link_in_ctx_valid = 1'b0;
    link_in_ctx_addr = 'x;
    ld_valid = 1'b0;
    ld_addr = 'x;
    ld_data = 'x;
    rb_req_valid = 1'b0;
    rb_req_addr = 'x;
    $display("tile reset check: rst_n low from an unknown start for %0d cycles", RESET_CYCLES);

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    in_reset = 1'b0;
    $display("tile reset check: reset released after %0d samples, %0d errors", samples, errors);

    // Load a context word and a tile register, then read both back
    request(1'b0, {2'd2, 8'd0}, WORD_PASS);
    request(1'b0, {2'd3, 8'd2}, PE0_CONFIG);
    expected_answers.push_back(64'd0);
    expected_answers.push_back(PE0_CONFIG);
    expected_answers.push_back(WORD_PASS);
    request(1'b1, {2'd3, 8'd0}, '0);
    request(1'b1, {2'd3, 8'd2}, '0);
    request(1'b1, {2'd2, 8'd0}, '0);
    repeat (10) @(posedge clk);

    // Run one step of the loaded word
    $display("tile reset check: one step of a pass-through word");
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    link_in_ctx_valid = 1'b1;
    link_in_ctx_addr = 7'd0;
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    link_in_ctx_valid = 1'b0;
    link_in_ctx_addr = 'x;
    repeat (LEAD - 1) @(posedge clk);
    #(PERIOD_NS * 0.2);
    link_in_valid = 1'b1;
    link_in_data = LINK_BEAT;
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    link_in_valid = 1'b0;
    link_in_data = 'x;
    repeat (60) @(posedge clk);

    // Report
    $display("tile reset check: %0d samples, %0d answers, %0d step results, %0d errors",
             samples, answers, results, errors);
    if (answers != 3 || results != 1)
      fail($sformatf("%0d answers and %0d results, expected 3 and 1", answers, results));
    if (unknown_at_start == 0)
      fail("no valid was unknown before the first edge, so the start was not unknown");
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $error("tile reset check failed");
    end
    $finish;
  end
endmodule
