diff --git a/designs/spadefish_smx.json b/designs/spadefish_smx.json
index eed1870..bcc3723 100644
--- a/designs/spadefish_smx.json
+++ b/designs/spadefish_smx.json
@@ -1,28 +1,28 @@
 {
   "top": "spadefish_smx",
   "files": [
-    "rtl/smx_pkg.sv",
-    "rtl/smx_clock_gate.sv",
-    "rtl/smx_score_convert.sv",
-    "rtl/smx_chunk_max.sv",
-    "rtl/smx_exp_lane.sv",
-    "rtl/smx_running_sum.sv",
-    "rtl/smx_tile.sv",
-    "rtl/smx_sync.sv",
-    "rtl/smx_reset_sync.sv",
-    "rtl/smx_buffer_ram.sv",
-    "rtl/smx_stat_ram.sv",
-    "rtl/smx_meta_pipe.sv",
-    "rtl/smx_score_input.sv",
-    "rtl/smx_score_buffer.sv",
-    "rtl/smx_read_control.sv",
-    "rtl/smx_max_unit.sv",
-    "rtl/smx_p_output.sv",
-    "rtl/smx_fp32_merge.sv",
-    "rtl/smx_row_stats.sv",
-    "rtl/smx_reg_port.sv",
-    "rtl/smx_reg_file.sv",
-    "rtl/spadefish_smx.sv"
+    "build/eco/rtl/smx_pkg.sv",
+    "build/eco/rtl/smx_clock_gate.sv",
+    "build/eco/rtl/smx_score_convert.sv",
+    "build/eco/rtl/smx_chunk_max.sv",
+    "build/eco/rtl/smx_exp_lane.sv",
+    "build/eco/rtl/smx_running_sum.sv",
+    "build/eco/rtl/smx_tile.sv",
+    "build/eco/rtl/smx_sync.sv",
+    "build/eco/rtl/smx_reset_sync.sv",
+    "build/eco/rtl/smx_buffer_ram.sv",
+    "build/eco/rtl/smx_stat_ram.sv",
+    "build/eco/rtl/smx_meta_pipe.sv",
+    "build/eco/rtl/smx_score_input.sv",
+    "build/eco/rtl/smx_score_buffer.sv",
+    "build/eco/rtl/smx_read_control.sv",
+    "build/eco/rtl/smx_max_unit.sv",
+    "build/eco/rtl/smx_p_output.sv",
+    "build/eco/rtl/smx_fp32_merge.sv",
+    "build/eco/rtl/smx_row_stats.sv",
+    "build/eco/rtl/smx_reg_port.sv",
+    "build/eco/rtl/smx_reg_file.sv",
+    "build/eco/rtl/spadefish_smx.sv"
   ],
   "inc": [],
   "clocks": [
@@ -52,7 +52,7 @@
   "bench": {
     "top": "spadefish_smx_tb",
     "files": [
-      "tb/spadefish_smx_tb.sv"
+      "build/eco/tb/spadefish_smx_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -76,7 +76,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "model/smx_model.py",
+  "model": "build/eco/model/smx_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeregfile_128x64",
