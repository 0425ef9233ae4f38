--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic        crossing_idle
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5452_4601;
+  localparam logic [31:0] BLOCK_ID = 32'h5452_4602;
   localparam logic [1:0]  NONSEQ   = 2'b10;
   localparam logic [1:0]  SEQ      = 2'b11;
 
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -303,7 +303,7 @@
   assign const_address    = const_pointer;
   assign const_write_data = {const_high, const_low};
 
-  // event counters, saturating; a clearing write wins over an increment
+  // event counters, saturating; a clearing write keeps its own cycle's event
   logic [COUNTERS-1:0] increment;
   logic [15:0]         counter [COUNTERS];
 
@@ -337,8 +337,10 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (!rst_n || clear) begin
+      if (!rst_n) begin
         value <= '0;
+      end else if (clear) begin
+        value <= {15'd0, increment[k]};
       end else begin
         value <= value + 16'd1;
       end
