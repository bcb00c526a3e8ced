--- a/tb/splitter_model.sv
+++ b/tb/splitter_model.sv
@@ -85,6 +85,7 @@
     bit tag_error;
     bit split_conflict;
     bit row_range;
+    bit full_scale;
 
     // Table history per lane and entry, oldest first
     lut_change_t lut[int][$];
@@ -107,6 +108,7 @@
       tag_error = 0;
       split_conflict = 0;
       row_range = 0;
+      full_scale = 0;
     endfunction
 
     // LANE STREAMS
@@ -384,6 +386,9 @@
         if (mismatches == 0) begin
           split_conflict |= trial_conflict;
           row_range |= trial_range;
+          foreach (trial[t])
+            if (saturate(trial[t]) == 16'hFFFF)
+              full_scale = 1;
           why = "";
           return 1;
         end
