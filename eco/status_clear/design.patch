--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "acs_core",
   "files": [
-    "rtl/acs_pkg.sv",
-    "rtl/acs_coeff_pkg.sv",
-    "rtl/acs_sync.sv",
-    "rtl/acs_reset_sync.sv",
-    "rtl/acs_clock_gate.sv",
-    "rtl/acs_sram_64x64.sv",
-    "rtl/acs_west_in.sv",
-    "rtl/acs_config.sv",
-    "rtl/acs_sequencer.sv",
-    "rtl/acs_fir.sv",
-    "rtl/acs_requant.sv",
-    "rtl/acs_correlator.sv",
-    "rtl/acs_integrator.sv",
-    "rtl/acs_band.sv",
-    "rtl/acs_count_out.sv",
-    "rtl/acs_readout.sv",
-    "rtl/acs_async_fifo.sv",
-    "rtl/acs_core.sv"
+    "build/eco/status_clear/rtl/acs_pkg.sv",
+    "build/eco/status_clear/rtl/acs_coeff_pkg.sv",
+    "build/eco/status_clear/rtl/acs_sync.sv",
+    "build/eco/status_clear/rtl/acs_reset_sync.sv",
+    "build/eco/status_clear/rtl/acs_clock_gate.sv",
+    "build/eco/status_clear/rtl/acs_sram_64x64.sv",
+    "build/eco/status_clear/rtl/acs_west_in.sv",
+    "build/eco/status_clear/rtl/acs_config.sv",
+    "build/eco/status_clear/rtl/acs_sequencer.sv",
+    "build/eco/status_clear/rtl/acs_fir.sv",
+    "build/eco/status_clear/rtl/acs_requant.sv",
+    "build/eco/status_clear/rtl/acs_correlator.sv",
+    "build/eco/status_clear/rtl/acs_integrator.sv",
+    "build/eco/status_clear/rtl/acs_band.sv",
+    "build/eco/status_clear/rtl/acs_count_out.sv",
+    "build/eco/status_clear/rtl/acs_readout.sv",
+    "build/eco/status_clear/rtl/acs_async_fifo.sv",
+    "build/eco/status_clear/rtl/acs_core.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "acs_core_tb",
     "files": [
-      "tb/acs_core_tb.sv"
+      "build/eco/status_clear/tb/acs_core_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tb/vectors"
+      "build/eco/status_clear/tb/vectors"
     ],
     "seconds": 3,
     "plusargs": [
@@ -71,7 +71,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/acs_model.py",
+  "model": "build/eco/status_clear/model/acs_model.py",
   "macros": [
     "RM_IHPSG13_1P_64x64_c2_bm_bist"
   ],
