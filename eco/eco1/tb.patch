--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] REG_MARKER_ERRORS_T = 16'h0E0;
   localparam logic [15:0] REG_EMPTY_TRACKS    = 16'h0E4;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4602;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
