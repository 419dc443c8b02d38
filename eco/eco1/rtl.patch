--- a/rtl/res_tx.sv
+++ b/rtl/res_tx.sv
@@ -83,6 +83,13 @@
     logic        frame_marker;
     logic [15:0] drops;
 
+    // cloud cover of the frame: cloud pixels from the frame marker up to the next one,
+    // counted to 4,194,303 (64 x 65,535 + 63) and held there, so that bits 21:6 are the
+    // count divided by 64, saturating at 65,535
+    logic [21:0] cloud_pixels;
+    logic [15:0] summary_cover;
+    logic [15:0] written_cover;
+
     // channel records
     logic [1:0]  words_left;
     logic        keeping;
@@ -143,6 +150,26 @@
         if (frame_marker) begin
             frame_number <= frame_count[11:0];
             summary_number <= frame_number;
+            summary_cover <= cloud_pixels[21:6];
+        end
+    end
+
+    // Take the cover for the second word along with the first, since a frame marker between
+    // the two writes reloads summary_cover for the next summary
+    always_ff @(posedge clk) begin
+        if (summary_first) begin
+            written_cover <= summary_cover;
+        end
+    end
+
+    // the frame marker's own pixel is the first of the new frame
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cloud_pixels <= '0;
+        end else if (frame_marker) begin
+            cloud_pixels <= {21'd0, msk_cloud};
+        end else if (msk_valid && msk_cloud && cloud_pixels != 22'h3FFFFF) begin
+            cloud_pixels <= cloud_pixels + 22'd1;
         end
     end
 
@@ -167,7 +194,7 @@
 
     always_comb begin
         if (summary_last) begin
-            fifo_wdata = {drops, 16'd0};
+            fifo_wdata = {drops, written_cover};
         end else if (summary_slot) begin
             fifo_wdata = {4'd4, summary_number, summary_flags, 8'd0};
         end else begin
