--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -157,7 +157,7 @@
                  "POINTER_MISSES", "MARKER_ERRORS_A", "MARKER_ERRORS_B", "MARKER_ERRORS_T",
                  "EMPTY_TRACKS"]
 COUNTER_BASE = 0x0C0
-ID_VALUE = 0x54524604
+ID_VALUE = 0x54524605
 
 
 def origin_phi_address(layer):
