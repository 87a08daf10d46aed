// Assertion arming bench of the row load unit
module assertion_arming_tb
  import cgra_pkg::*;
;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.01725;

  // The observer counts four reset edges and sets armed at the next edge
  localparam int ARMING_RESET_EDGES = 4;
  localparam int ARMED_EDGE = 5;

  localparam int RUN_CYCLES = 24;
  localparam logic [63:0] LOAD_WORD = 64'hA5A5_0F0F_3C3C_9696;

  logic        clk = 1'b0;
  logic        port_rst_n;
  logic        rst_n;
  logic        scan_en;
  logic        ld_valid;
  logic [9:0]  ld_addr;
  logic [63:0] ld_data;
  logic        rb_req_valid;
  logic [9:0]  rb_req_addr;
  logic        rb_valid;
  logic [63:0] rb_data;
  logic [2:0]  load_select;
  logic [7:0]  load_word;
  logic [63:0] load_data;
  logic [2:0]  read_select;
  logic [7:0]  read_word;
  logic [1:0][7:0] agu_base;
  logic [1:0][7:0] agu_stride;
  logic [1:0][8:0] agu_length;
  logic [1:0]      agu_restart;
  logic [1:0][4:0] pe_rshift;
  logic [1:0][2:0] pe_shuffle;

  logic        armed;
  int          reset_edges;
  bit          conflict;
  string       start;
  int          edges;
  int          armed_edge;
  int          meets;
  int          errors;

  row_load dut (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .rb_req_valid (rb_req_valid),
    .rb_req_addr  (rb_req_addr),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .load_select  (load_select),
    .load_word    (load_word),
    .load_data    (load_data),
    .read_select  (read_select),
    .read_word    (read_word),
    .bank0_word   (64'h0000_0000_0000_00B0),
    .bank1_word   (64'h0000_0000_0000_00B1),
    .context_word (64'h0000_0000_0000_00C0),
    .agu_base     (agu_base),
    .agu_stride   (agu_stride),
    .agu_length   (agu_length),
    .agu_restart  (agu_restart),
    .pe_rshift    (pe_rshift),
    .pe_shuffle   (pe_shuffle)
  );

  assign armed = dut.u_checks_reset.armed;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edges, text);
  endtask

  always @(posedge clk)
    edges <= edges + 1;

  // Compare armed between the edges with the reset that was driven
  task automatic check_armed();
    logic expected;
    expected = reset_edges >= ARMING_RESET_EDGES && edges >= ARMED_EDGE;
    if (armed === 1'b1 && armed_edge < 0) begin
      armed_edge = edges;
      $display("assertion arming: armed after edge %0d", edges);
    end
    if (armed !== expected)
      fail($sformatf("armed %b after %0d edges with %0d reset edges, expected %b", armed, edges, reset_edges, expected));
  endtask

  always @(negedge clk) begin
    check_armed();
    if ((load_select & read_select) != 3'b000) begin
      meets++;
      $display("assertion arming: load and read-back meet at memory select %b after edge %0d, armed %b",
               load_select & read_select, edges, armed);
    end
  end

  // Check that the simulator drew the start that was asked for
  task automatic check_start();
    logic [143:0] start_bits;
    start_bits = {load_data, rb_data, load_word, read_word};
    $display("assertion arming: %s start, unreset flops %h, armed %b", start, start_bits, armed);
    case (start)
      "zero":   if (start_bits != '0) fail("start is not all zeros");
      "ones":   if (start_bits != '1) fail("start is not all ones");
      "random": if (start_bits == '0 || start_bits == '1) fail("start is not random");
      default:  fail($sformatf("unknown start %s", start));
    endcase
  endtask

  initial begin
    edges = 0;
    armed_edge = -1;
    meets = 0;
    errors = 0;
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = ARMING_RESET_EDGES;
    conflict = $test$plusargs("conflict");
    if (!$value$plusargs("start=%s", start))
      start = "zero";

    // Hold both resets from time 0 with idle ports
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    scan_en = 1'b0;
    ld_valid = 1'b0;
    ld_addr = '0;
    ld_data = '0;
    rb_req_valid = 1'b0;
    rb_req_addr = '0;
    #(PERIOD_NS * 0.25);
    check_start();
    check_armed();
    $display("assertion arming: reset low for %0d edges", reset_edges);

    repeat (reset_edges) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    $display("assertion arming: reset released after edge %0d", edges);

    // Drive a load and a read-back of bank 0 in the same cycle
    repeat (4) @(posedge clk);
    if (conflict) begin
      #(PERIOD_NS * 0.2);
      ld_valid = 1'b1;
      ld_addr = {TGT_BANK0, 8'd5};
      ld_data = LOAD_WORD;
      rb_req_valid = 1'b1;
      rb_req_addr = {TGT_BANK0, 8'd9};
      $display("assertion arming: load and read-back of bank 0 driven after edge %0d", edges);
      @(posedge clk);
      #(PERIOD_NS * 0.2);
      ld_valid = 1'b0;
      rb_req_valid = 1'b0;
    end
    repeat (RUN_CYCLES) @(posedge clk);

    // Report
    if (armed_edge < 0)
      $display("assertion arming: %0d edges, never armed, %0d meets, %0d errors", edges, meets, errors);
    else
      $display("assertion arming: %0d edges, armed after edge %0d, %0d meets, %0d errors",
               edges, armed_edge, meets, errors);
    if (conflict && meets != 1)
      fail($sformatf("%0d cycles in which the load and the read-back meet, expected 1", meets));
    if (errors == 0) begin
      $display("ASSERTION ARMING PASS");
    end else begin
      $display("ASSERTION ARMING FAIL");
      $error("assertion arming failed");
    end
    $finish;
  end
endmodule
