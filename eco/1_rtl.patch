diff --git a/rtl/pnce_cascade.v b/rtl/pnce_cascade.v
index 11c08b4..4c23b86 100644
--- a/rtl/pnce_cascade.v
+++ b/rtl/pnce_cascade.v
@@ -207,11 +207,11 @@ module pnce_cascade (
     reg [15:0] total_phase;
     reg        total_anchor;
 
+    // A middle instance or a west end forwards every total, also while it is in reset, so that its reset
+    // never keeps a total from the instances west of it
     always @(posedge clk) begin
-        if (rst) begin
-            total_valid <= 1'b0;
-        end else if (closes_chain) begin
-            total_valid <= east_closing;
+        if (closes_chain) begin
+            total_valid <= east_closing & ~rst;
         end else begin
             total_valid <= casc_e_total_valid;
         end
@@ -242,11 +242,7 @@ module pnce_cascade (
     reg        return_anchor;
 
     always @(posedge clk) begin
-        if (rst) begin
-            return_valid <= 1'b0;
-        end else begin
-            return_valid <= total_valid;
-        end
+        return_valid <= total_valid;
     end
 
     always @(posedge clk) begin
diff --git a/rtl/pnce_solver.v b/rtl/pnce_solver.v
index e82360d..ec83b6c 100644
--- a/rtl/pnce_solver.v
+++ b/rtl/pnce_solver.v
@@ -597,7 +597,9 @@ module pnce_solver (
             plus_carry <= plus_lower[20];
             minus_carry <= minus_lower[20];
             den_zero <= tot_den == 24'd0;
-            restart <= tp_valid & (tot_phase != theta_prev);
+            // A total taken after a missed one may come from a restarted origin, since only an east end
+            // reset keeps totals from the instances that are not in reset
+            restart <= ~tp_valid | (tot_phase != theta_prev);
         end
         if (state == STATE_UPPER) begin
             mean_plus[40:20] <= {tot_num[39], tot_num[39:20]} + {18'd0, tot_den[23:21]} + {20'd0, plus_carry};
