Release 2.1 bench: the bus_error and agu_hold checks inside the registers and loads runs and alone, the released checks that the new fields change, and the scripts read from the patched copy

diff -ruN a/tb/cgra_tb.sv b/tb/cgra_tb.sv
--- a/tb/cgra_tb.sv
+++ b/tb/cgra_tb.sv
@@ -659,7 +659,8 @@
     int          dfe_expects;
     int          l1_expects;
 
-    path = {"tests/cases/", name, ".hex"};
+    // Read the scripts that the patched model wrote beside the patched sources
+    path = {"build/eco2/src/tests/cases/", name, ".hex"};
 
     // Fill the script with an illegal opcode, so that a missing END is seen
     foreach (script[i])
@@ -931,7 +932,7 @@
     axi_write(REG_SEQ_IN_MASK0 + 12, 32'hA5A5_5A5A);
     axi_read(REG_SEQ_IN_MASK0 + 12, 32'hA5A5_5A5A);
     axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    axi_read(REG_IRQ_ENABLE, 32'h7);
+    axi_read(REG_IRQ_ENABLE, 32'hF);
     axi_write(REG_PERM_PAT + 12'h1BC, 32'hFFFF_FFFF);
     axi_read(REG_PERM_PAT + 12'h1BC, 32'hFF);
     axi_write(REG_PERM_PAT + 12'h1B8, 32'hDEAD_BEEF);
@@ -1021,7 +1022,7 @@
       axi_write(REG_PERM_PAT + 12'h40 * u, 0);
       axi_write(REG_PERM_PAT + 12'h40 * u + 4, 0);
     end
-    axi_write(REG_IRQ_STATUS, 32'h7);
+    axi_write(REG_IRQ_STATUS, 32'hF);
     axi_read(REG_IRQ_STATUS, 32'h0);
     l1_source.push(64'hF000_0000_0000_0003);
     load_context_all(5, WORD_PASS);
@@ -1090,7 +1091,7 @@
     wait_drain();
     wait_idle();
     axi_read(REG_BANK_OWNER, 32'h0);
-    axi_read(REG_IRQ_STATUS, 32'h1);
+    axi_read(REG_IRQ_STATUS, 32'h9);
   endtask
 
   // Hold rst_n low; late places the falling edge 100 ps before a clk edge
@@ -1132,7 +1133,7 @@
     // Start a long pass-through program and a read-back that the L1 sink stalls
     setup_program(0, 400, 16'h0);
     axi_write(REG_IRQ_ENABLE, 32'h1);
-    axi_write(REG_IRQ_STATUS, 32'h7);
+    axi_write(REG_IRQ_STATUS, 32'hF);
     stream_beats(400, 0);
     start_program();
     wait_beats_received(30);
@@ -1240,11 +1241,11 @@
     axi_read(REG_SEQ_REPEAT, 0);
     axi_read(REG_IRQ_ENABLE, 32'h3);
 
-    // Check that the abandoned program set no DONE
+    // Check that the abandoned program set no DONE, and that the refusals during the reset set BUS_ERROR
     wait_cycles(40);
     axi_read_value(REG_IRQ_STATUS, value, resp);
     $display("reset_core: IRQ_STATUS %08h after the abandoned program", value);
-    check(resp === OKAY && value === 32'h0, "the program abandoned by the core reset set a flag");
+    check(resp === OKAY && value === BUS_ERROR, "the program abandoned by the core reset set a flag, or BUS_ERROR is clear");
 
     // Run the surviving context again on the beats taken after the release
     setup_program(0, new_beats, 16'h0);
@@ -2214,7 +2215,7 @@
       masked.delete();
       for (int i = 0; i < 4; i++) begin
         words.push_back(random_beat());
-        masked.push_back(words[i] & ((i < 2) ? 64'h1FF_FFFF : 64'h71F));
+        masked.push_back(words[i] & ((i < 2) ? 64'h3FF_FFFF : 64'h71F));
       end
       l1_load(row, TARGET_REGS, 0, words);
       l1_read(row, TARGET_REGS, 0, masked);
@@ -2631,8 +2632,8 @@
           check(resp === SLVERR, $sformatf("START at the end of a program answered %0d", resp));
           wait_drain();
           wait_idle();
-          axi_read(REG_IRQ_STATUS, 1);
-          axi_write(REG_IRQ_STATUS, 1);
+          axi_read(REG_IRQ_STATUS, 32'h1 | BUS_ERROR);
+          axi_write(REG_IRQ_STATUS, 32'h1 | BUS_ERROR);
           wait_cycles(40);
           axi_read(REG_SEQ_STATUS, 0);
           axi_read(REG_IRQ_STATUS, 0);
@@ -2645,7 +2646,12 @@
     traffic_random();
   endtask
 
-  `include "cgra_tb_address_errors.svh"
+  // Include the patched checks by their path from the project's root, since the
+  // released tb/ folder, whose address error checks are release 2.0's, may come
+  // first in the simulator's include path.
+  `include "build/eco2/src/tb/cgra_tb_bus_error.svh"
+  `include "build/eco2/src/tb/cgra_tb_address_errors.svh"
+  `include "build/eco2/src/tb/cgra_tb_agu_hold.svh"
 
   // Main sequence
 
@@ -2734,6 +2740,7 @@
         gaps = 1'b1;
         run_script_test("loads");
         run_bank_sweep();
+        run_agu_hold();
       end
       "schedule": begin
         gaps = 1'b1;
@@ -2744,8 +2751,11 @@
       "registers": begin
         run_registers();
         run_address_errors();
+        run_bus_error();
       end
       "address_errors": run_address_errors();
+      "bus_error": run_bus_error();
+      "agu_hold": run_agu_hold();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "backpressure": run_backpressure();
diff -ruN a/tb/cgra_tb_address_errors.svh b/tb/cgra_tb_address_errors.svh
--- a/tb/cgra_tb_address_errors.svh
+++ b/tb/cgra_tb_address_errors.svh
@@ -97,7 +97,7 @@
                        REG_SEQ_IN_MASK0, REG_SEQ_IN_MASK0 + 4, REG_SEQ_IN_MASK0 + 8, REG_SEQ_IN_MASK0 + 12,
                        REG_PERM_PAT + 12'h008, REG_PERM_PAT + 12'h00C, REG_PERM_PAT + 12'h0E0,
                        REG_PERM_PAT + 12'h0E4, REG_PERM_PAT + 12'h1B8, REG_PERM_PAT + 12'h1BC};
-    register_fields[REG_IRQ_ENABLE] = 32'h7;
+    register_fields[REG_IRQ_ENABLE] = 32'hF;
     register_fields[REG_SEQ_START] = 32'h7F;
     register_fields[REG_SEQ_LENGTH] = 32'hFF;
     register_fields[REG_SEQ_REPEAT] = 32'hFFFF;
@@ -159,15 +159,18 @@
     core_answers++;
   endtask
 
+  // Each refusal sets BUS_ERROR, which every later read of IRQ_STATUS shows
   task automatic error_read(input logic [11:0] addr);
     axi_read(addr, 0, SLVERR);
     check_slave_time(1'b0, addr, "refused read of");
+    register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
     error_accesses++;
   endtask
 
   task automatic error_write(input logic [11:0] addr, input logic [31:0] value);
     axi_write(addr, value, SLVERR);
     check_slave_time(1'b1, addr, "refused write of");
+    register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
     error_accesses++;
   endtask
 
@@ -176,6 +179,7 @@
     axi_write_resp(addr, value, strobes, resp);
     check(resp === SLVERR, $sformatf("write of %03h with wstrb %h answered %0d, expected SLVERR", addr, strobes, resp));
     check_slave_time(1'b1, addr, $sformatf("write with wstrb %h of", strobes));
+    register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
     error_accesses++;
   endtask
 
@@ -183,6 +187,7 @@
   task automatic busy_write(input logic [11:0] addr, input logic [31:0] value);
     axi_write(addr, value, SLVERR);
     check_core_time(addr, "write while busy of");
+    register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
     error_accesses++;
   endtask
 
@@ -242,6 +247,8 @@
       check_slave_time(1'b0, read_addr, "refused read beside a write, of");
     if (write_legal)
       register_expected[write_addr] = write_value & register_fields[write_addr];
+    if (!read_legal || !write_legal)
+      register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
     error_accesses += !read_legal + !write_legal;
     legal_accesses += read_legal + write_legal;
   endtask
@@ -261,6 +268,7 @@
       if (is_hole(addr)) begin
         check(resp === SLVERR && value === 0,
               $sformatf("read of unmapped word %03h gave %08h resp %0d", addr, value, resp));
+        register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
         holes++;
       end else begin
         check(resp === OKAY, $sformatf("read of register %03h answered %0d", addr, resp));
@@ -321,6 +329,7 @@
           else
             met_released++;
         end
+        register_expected[REG_IRQ_STATUS] |= BUS_ERROR;
         error_accesses++;
         legal_accesses++;
       end
@@ -351,7 +360,7 @@
 
     // Give every listed register a value of its own
     $display("address_errors: registers set to known values, cycle %0d", cycle);
-    axi_write(REG_IRQ_STATUS, 32'h7);
+    axi_write(REG_IRQ_STATUS, 32'hF);
     axi_write(REG_DROP_COUNT, 32'h0);
     foreach (writable_addrs[i])
       legal_write(writable_addrs[i], random_value(writable_addrs[i]));
@@ -494,10 +503,10 @@
     program_busy = 1'b0;
     register_expected[REG_SEQ_STATUS] = 32'h0;
     register_expected[REG_BANK_OWNER] = 32'h0;
-    register_expected[REG_IRQ_STATUS] = 32'h1;
+    register_expected[REG_IRQ_STATUS] |= 32'h1;
     check_unchanged("the program");
     axi_write(REG_IRQ_STATUS, 32'h1);
-    register_expected[REG_IRQ_STATUS] = 32'h0;
+    register_expected[REG_IRQ_STATUS] &= ~32'h1;
 
     // Check every kind of error while the core is in reset, beside AXI-domain accesses
     $display("address_errors: errors during a core reset, cycle %0d", cycle);
@@ -571,8 +580,9 @@
         dfe_sink.expect_beat(held[i]);
       dfe_sink.set_mode(READY_HIGH, 0, 1);
       wait_drain();
-      axi_read(REG_IRQ_STATUS, 32'h3);
-      axi_write(REG_IRQ_STATUS, 32'h3);
+      axi_read(REG_IRQ_STATUS, register_expected[REG_IRQ_STATUS] | 32'h3);
+      axi_write(REG_IRQ_STATUS, 32'hF);
+      register_expected[REG_IRQ_STATUS] = 32'h0;
     end
 
     $display("address_errors: %0d refusals of the slave answered %0d edge after their handshake, %0d core answers %0d to %0d edges after it",
diff -ruN a/tb/cgra_tb_agu_hold.svh b/tb/cgra_tb_agu_hold.svh
--- /dev/null
+++ b/tb/cgra_tb_agu_hold.svh
@@ -0,0 +1,203 @@
+// Address generator hold checks
+
+  localparam logic [63:0] AGU_FIELDS = 64'h3FF_FFFF;
+
+  // Generator settings of bank k in row r, at index 2r + k
+  int          hold_base [16];
+  int          hold_stride [16];
+  int          hold_length [16];
+  bit          hold_set [16];
+  int          hold_offset [16];
+  int          hold_stops;
+  int          hold_wraps;
+
+  // Expected bank words, at 256 times the generator's index plus the word address
+  logic [63:0] hold_image [int];
+
+  // Step an offset by the plan's rule, leaving it where it is when hold stops a wrap
+  function automatic int next_offset(input int offset, input int stride, input int length, input bit hold);
+    int t;
+    t = offset + stride;
+    if (t >= length) begin
+      if (hold)
+        return offset;
+      t = t - length;
+    end
+    return t % 512;
+  endfunction
+
+  function automatic logic [63:0] hold_register(input int index);
+    logic [63:0] word;
+    word = agu_register(hold_base[index], hold_stride[index], hold_length[index]);
+    word[25] = hold_set[index];
+    return word;
+  endfunction
+
+  function automatic int hold_address(input int index);
+    return (hold_base[index] + hold_offset[index]) % 256;
+  endfunction
+
+  // Read every word of the expected image and compare it, one mismatch reported per bank
+  task automatic check_hold_image(input string after);
+    int first_beat;
+    int beat;
+    int bad_bank;
+    int bad_banks;
+    first_beat = l1_out_log.size();
+    foreach (hold_image[key]) begin
+      l1_source.push(header(CMD_READ, key / 512, (key / 256 % 2) ? TARGET_BANK1 : TARGET_BANK0, key % 256, 1));
+      l1_sink.expect_any();
+    end
+    wait_drain();
+    beat = first_beat;
+    bad_bank = -1;
+    bad_banks = 0;
+    foreach (hold_image[key]) begin
+      int index;
+      index = key / 256;
+      if (index != bad_bank && l1_out_log[beat] !== hold_image[key]) begin
+        fail($sformatf("agu_hold: after %s, row %0d bank %0d (stride %0d, length %0d, hold %0d) word %0d is %016h, expected %016h",
+                       after, index / 2, index % 2, hold_stride[index], hold_length[index], hold_set[index],
+                       key % 256, l1_out_log[beat], hold_image[key]));
+        bad_bank = index;
+        bad_banks++;
+      end
+      beat++;
+    end
+    if (bad_banks == 0)
+      $display("agu_hold: %0d words of all 16 banks as expected after %s", hold_image.size(), after);
+  endtask
+
+  // Run steps that write each input beat into both banks of every row
+  task automatic run_hold_steps(input int addr, input int steps);
+    logic [63:0] beat;
+    setup_steps(addr, 1, steps, 16'hFFFF, 1'b1);
+    wait_idle();
+    for (int s = 0; s < steps; s++) begin
+      beat = random_beat();
+      dfe_source.push(beat);
+      dfe_sink.expect_beat(beat);
+      for (int index = 0; index < 16; index++) begin
+        hold_image[256 * index + hold_address(index)] = beat;
+        if (hold_offset[index] + hold_stride[index] >= hold_length[index]) begin
+          hold_stops += hold_set[index];
+          hold_wraps += !hold_set[index];
+        end
+        hold_offset[index] = next_offset(hold_offset[index], hold_stride[index], hold_length[index], hold_set[index]);
+      end
+    end
+    start_program();
+    wait_drain();
+    wait_idle();
+  endtask
+
+  // Read the four tile registers of a row and compare them with the expected words
+  task automatic check_tile_registers(input int row, input logic [63:0] expected [4], input string what);
+    int first_beat;
+    first_beat = l1_out_log.size();
+    l1_source.push(header(CMD_READ, row, TARGET_REGS, 0, 4));
+    for (int i = 0; i < 4; i++)
+      l1_sink.expect_any();
+    wait_drain();
+    for (int i = 0; i < 4; i++)
+      check(l1_out_log[first_beat + i] === expected[i],
+            $sformatf("agu_hold: %s, row %0d tile register %0d reads %016h, expected %016h",
+                      what, row, i, l1_out_log[first_beat + i], expected[i]));
+  endtask
+
+  task automatic run_agu_hold();
+    localparam int ADDR = 40;
+    logic [63:0] words [$];
+    logic [63:0] expected [4];
+
+    // Check the read-back of bit 25 beside the other fields
+    $display("agu_hold: read-back of the hold bit, cycle %0d", cycle);
+    for (int row = 0; row < 8; row++) begin
+      words.delete();
+      words.push_back((row % 2) ? 64'hFFFF_FFFF_FFFF_FFFF : ({$urandom, $urandom} | 64'h200_0000));
+      words.push_back((row % 2) ? ({$urandom, $urandom} | 64'h200_0000) : 64'hFFFF_FFFF_FFFF_FFFF);
+      words.push_back(64'd0);
+      words.push_back(64'd0);
+      l1_load(row, TARGET_REGS, 0, words);
+      foreach (expected[i])
+        expected[i] = words[i] & ((i < 2) ? AGU_FIELDS : 64'h71F);
+      check_tile_registers(row, expected, "hold bit written as 1");
+    end
+
+    // Settings: hold on one generator of each row and off on the other, strides
+    // within the length, beyond it, above it from the first step, and a length of 0
+    $display("agu_hold: generators with and without hold, cycle %0d", cycle);
+    clear_configuration();
+    hold_stride = '{7, 7, 7, 7, 50, 50, 50, 50, 13, 1, 1, 13, 255, 255, 3, 3};
+    hold_length = '{40, 40, 40, 40, 40, 40, 40, 40, 64, 3, 3, 64, 300, 300, 0, 0};
+    hold_set = '{1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0};
+    for (int index = 0; index < 16; index++) begin
+      hold_base[index] = (index % 2) ? 130 : 10;
+      hold_offset[index] = 0;
+    end
+    hold_image.delete();
+    hold_stops = 0;
+    hold_wraps = 0;
+
+    // Write every word that the three programs touch with a background word first
+    begin
+      int offset [16];
+      offset = hold_offset;
+      for (int s = 0; s < 17; s++) begin
+        if (s == 14)
+          offset = '{default: 0};
+        for (int index = 0; index < 16; index++) begin
+          hold_image[256 * index + (hold_base[index] + offset[index]) % 256] = random_beat();
+          offset[index] = next_offset(offset[index], hold_stride[index], hold_length[index], hold_set[index]);
+        end
+      end
+    end
+    foreach (hold_image[key])
+      l1_load_word(key / 512, (key / 256 % 2) ? TARGET_BANK1 : TARGET_BANK0, key % 256, hold_image[key]);
+    for (int row = 0; row < 8; row++) begin
+      words.delete();
+      words.push_back(hold_register(2 * row));
+      words.push_back(hold_register(2 * row + 1));
+      words.push_back(64'd0);
+      words.push_back(64'd0);
+      l1_load(row, TARGET_REGS, 0, words);
+    end
+    words.delete();
+    words.push_back(context_word(element_word(ALU_PASS, SOURCE_LINK_LO, SOURCE_LINK_LO, 0, 0, 1'b0, 0),
+                                 element_word(ALU_PASS, SOURCE_LINK_HI, SOURCE_LINK_LO, 0, 0, 1'b0, 0),
+                                 BANK_OP_WRITE, BANK_OP_WRITE));
+    for (int row = 0; row < 8; row++)
+      l1_load(row, TARGET_CONTEXT, ADDR, words);
+
+    // Ten steps take every generator past its wrap point
+    run_hold_steps(ADDR, 10);
+    check_hold_image("10 steps");
+
+    // A second program starts where the first one left each generator
+    run_hold_steps(ADDR, 4);
+    check_hold_image("4 more steps in a second program");
+
+    // Writing the registers again sets every offset to 0, with hold still set
+    $display("agu_hold: registers written again, cycle %0d", cycle);
+    for (int row = 0; row < 8; row++) begin
+      words.delete();
+      words.push_back(hold_register(2 * row));
+      words.push_back(hold_register(2 * row + 1));
+      words.push_back(64'd0);
+      words.push_back(64'd0);
+      l1_load(row, TARGET_REGS, 0, words);
+    end
+    hold_offset = '{default: 0};
+    run_hold_steps(ADDR, 3);
+    check_hold_image("3 steps after the registers were written again");
+
+    // A tile reset returns the hold bit to 0 with the rest of the register
+    $display("agu_hold: tile registers after a core reset, cycle %0d", cycle);
+    wait_drain();
+    pulse_core_reset(8, 1'b0);
+    wait_core_ready();
+    expected = '{default: 64'd0};
+    for (int row = 0; row < 8; row++)
+      check_tile_registers(row, expected, "after a core reset");
+    $display("agu_hold: %0d steps held by hold and %0d wrapped without it", hold_stops, hold_wraps);
+  endtask
diff -ruN a/tb/cgra_tb_bus_error.svh b/tb/cgra_tb_bus_error.svh
--- /dev/null
+++ b/tb/cgra_tb_bus_error.svh
@@ -0,0 +1,218 @@
+// Bus error flag checks
+
+  localparam logic [31:0] BUS_ERROR = 32'h8;
+
+  // Edge of the last response valid to rise with its code, and of the last irq change
+  longint      response_rise_edge = -1;
+  logic [1:0]  response_rise_code;
+  longint      irq_change_edge = -1;
+  logic        bvalid_seen = 1'b0;
+  logic        rvalid_seen = 1'b0;
+  logic        irq_seen = 1'b0;
+  int          irq_delay;
+  int          bus_error_sets;
+
+  // Watch both response valids and irq at every axi_aclk edge
+  // Every signal is sampled before the edge, so the difference of two recorded
+  // edges is the true distance between the two changes.
+  always @(posedge axi_aclk) begin
+    if (axil_bvalid === 1'b1 && bvalid_seen !== 1'b1) begin
+      response_rise_edge = acycle;
+      response_rise_code = axil_bresp;
+    end
+    if (axil_rvalid === 1'b1 && rvalid_seen !== 1'b1) begin
+      response_rise_edge = acycle;
+      response_rise_code = axil_rresp;
+    end
+    if (irq !== irq_seen)
+      irq_change_edge = acycle;
+    bvalid_seen = axil_bvalid;
+    rvalid_seen = axil_rvalid;
+    irq_seen = irq;
+  end
+
+  // Check that irq settles at a level, changed by the response that rose at the given edge
+  // irq follows BUS_ERROR as it follows its enable, so both take the same number of edges.
+  task automatic expect_irq_after(input longint rise_edge, input logic level, input string what);
+    repeat (8) @(posedge axi_aclk);
+    check(irq === level && irq_change_edge - rise_edge == irq_delay,
+          $sformatf("%s: irq is %b, last changed %0d axi_aclk edges after the response valid rose, expected %b after %0d",
+                    what, irq, irq_change_edge - rise_edge, level, irq_delay));
+  endtask
+
+  // Clear BUS_ERROR with a write of one, and check that irq falls as it rose
+  task automatic clear_bus_error(input string what);
+    axi_write(REG_IRQ_STATUS, BUS_ERROR);
+    expect_irq_after(response_rise_edge, 1'b0, {what, ", then cleared"});
+    axi_read(REG_IRQ_STATUS, 0);
+  endtask
+
+  // Check that the last access set BUS_ERROR at the edge at which its SLVERR response valid rose
+  task automatic expect_bus_error_set(input string what);
+    longint rise_edge;
+    rise_edge = response_rise_edge;
+    check(response_rise_code === SLVERR, $sformatf("%s: the response valid rose with code %0d", what, response_rise_code));
+    expect_irq_after(rise_edge, 1'b1, what);
+    axi_read(REG_IRQ_STATUS, BUS_ERROR);
+    clear_bus_error(what);
+    bus_error_sets++;
+  endtask
+
+  // Check that answers OKAY leave the flag clear
+  task automatic expect_bus_error_clear(input string what);
+    repeat (8) @(posedge axi_aclk);
+    check(irq === 1'b0, $sformatf("irq high after %s", what));
+    axi_read(REG_IRQ_STATUS, 0);
+  endtask
+
+  task automatic run_bus_error();
+    logic [31:0] value;
+    logic [1:0]  resp;
+    logic [31:0] read_value;
+    logic [1:0]  read_resp;
+    logic [1:0]  write_resp;
+    bit          read_done;
+    bit          write_done;
+    longint      rise_edge;
+    int          guard;
+
+    bus_error_sets = 0;
+    traffic_random();
+    axi.skew = 1'b0;
+
+    // Check the enable's width and the reserved bits
+    $display("bus_error: IRQ_ENABLE bit 3 and reserved bits, cycle %0d", cycle);
+    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    axi_read(REG_IRQ_ENABLE, 32'hF);
+    axi_write(REG_IRQ_ENABLE, 32'h0);
+    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    axi_read(REG_IRQ_STATUS, 0);
+
+    // Set the flag with irq masked, then enable it alone
+    $display("bus_error: flag set without its enable, then enabled, cycle %0d", cycle);
+    axi_read(12'h010, 0, SLVERR);
+    repeat (8) @(posedge axi_aclk);
+    check(irq === 1'b0, "irq high with BUS_ERROR set and IRQ_ENABLE 0");
+    axi_read(REG_IRQ_STATUS, BUS_ERROR);
+    axi_write(REG_IRQ_ENABLE, 32'h7);
+    repeat (8) @(posedge axi_aclk);
+    check(irq === 1'b0, "irq high with BUS_ERROR set and only IRQ_ENABLE bits [2:0] set");
+    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFF0);
+    axi_read(REG_IRQ_STATUS, BUS_ERROR);
+
+    // Measure how many edges irq takes behind the response of the enabling write
+    axi_write(REG_IRQ_ENABLE, BUS_ERROR);
+    rise_edge = response_rise_edge;
+    repeat (8) @(posedge axi_aclk);
+    irq_delay = int'(irq_change_edge - rise_edge);
+    $display("bus_error: irq rose %0d axi_aclk edges after the response valid of the IRQ_ENABLE write", irq_delay);
+    check(irq === 1'b1 && irq_delay >= 0, "irq not raised by BUS_ERROR once IRQ_ENABLE bit 3 was set");
+    clear_bus_error("flag set by a read of 010");
+
+    // Refusals of the slave on both channels
+    $display("bus_error: refusals of the slave, cycle %0d", cycle);
+    axi_read(12'h5C0, 0, SLVERR);
+    expect_bus_error_set("read of the unmapped word 5C0");
+    axi_write(12'h11C, 32'hFFFF_FFFF, SLVERR);
+    expect_bus_error_set("write of the unmapped word 11C");
+    axi_write(REG_ID, 32'h0, SLVERR);
+    expect_bus_error_set("write of ID");
+    axi_write(REG_BANK_OWNER, 32'hFFFF, SLVERR);
+    expect_bus_error_set("write of BANK_OWNER");
+    axi_write_resp(REG_SEQ_LENGTH, 32'h5, 4'h3, resp);
+    check(resp === SLVERR, $sformatf("SEQ_LENGTH write with wstrb 3 answered %0d", resp));
+    expect_bus_error_set("SEQ_LENGTH write with wstrb 3");
+
+    // Answers OKAY, from the slave and through the core
+    $display("bus_error: answers OKAY leave the flag clear, cycle %0d", cycle);
+    axi_read(REG_ID, ID_VALUE);
+    axi_write(REG_SEQ_LENGTH, 32'h5);
+    axi_read(REG_SEQ_LENGTH, 32'h5);
+    axi_write(REG_DROP_COUNT, 32'h0);
+    axi_write(REG_IRQ_ENABLE, BUS_ERROR);
+    expect_bus_error_clear("accesses answered OKAY");
+
+    // A refused write of ones to IRQ_STATUS sets the flag and never clears it
+    $display("bus_error: refused writes to IRQ_STATUS, cycle %0d", cycle);
+    axi_write_resp(REG_IRQ_STATUS, 32'hF, 4'h1, resp);
+    check(resp === SLVERR, $sformatf("IRQ_STATUS write with wstrb 1 answered %0d", resp));
+    rise_edge = response_rise_edge;
+    expect_irq_after(rise_edge, 1'b1, "IRQ_STATUS write of ones with wstrb 1, flag clear");
+    axi_read(REG_IRQ_STATUS, BUS_ERROR);
+    axi_write_resp(REG_IRQ_STATUS, 32'hF, 4'hE, resp);
+    check(resp === SLVERR, $sformatf("IRQ_STATUS write with wstrb E answered %0d", resp));
+    rise_edge = response_rise_edge;
+    repeat (8) @(posedge axi_aclk);
+    check(irq === 1'b1 && irq_change_edge < rise_edge, "irq changed after a refused write of ones to IRQ_STATUS with the flag set");
+    axi_read(REG_IRQ_STATUS, BUS_ERROR);
+    clear_bus_error("refused writes to IRQ_STATUS");
+
+    // Set the flag right after its clear, and present a read of IRQ_STATUS with a refused write
+    // The slave serves the read first, so the read must not see the flag of the write behind it.
+    $display("bus_error: refusal right after a clear, and beside a read of IRQ_STATUS, cycle %0d", cycle);
+    axi_read(12'h3FC, 0, SLVERR);
+    axi_write(REG_IRQ_STATUS, BUS_ERROR);
+    axi_read(12'h134, 0, SLVERR);
+    expect_bus_error_set("read of 134 right after a clear");
+    @(posedge axi_aclk);
+    #(period_ns * 0.5);
+    fork
+      axi.write(12'hFFC, 32'h0, 4'hF, write_resp, write_done);
+      axi.read(REG_IRQ_STATUS, read_value, read_resp, read_done);
+    join
+    check(read_done && read_resp === OKAY && read_value === 0,
+          $sformatf("IRQ_STATUS read beside a refused write gave %08h resp %0d, expected 0 from before the write", read_value, read_resp));
+    check(write_done && write_resp === SLVERR, $sformatf("write of FFC beside a read answered %0d", write_resp));
+    expect_bus_error_set("write of FFC beside a read of IRQ_STATUS");
+
+    // A write that the core refuses while busy, answered later than the slave's own refusals
+    $display("bus_error: refusal by the core while busy, cycle %0d", cycle);
+    load_context_all(6, WORD_PASS);
+    setup_program(6, 2, 16'h0);
+    start_program();
+    guard = 0;
+    do begin
+      axi_read_value(REG_SEQ_STATUS, value, resp);
+      guard++;
+    end while (value[0] !== 1'b1 && guard < 50);
+    check(value[0] === 1'b1, $sformatf("SEQ_STATUS %08h, BUSY never seen while the program waits for input", value));
+    axi_write(REG_SEQ_START, 32'h11, SLVERR);
+    check_core_time(REG_SEQ_START, "write while busy of");
+    expect_bus_error_set("SEQ_START write refused by the core while busy");
+    stream_beats(2, 0);
+    wait_drain();
+    wait_idle();
+    axi_read(REG_IRQ_STATUS, 32'h1);
+    axi_write(REG_IRQ_STATUS, 32'h1);
+
+    // A core-domain read during a core reset, and the flag kept through the core reset
+    $display("bus_error: refusal during a core reset, cycle %0d", cycle);
+    traffic_full_rate();
+    fork
+      pulse_core_reset(300, 1'b0);
+      begin
+        wait (core_edges_low >= 5);
+        axi_read(REG_SEQ_STATUS, 0, SLVERR);
+        expect_bus_error_set("SEQ_STATUS read during a core reset");
+        axi_write(REG_SEQ_REPEAT, 32'h3, SLVERR);
+        rise_edge = response_rise_edge;
+        expect_irq_after(rise_edge, 1'b1, "SEQ_REPEAT write during a core reset");
+        check(!rst_n, "the core reset ended before the checks were done");
+      end
+    join
+    wait_core_ready();
+    axi_read(REG_IRQ_STATUS, BUS_ERROR);
+    check(irq === 1'b1, "irq low after the core reset with BUS_ERROR set and enabled");
+
+    // Reset the AXI domain with the flag set and enabled
+    $display("bus_error: AXI reset with BUS_ERROR set and enabled, cycle %0d", cycle);
+    pulse_axi_reset(10);
+    check(irq === 1'b0, "irq high at the AXI reset release");
+    axi_read(REG_IRQ_STATUS, 0);
+    axi_window = 1'b0;
+    axi_read(REG_IRQ_ENABLE, 0);
+    check(irq === 1'b0, "irq high after the AXI reset");
+
+    $display("bus_error: %0d refusals set BUS_ERROR at the edge of their response, irq %0d edges behind", bus_error_sets, irq_delay);
+    traffic_random();
+  endtask
