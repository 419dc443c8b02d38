--- a/model/satuna_model.py
+++ b/model/satuna_model.py
@@ -65,6 +65,7 @@
 
 COUNT_MAX = (1 << 18) - 1
 LINE_PIXELS_MAX = 2048
+COVER_MAX = 0xFFFF
 
 
 def signed16(value):
@@ -257,6 +258,12 @@
     return closed
 
 
+def cloud_cover(lines):
+    """Cloud pixels of a frame in units of 64, rounded down and saturating."""
+    count = sum(mask & 1 for line in lines for mask, _ in line.pixels)
+    return min(count >> 6, COVER_MAX)
+
+
 # shadow projection and match
 
 TABLE_ENTRIES = 480
@@ -615,7 +622,7 @@
         if ended:
             self.next_ident = [0, 0]
             summary = (REC_SUMMARY << 28) | ((frame.number & 0xFFF) << 16) | ((self.status & 0xFF) << 8)
-            self.segment.records[REC_SUMMARY].append([summary, 0])
+            self.segment.records[REC_SUMMARY].append([summary, cloud_cover(lines)])
         if next_index in intake:
             self.queue_drop(intake[next_index])
         self.frame = None
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1306,7 +1306,63 @@
     return run
 
 
-RUNS = [workload, virus, maze, staircase, dots, shapes, spi_lut, resets, rec_hold, markers, mbist]
+def cover():
+    """Cloud cover of frame summaries on both sides of multiples of 64, across both resets."""
+    run = Run("cover", seed=12)
+    run.setup_imaging(lut_range=(0, 96), minimum=(0xFFFF, 0xFFFF))
+    run.sync_bus_to_spi()
+
+    def scene_of(width, height, clouds, shadows=(), expect=None):
+        scene = Scene(width, height)
+        for y, first, last in clouds:
+            for x in range(first, last + 1):
+                scene.paint(x, y, 1)
+        for y, first, last in shadows:
+            for x in range(first, last + 1):
+                scene.paint(x, y, 2)
+        count = sum(mask & 1 for row in scene.mask for mask in row)
+        assert count == expect, "frame has %d cloud pixels, not %d" % (count, expect)
+        return scene
+
+    # 127 cloud pixels up to the frame's last pixel, then a frame of 64 that starts and ends
+    # with one, so that a frame start's pixel counted in the frame before moves both covers
+    scene_of(256, 3, [(0, 10, 59), (1, 100, 149), (2, 229, 255)], [(0, 200, 240), (1, 120, 129)], 127).lines(run)
+    scene_of(256, 2, [(0, 0, 31), (1, 224, 255)], [(0, 20, 40)], 64).lines(run)
+    scene_of(256, 4, [(0, 1, 80), (1, 1, 80), (2, 1, 80), (3, 100, 179)], [(3, 0, 255)], 320).lines(run)
+    scene_of(256, 2, [(0, 0, 62)], [(1, 0, 255)], 63).lines(run)
+
+    # 64 x 1,024 - 1 cloud pixels, which sets the low ten bits of the cover
+    wide = scene_of(2048, 32, [(y, 0, 2047) for y in range(31)] + [(31, 0, 2046)], (), 65535)
+    wide.lines(run)
+
+    # rst_n in the middle of a frame, lines without a frame marker, then the first frame
+    scene = scene_of(256, 3, [(0, 0, 99), (1, 0, 99), (2, 0, 99)], (), 300)
+    scene.lines(run, last=2)
+    run.masks_line(scene.mask[2][:120])
+    run.reset_in_traffic()
+    run.setup_imaging(lut_range=(0, 96), minimum=(0xFFFF, 0xFFFF))
+    run.sync_bus_to_spi()
+    scene_of(256, 2, [(0, 0, 255), (1, 0, 255)], (), 512).lines(run, frame=False)
+    scene_of(256, 2, [(0, 0, 63)], [(1, 0, 99)], 64).lines(run)
+    scene_of(256, 3, [(0, 0, 63), (1, 0, 63), (2, 193, 255)], (), 191).lines(run)
+
+    # soft reset in the middle of a frame that starts with a cloud pixel, then the first frame
+    scene = scene_of(256, 4, [(0, 0, 99), (1, 0, 99), (2, 0, 99), (3, 0, 99)], (), 400)
+
+    def cut_frame():
+        scene.lines(run, frame=False, first=2, last=3)
+
+    scene.lines(run, last=2)
+    run.soft_reset_in_traffic(cut_frame)
+    scene_of(256, 3, [(0, 0, 31), (1, 0, 31), (2, 0, 31), (2, 100, 131)], (), 128).lines(run)
+    scene_of(256, 2, [(0, 10, 73)], (), 64).lines(run)
+    run.flush()
+    run.final_reads()
+    run.end()
+    return run
+
+
+RUNS = [workload, virus, maze, staircase, dots, shapes, spi_lut, resets, rec_hold, markers, mbist, cover]
 
 
 def main():
