--- a/rtl/view_disparity.sv
+++ b/rtl/view_disparity.sv
@@ -27,9 +27,11 @@
 
   // Start the row one cycle after the tick, once the tags have shifted
   logic        started;
+  logic [10:0] width_next;
   logic [10:0] width_last;
   logic [7:0]  baseline;
   logic        late;
+  logic        follows_short;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -39,11 +41,17 @@
     end
   end
 
+  // Guard the row after a short row, which reads the words that the short row left out. Internal ticks
+  // leave width_last at 2047, so the first row of a frame is never guarded. Bit 0 is left out of the
+  // comparison, because two widths whose last indices differ in bit 0 alone have the same number of words.
+  assign width_next = tag_output.width - 11'd1;
+  assign follows_short = width_last < 11'(MAX_WIDTH) && width_next[10:1] != width_last[10:1];
+
   always_ff @(posedge clk) begin
     if (started) begin
-      width_last <= tag_output.width - 11'd1;
+      width_last <= width_next;
       baseline <= tag_output.settings.baseline;
-      late <= tag_output.late;
+      late <= tag_output.late | follows_short;
     end
   end
 
@@ -102,8 +110,9 @@
     end
   end
 
-  // A pass-through row's census read words that the late row had not yet written, so its fill takes
-  // every pixel as kept at disparity 0 and no control state depends on those words
+  // A pass-through row's census read words that the late row had not yet written, and the census of
+  // the row after a short row read the words that the short row left out. Such a row's fill takes
+  // every pixel as kept at disparity 0, so no control state depends on those words.
   always_ff @(posedge clk) begin
     if (reorder_rd_data_valid) begin
       head <= late ? '0 : reorder_rd_data;
