--- a/tb/satuna_tb.sv
+++ b/tb/satuna_tb.sv
@@ -253,6 +253,10 @@
                         record_words[records][slot] = item[160 - 32 * slot +: 32];
                         record_masks[records][slot] = item[64 - 32 * slot +: 32];
                     end
+                    // refuse an expect file that leaves a summary's cover unchecked
+                    if (record_type[records] == REC_SUMMARY && record_masks[records][1][15:0] != 16'hFFFF) begin
+                        fail($sformatf("expect.hex leaves the cover of summary %0d unchecked", records));
+                    end
                     if (record_first[segment][record_type[records]] < 0) begin
                         record_first[segment][record_type[records]] = records;
                     end
@@ -413,6 +417,8 @@
         record_next[kind] = found + 1;
         if (kind == REC_SUMMARY) begin
             summary_drops += int'(words[1][31:16]);
+            $display("BENCH %0t ns: frame summary of frame %0d, cover %0d, %0d drops", $realtime,
+                     words[0][27:16], words[1][15:0], words[1][31:16]);
         end
     endfunction
 
