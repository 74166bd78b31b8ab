--- a/rtl/view_synthesis.sv
+++ b/rtl/view_synthesis.sv
@@ -644,6 +644,22 @@
     end
   end
 
+  // Limit each sample to 4-1019 ahead of stage h. The limit lies inside stage g's 0-1023, so applied to
+  // stage g's sample it gives the limit of the sum. Stage g has too little setup slack to take it.
+  logic [9:0]         limited_g [4];
+
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      if (sample_g[s][9:2] == 8'h00) begin
+        limited_g[s] = 10'd4;
+      end else if (sample_g[s][9:2] == 8'hFF) begin
+        limited_g[s] = 10'd1019;
+      end else begin
+        limited_g[s] = sample_g[s];
+      end
+    end
+  end
+
   // Stage h: differences between the eyes
   logic [9:0]         luma_left_h, chroma_left_h, luma_right_h, chroma_right_h;
   logic signed [10:0] luma_difference_h;
@@ -652,18 +668,18 @@
   logic [9:0]         chroma_distance_h;
   logic [10:0]        luma_up, luma_down, chroma_up, chroma_down;
 
-  assign luma_up = {1'b0, sample_g[2]} - {1'b0, sample_g[0]};
-  assign luma_down = {1'b0, sample_g[0]} - {1'b0, sample_g[2]};
-  assign chroma_up = {1'b0, sample_g[3]} - {1'b0, sample_g[1]};
-  assign chroma_down = {1'b0, sample_g[1]} - {1'b0, sample_g[3]};
+  assign luma_up = {1'b0, limited_g[2]} - {1'b0, limited_g[0]};
+  assign luma_down = {1'b0, limited_g[0]} - {1'b0, limited_g[2]};
+  assign chroma_up = {1'b0, limited_g[3]} - {1'b0, limited_g[1]};
+  assign chroma_down = {1'b0, limited_g[1]} - {1'b0, limited_g[3]};
 
   always_ff @(posedge clk) begin
     if (valid_g) begin
       ctrl_h <= ctrl_g;
-      luma_left_h <= sample_g[0];
-      chroma_left_h <= sample_g[1];
-      luma_right_h <= sample_g[2];
-      chroma_right_h <= sample_g[3];
+      luma_left_h <= limited_g[0];
+      chroma_left_h <= limited_g[1];
+      luma_right_h <= limited_g[2];
+      chroma_right_h <= limited_g[3];
       luma_difference_h <= $signed(luma_up);
       chroma_difference_h <= $signed(chroma_up);
       luma_distance_h <= luma_up[10] ? luma_down[9:0] : luma_up[9:0];
@@ -703,7 +719,7 @@
   logic signed [20:0] chroma_blend;
   logic [19:0]        result_j;
 
-  // Blend as (256 sL + 128 + Tv (sR - sL)) >> 8, which stays within 0-1023
+  // Blend as (256 sL + 128 + Tv (sR - sL)) >> 8, which stays within 4-1019
   assign luma_blend = $signed({3'b000, luma_left_i, 8'h80}) + luma_product_i;
   assign chroma_blend = $signed({3'b000, chroma_left_i, 8'h80}) + chroma_product_i;
 
