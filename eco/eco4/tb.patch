--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -28,7 +28,7 @@
   // read-and-clear aliases, each counter at its offset plus 0x100
   localparam logic [15:0] REG_TRACKS_IN_RC    = 16'h1C0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4605;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4606;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
