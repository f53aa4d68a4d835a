--- a/rtl/tpg_ring_transfer.sv
+++ b/rtl/tpg_ring_transfer.sv
@@ -92,9 +92,14 @@
     end
   end
 
+  // The pending flag marks a word in the copy register. The data-path reset clears that register, so it
+  // clears the flag too: where the data-path reset leaves reset an edge after the asynchronous reset, a
+  // request seen in that edge is copied again on the next one, with its word.
   always_ff @(posedge core_clk or negedge core_arst_n) begin
     if (!core_arst_n) begin
       core_pending <= 1'b0;
+    end else if (!core_srst_n) begin
+      core_pending <= 1'b0;
     end else if (copy) begin
       core_pending <= 1'b1;
     end else if (core_applied) begin
