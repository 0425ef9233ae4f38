--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic        crossing_idle
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5452_4602;
+  localparam logic [31:0] BLOCK_ID = 32'h5452_4603;
   localparam logic [1:0]  NONSEQ   = 2'b10;
   localparam logic [1:0]  SEQ      = 2'b11;
 
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -78,7 +78,16 @@
     end
   end
 
-  assign write_strobe     = stage & access_write & access_mapped;
+  // Read-and-clear aliases of the event counters at their offsets plus 0x100.
+  // The crossing holds the address through the access, so the alias is
+  // decoded from it in the access cycle, with no register. A read or a write
+  // there clears the counter as a write at the base offset does, in the
+  // cycle in which the read samples it. Offsets 0x1E8 to 0x1FC alias base
+  // offsets that hold nothing, and the rest of 0x100 to 0x1FF stays unmapped.
+  logic access_alias;
+
+  assign access_alias     = request_address[15:6] == 10'b00_0000_0111;
+  assign write_strobe     = stage & ((access_write & access_mapped) | access_alias);
   assign const_store_word = access_write & (access_index == CONST_WDATA_HI_INDEX);
   assign const_fetch_word = ~access_write & (access_index == CONST_RDATA_LO_INDEX);
   assign const_start      = stage & access_mapped & (const_store_word | const_fetch_word);
@@ -303,7 +312,8 @@
   assign const_address    = const_pointer;
   assign const_write_data = {const_high, const_low};
 
-  // event counters, saturating; a clearing write keeps its own cycle's event
+  // event counters, saturating; a clearing write or a read-and-clear keeps
+  // its own cycle's event
   logic [COUNTERS-1:0] increment;
   logic [15:0]         counter [COUNTERS];
 
@@ -352,7 +362,7 @@
   // read multiplexer
   always_comb begin
     response_read_data = '0;
-    if (access_mapped) begin
+    if (access_mapped | access_alias) begin
       case (access_index)
         DUP_THRESHOLD_INDEX:  response_read_data = {29'd0, dup_threshold};
         CHI2_CUT_PHI_INDEX:   response_read_data = {12'd0, chi2_cut_phi};
