Release 2.1 RTL: BUS_ERROR in IRQ_STATUS and IRQ_ENABLE bit 3, and the hold bit 25 of AGU0 and AGU1

diff -ruN a/rtl/axil_slave.sv b/rtl/axil_slave.sv
--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -73,8 +73,8 @@
   logic [31:0] access_wdata;
   logic        access_whole;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
 
   logic        local_word;
   logic        core_word;
@@ -82,7 +82,7 @@
   logic        finish;
   logic        finish_error;
   logic [31:0] finish_rdata;
-  logic [2:0]  clear_mask;
+  logic [3:0]  clear_mask;
 
   // Register the request channels next to the pins
   always_ff @(posedge clk) begin
@@ -118,7 +118,7 @@
     finish_error = 1'b0;
     finish_rdata = 32'd0;
     bridge_start = 1'b0;
-    clear_mask   = 3'd0;
+    clear_mask   = 4'd0;
     if (state == EXECUTE) begin
       if (access_write && (!access_whole || read_only_word)) begin
         finish       = 1'b1;
@@ -128,11 +128,11 @@
         case (access_addr[1:0])
           ID_WORD[1:0]:         finish_rdata = ID_VALUE;
           RESET_WORD[1:0]:      finish_rdata = {31'd0, core_in_reset};
-          IRQ_STATUS_WORD[1:0]: finish_rdata = {29'd0, irq_status};
-          default:              finish_rdata = {29'd0, irq_enable};
+          IRQ_STATUS_WORD[1:0]: finish_rdata = {28'd0, irq_status};
+          default:              finish_rdata = {28'd0, irq_enable};
         endcase
         if (access_write && (access_addr[1:0] == IRQ_STATUS_WORD[1:0])) begin
-          clear_mask = access_wdata[2:0];
+          clear_mask = access_wdata[3:0];
         end
       end else if (!core_word || core_in_reset) begin
         finish       = 1'b1;
@@ -241,15 +241,16 @@
   end
 
   // Keep the interrupt flags; a new event wins over a clear
+  // BUS_ERROR is set at the edge at which a response valid rises with SLVERR.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 3'd0;
-      irq_enable <= 3'd0;
+      irq_status <= 4'd0;
+      irq_enable <= 4'd0;
       irq        <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~clear_mask) | irq_events;
+      irq_status <= (irq_status & ~clear_mask) | {finish && finish_error, irq_events};
       if (finish && access_write && !finish_error && local_word && (access_addr[1:0] == IRQ_ENABLE_WORD[1:0])) begin
-        irq_enable <= access_wdata[2:0];
+        irq_enable <= access_wdata[3:0];
       end
       irq <= |(irq_status & irq_enable);
     end
diff -ruN a/rtl/bank_agu.sv b/rtl/bank_agu.sv
--- a/rtl/bank_agu.sv
+++ b/rtl/bank_agu.sv
@@ -6,6 +6,7 @@
   input  logic [7:0] stride,
   input  logic [8:0] length,
   input  logic       restart,
+  input  logic       hold,
   input  logic       advance,
   output logic [7:0] address
 );
@@ -26,10 +27,11 @@
   assign offset_next = difference[10] ? sum : difference[8:0];
 
   // Hold the offset, cleared by reset and by a register write
+  // With hold set, a step that would wrap leaves the offset where it is.
   always_ff @(posedge clk) begin
     if (!rst_n || restart) begin
       offset <= '0;
-    end else if (advance) begin
+    end else if (advance && (difference[10] || !hold)) begin
       offset <= offset_next;
     end
   end
diff -ruN a/rtl/cgra_row.sv b/rtl/cgra_row.sv
--- a/rtl/cgra_row.sv
+++ b/rtl/cgra_row.sv
@@ -77,6 +77,7 @@
   logic [1:0][7:0]  agu_base;
   logic [1:0][7:0]  agu_stride;
   logic [1:0][8:0]  agu_length;
+  logic [1:0]       agu_hold;
   logic [1:0]       agu_restart;
   logic [1:0][4:0]  pe_rshift;
   logic [1:0][2:0]  pe_shuffle;
@@ -104,6 +105,7 @@
     .agu_base    (agu_base),
     .agu_stride  (agu_stride),
     .agu_length  (agu_length),
+    .agu_hold    (agu_hold),
     .agu_restart (agu_restart),
     .pe_rshift   (pe_rshift),
     .pe_shuffle  (pe_shuffle)
@@ -169,6 +171,7 @@
       .stride (agu_stride[k]),
       .length (agu_length[k]),
       .restart(agu_restart[k]),
+      .hold   (agu_hold[k]),
       .advance(bank_advance[k] || array_write),
       .address(agu_address)
     );
diff -ruN a/rtl/row_load.sv b/rtl/row_load.sv
--- a/rtl/row_load.sv
+++ b/rtl/row_load.sv
@@ -27,6 +27,7 @@
   output logic [1:0][7:0] agu_base,
   output logic [1:0][7:0] agu_stride,
   output logic [1:0][8:0] agu_length,
+  output logic [1:0]      agu_hold,
   output logic [1:0]      agu_restart,
   output logic [1:0][4:0] pe_rshift,
   output logic [1:0][2:0] pe_shuffle
@@ -77,6 +78,7 @@
       agu_base   <= '0;
       agu_stride <= '0;
       agu_length <= '0;
+      agu_hold   <= '0;
       pe_rshift  <= '0;
       pe_shuffle <= '0;
     end else if (register_write) begin
@@ -85,11 +87,13 @@
           agu_base[0]   <= load_data[7:0];
           agu_stride[0] <= load_data[15:8];
           agu_length[0] <= load_data[24:16];
+          agu_hold[0]   <= load_data[25];
         end
         2'd1: begin
           agu_base[1]   <= load_data[7:0];
           agu_stride[1] <= load_data[15:8];
           agu_length[1] <= load_data[24:16];
+          agu_hold[1]   <= load_data[25];
         end
         2'd2: begin
           pe_rshift[0]  <= load_data[4:0];
@@ -133,8 +137,8 @@
     register_word = '0;
     if (read_in_range[3]) begin
       case (read_index[3])
-        2'd0:    register_word[24:0] = {agu_length[0], agu_stride[0], agu_base[0]};
-        2'd1:    register_word[24:0] = {agu_length[1], agu_stride[1], agu_base[1]};
+        2'd0:    register_word[25:0] = {agu_hold[0], agu_length[0], agu_stride[0], agu_base[0]};
+        2'd1:    register_word[25:0] = {agu_hold[1], agu_length[1], agu_stride[1], agu_base[1]};
         2'd2:    register_word[10:0] = {pe_shuffle[0], 3'b000, pe_rshift[0]};
         default: register_word[10:0] = {pe_shuffle[1], 3'b000, pe_rshift[1]};
       endcase
