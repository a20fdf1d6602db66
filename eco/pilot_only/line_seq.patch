--- a/rtl/line/line_seq.sv
+++ b/rtl/line/line_seq.sv
@@ -115,6 +115,7 @@
   logic [31:0] tones_count;
   logic [31:0] syncs_count;
   logic [31:0] esat_count;
+  logic        pilot_only;
   logic        p0_clk;
   logic        p4_clk;
   logic        p6_clk;
@@ -269,8 +270,10 @@
     .gated_clk   (p7_clk)
   );
 
+  // With pilot-only tracking on, data tones adapt neither the gain nor the
+  // correction. The flag is sampled here once a tone, so both see one value.
   always_ff @(posedge p7_clk) begin
-    update_p7 <= sync_p4 || loading_p6 != 4'd0;
+    update_p7 <= sync_p4 || (loading_p6 != 4'd0 && !pilot_only);
   end
 
   clk_gate u_p8_gate (
@@ -396,15 +399,18 @@
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
-      step_gain <= 5'd20;
-      step_corr <= 5'd18;
-      probe     <= 2'd0;
-      rshift    <= 4'd4;
+      step_gain  <= 5'd20;
+      step_corr  <= 5'd18;
+      pilot_only <= 1'b0;
+      probe      <= 2'd0;
+      rshift     <= 4'd4;
     end else if (access_state == ACCESS_REGISTER && access_write) begin
       if (offset == OFFSET_STEP && access_wstrb[0])
         step_gain <= access_wdata[4:0];
       if (offset == OFFSET_STEP && access_wstrb[1])
         step_corr <= access_wdata[12:8];
+      if (offset == OFFSET_STEP && access_wstrb[2])
+        pilot_only <= access_wdata[16];
       if (offset == OFFSET_PROBE && access_wstrb[0])
         probe <= access_wdata[1:0];
       if (offset == OFFSET_RSHIFT && access_wstrb[0])
@@ -449,7 +455,7 @@
   always_comb begin
     case (offset)
       OFFSET_CORR:   register_value = {c_q, c_i};
-      OFFSET_STEP:   register_value = {19'd0, step_corr, 3'd0, step_gain};
+      OFFSET_STEP:   register_value = {15'd0, pilot_only, 3'd0, step_corr, 3'd0, step_gain};
       OFFSET_PROBE:  register_value = {30'd0, probe};
       OFFSET_RSHIFT: register_value = {28'd0, rshift};
       OFFSET_TONES:  register_value = tones_count;
