Release 1.1 register decode: writes to ID, RESET_STATUS, SEQ_STATUS and BANK_OWNER answer SLVERR

--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -47,6 +47,10 @@
   localparam logic [9:0] IRQ_STATUS_WORD = 10'h002;
   localparam logic [9:0] IRQ_ENABLE_WORD = 10'h003;
 
+  // Word addresses of the read-only core-domain registers
+  localparam logic [9:0] SEQ_STATUS_WORD = 10'h041;
+  localparam logic [9:0] BANK_OWNER_WORD = 10'h046;
+
   typedef enum logic [2:0] {
     WAIT_REQUEST,
     HANDSHAKE,
@@ -74,6 +78,7 @@
 
   logic        local_word;
   logic        core_word;
+  logic        read_only_word;
   logic        finish;
   logic        finish_error;
   logic [31:0] finish_rdata;
@@ -104,6 +109,8 @@
   assign core_word  = ((access_addr >= 10'h040) && (access_addr <= 10'h046))
                    || ((access_addr >= 10'h048) && (access_addr <= 10'h04C))
                    || ((access_addr >= 10'h100) && (access_addr <= 10'h16F));
+  assign read_only_word = (access_addr == ID_WORD) || (access_addr == RESET_WORD)
+                       || (access_addr == SEQ_STATUS_WORD) || (access_addr == BANK_OWNER_WORD);
 
   // Answer at once unless the core must be asked
   always_comb begin
@@ -113,13 +120,13 @@
     bridge_start = 1'b0;
     clear_mask   = 3'd0;
     if (state == EXECUTE) begin
-      if (access_write && !access_whole) begin
+      if (access_write && (!access_whole || read_only_word)) begin
         finish       = 1'b1;
         finish_error = 1'b1;
       end else if (local_word) begin
         finish = 1'b1;
         case (access_addr[1:0])
-          ID_WORD[1:0]:         finish_rdata = access_write ? 32'd0 : ID_VALUE;
+          ID_WORD[1:0]:         finish_rdata = ID_VALUE;
           RESET_WORD[1:0]:      finish_rdata = {31'd0, core_in_reset};
           IRQ_STATUS_WORD[1:0]: finish_rdata = {29'd0, irq_status};
           default:              finish_rdata = {29'd0, irq_enable};
