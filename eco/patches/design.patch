--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "btt_top",
   "files": [
-    "rtl/btt_pkg.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/clock_gate.sv",
-    "rtl/mbist_collar.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_64x64.sv",
-    "rtl/sram_256x16.sv",
-    "rtl/pulse_detector.sv",
-    "rtl/arrival_merge.sv",
-    "rtl/blade_indexer.sv",
-    "rtl/deflection_store.sv",
-    "rtl/fit_sequencer.sv",
-    "rtl/fit_lane.sv",
-    "rtl/result_unit.sv",
-    "rtl/host_port.sv",
-    "rtl/config_regs.sv",
-    "rtl/mbist_ctrl.sv",
-    "rtl/jtag_tap.sv",
-    "rtl/btt_top.sv"
+    "build/eco/src/rtl/btt_pkg.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/sync_2ff.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/mbist_collar.sv",
+    "build/eco/src/rtl/sram_256x64.sv",
+    "build/eco/src/rtl/sram_64x64.sv",
+    "build/eco/src/rtl/sram_256x16.sv",
+    "build/eco/src/rtl/pulse_detector.sv",
+    "build/eco/src/rtl/arrival_merge.sv",
+    "build/eco/src/rtl/blade_indexer.sv",
+    "build/eco/src/rtl/deflection_store.sv",
+    "build/eco/src/rtl/fit_sequencer.sv",
+    "build/eco/src/rtl/fit_lane.sv",
+    "build/eco/src/rtl/result_unit.sv",
+    "build/eco/src/rtl/host_port.sv",
+    "build/eco/src/rtl/config_regs.sv",
+    "build/eco/src/rtl/mbist_ctrl.sv",
+    "build/eco/src/rtl/jtag_tap.sv",
+    "build/eco/src/rtl/btt_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,9 +35,9 @@
   ],
   "bench": {
     "top": "btt_tb",
-    "files": ["tb/btt_tb.sv"],
-    "inc": ["tb"],
-    "data": ["tests/cases"],
+    "files": ["build/eco/src/tb/btt_tb.sv"],
+    "inc": ["build/eco/src/tb"],
+    "data": ["build/eco/src/tests/cases"],
     "timescale": "1ns/1ps",
     "seconds": 40,
     "plusargs": [
@@ -46,7 +46,7 @@
       "+test=dr_indexing",
       "+test=dr_speed",
       "+test=dr_stream",
-      "+test=dr_opr",
+      "+test=dr_opr +then=dr_window",
       "+test=dr_mbist",
       "+test=dr_limits",
       "+test=dr_scale",
@@ -56,7 +56,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/btt_model.py",
+  "model": "build/eco/src/model/btt_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
