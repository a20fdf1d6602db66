--- a/tb/slc_model_pkg.sv
+++ b/tb/slc_model_pkg.sv
@@ -227,6 +227,7 @@
     longint      held_q;
     logic [4:0]  gain_shift;
     logic [4:0]  corr_shift;
+    bit          pilot_only;
     logic [1:0]  probe;
     logic [3:0]  report_shift;
     logic [31:0] tones;
@@ -251,6 +252,7 @@
       held_q       = 0;
       gain_shift   = STEP_RESET[4:0];
       corr_shift   = STEP_RESET[12:8];
+      pilot_only   = STEP_RESET[16];
       probe        = PROBE_RESET[1:0];
       report_shift = RSHIFT_RESET[3:0];
       tones        = '0;
@@ -261,7 +263,7 @@
     function logic [31:0] read_register(int index);
       case (index)
         0:       return corr;
-        1:       return {19'd0, corr_shift, 3'd0, gain_shift};
+        1:       return {15'd0, pilot_only, 3'd0, corr_shift, 3'd0, gain_shift};
         2:       return {30'd0, probe};
         3:       return {28'd0, report_shift};
         4:       return tones;
@@ -282,6 +284,7 @@
         1: begin
           gain_shift = value[4:0];
           corr_shift = value[12:8];
+          pilot_only = value[16];
         end
         2: probe = value[1:0];
         3: report_shift = value[3:0];
@@ -296,6 +299,7 @@
       held_q       = source.held_q;
       gain_shift   = source.gain_shift;
       corr_shift   = source.corr_shift;
+      pilot_only   = source.pilot_only;
       probe        = source.probe;
       report_shift = source.report_shift;
       tones        = source.tones;
@@ -364,7 +368,7 @@
       qq = sat(qq_raw, 8);
 
       // Updates
-      if (sync || b > 0) begin
+      if (sync || (b > 0 && !pilot_only)) begin
         update_i = rnd(ei * pi + eq * pq, int'(gain_shift));
         update_q = rnd(eq * pi - ei * pq, int'(gain_shift));
         delta_i  = rnd(ei * yi + eq * yq, int'(corr_shift));
