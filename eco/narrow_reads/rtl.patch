--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -2,9 +2,10 @@
 //
 // hresetn is the slave's synchronous reset, with no added stage. Transfers are
 // taken in the cycle of their address phase (hsel, hready and NONSEQ or SEQ).
-// A transfer whose hsize is not 2 gets the two-cycle ERROR response. Reads and
-// writes of registers have no wait state; a write lands at the end of its data
-// phase. A write to COMMAND holds hreadyout low: it waits for the command
+// A read of hsize 0, 1 or 2 returns the whole register word. Any other read,
+// and a write whose hsize is not 2, gets the two-cycle ERROR response. Reads
+// and writes of registers have no wait state; a write lands at the end of its
+// data phase. A write to COMMAND holds hreadyout low: it waits for the command
 // crossing to be idle, is refused with ERROR if the compute domain is in reset
 // or the layer is invalid, else offers LAYER and TILES to the compute domain
 // and answers with its outcome. hreadyout and hresp come from flip-flops.
@@ -63,6 +64,7 @@
   logic [2:0]  data_phase_addr;
   logic        take;
   logic        ends;
+  logic        size_ok;
 
   logic [5:0]  layer_pairs;
   logic        layer_dense;
@@ -72,6 +74,8 @@
   logic        layer_ok;
 
   assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
+  // Byte and halfword reads take the whole word, and bits 1:0 stay undecoded
+  assign size_ok = ahb_hwrite ? (ahb_hsize == 3'b010) : (ahb_hsize <= 3'b010);
   // Data phases that end in this cycle (hreadyout high)
   assign ends = (phase == PHASE_IDLE) | (phase == PHASE_READ) | (phase == PHASE_WRITE) |
                 (phase == PHASE_ERROR2) | (phase == PHASE_COMMAND_OK);
@@ -91,7 +95,7 @@
     if (ends) begin
       if (!take)
         phase_next = PHASE_IDLE;
-      else if (ahb_hsize != 3'b010)
+      else if (!size_ok)
         phase_next = PHASE_ERROR1;
       else if (!ahb_hwrite)
         phase_next = PHASE_READ;
@@ -160,7 +164,7 @@
     ahb_hrdata = 32'd0;
     if (phase == PHASE_READ) begin
       case (data_phase_addr)
-        OFFSET_ID:     ahb_hrdata = {16'h5753, 8'h01, 8'(COLUMNS)};
+        OFFSET_ID:     ahb_hrdata = {16'h5753, 8'h02, 8'(COLUMNS)};
         OFFSET_LAYER:  ahb_hrdata = {21'd0, layer_drain, layer_clear, layer_dense, 2'd0, layer_pairs};
         OFFSET_TILES:  ahb_hrdata = {16'd0, tiles};
         OFFSET_STATUS: ahb_hrdata = {28'd0, status_queued, (status_queued != 2'd0), in_reset};
