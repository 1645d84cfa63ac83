Revision 2 of the top's RTL: SYNC_COUNT fields stop at 0xFFFF, ID reads 0x534E4A32

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -37,7 +37,7 @@
     output logic [7:0]   lane_status_ack
 );
 
-    localparam logic [31:0] ID        = 32'h534E4A31;
+    localparam logic [31:0] ID        = 32'h534E4A32;
     localparam logic [11:0] LAST_BX   = 12'd3563;
     localparam logic [4:0]  MAX_DELAY = 5'(WORD_DELAY_DEPTH);
 
--- a/rtl/slot_sched.sv
+++ b/rtl/slot_sched.sv
@@ -93,10 +93,11 @@
                       && slot_bx_q == orbit_bx;
             restart_q    <= bx_reset_q | slip_found;
             slip_event_q <= slip_found;
-            if (bx_reset_q) begin
+            // Both counts stop at their top value until reset
+            if (bx_reset_q && bx_reset_count != 16'hFFFF) begin
                 bx_reset_count <= bx_reset_count + 16'd1;
             end
-            if (slip_event_q) begin
+            if (slip_event_q && slip_count != 16'hFFFF) begin
                 slip_count <= slip_count + 16'd1;
             end
         end
