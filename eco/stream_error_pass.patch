--- a/rtl/result_stage.sv
+++ b/rtl/result_stage.sv
@@ -131,7 +131,7 @@
 
     // tests and result word
     assign saturated = sum_4 == 20'hfffff;
-    assign passes = ~error[4] & configuration_valid;
+    assign passes = ~error[4] & ~stream_error & configuration_valid;
     assign absolute_pass = passes & ~saturated & (sum_4 <= absolute_threshold);
     assign relative_pass = passes & ({sum_4, 8'd0} <= {4'd0, product_4});
 
