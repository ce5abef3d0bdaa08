# revb_rtl.patch : revision B RTL change, both metal-only ECOs
--- a/rtl/hmc_evaluator.sv
+++ b/rtl/hmc_evaluator.sv
@@ -188,9 +188,15 @@
   assign acc_notice[0] = in_access & (in_space == SPACE_ACC) & ~in_data[32];
   assign acc_notice[1] = in_access & (in_space == SPACE_ACC) & in_data[32];
 
-  // Revision A refuses a patch start only for a shot of the same slot in the
-  // input register. Revision B adds the slots of cycles 2 to 6.
-  assign start_gnt = ~(fetch_valid[1] & (fetch_slot[1] == start_slot));
+  // A patch start is refused while a shot of the same slot is anywhere in
+  // cycles 1 to 6, so that no shot reads a patch that is being rewritten
+  logic [6:1] fetch_same;
+
+  for (genvar k = 1; k <= 6; k++) begin : g_same
+    assign fetch_same[k] = fetch_valid[k] & (fetch_slot[k] == start_slot);
+  end
+
+  assign start_gnt = ~|fetch_same;
 
   // --------------------------------------------------------------------------
   // Decode, cycle 2
--- a/rtl/hmc_regs.sv
+++ b/rtl/hmc_regs.sv
@@ -215,10 +215,19 @@
     end
   end
 
-  // Revision A ties COUNT_SAT low through a kept cell. The revision B metal
-  // change moves its output net to a spare flip-flop.
+  // COUNT_SAT is sticky like the bits above, through the kept cell
+  logic count_sat_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_sat_q <= 1'b0;
+    end else begin
+      count_sat_q <= (count_sat_q & ~(status_wr & c_wdata[STATUS_COUNT_SAT])) | ev_count_sat;
+    end
+  end
+
   sg13g2_buf_1 u_count_sat_keep (
-    .A (1'b0),
+    .A (count_sat_q),
     .X (count_sat)
   );
 
