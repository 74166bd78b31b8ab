--- a/rtl/view_synthesis.sv
+++ b/rtl/view_synthesis.sv
@@ -616,7 +616,7 @@
     end
   end
 
-  // Stage g: round, shift and limit each sample to 0-1023
+  // Stage g: round, shift and limit each sample to 4-1019
   logic signed [20:0] sum_g [4];
   logic [9:0]         sample_g [4];
 
@@ -633,10 +633,10 @@
     if (valid_f) begin
       ctrl_g <= ctrl_f;
       for (int s = 0; s < 4; s++) begin
-        if (sum_g[s][20]) begin
-          sample_g[s] <= 10'd0;
-        end else if (sum_g[s][19:18] != 2'b00) begin
-          sample_g[s] <= 10'd1023;
+        if (sum_g[s][20] || sum_g[s][19:10] == 10'd0) begin
+          sample_g[s] <= 10'd4;
+        end else if (sum_g[s][19:18] != 2'b00 || sum_g[s][17:10] == 8'hFF) begin
+          sample_g[s] <= 10'd1019;
         end else begin
           sample_g[s] <= sum_g[s][17:8];
         end
@@ -703,7 +703,7 @@
   logic signed [20:0] chroma_blend;
   logic [19:0]        result_j;
 
-  // Blend as (256 sL + 128 + Tv (sR - sL)) >> 8, which stays within 0-1023
+  // Blend as (256 sL + 128 + Tv (sR - sL)) >> 8, which stays within 4-1019
   assign luma_blend = $signed({3'b000, luma_left_i, 8'h80}) + luma_product_i;
   assign chroma_blend = $signed({3'b000, chroma_left_i, 8'h80}) + chroma_product_i;
 
