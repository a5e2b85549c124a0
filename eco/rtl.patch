--- a/rtl/axis_ingest.sv
+++ b/rtl/axis_ingest.sv
@@ -216,7 +216,8 @@
         next_seq_q <= next_seq_q + 6'd1;
       end
 
-      if (drop) begin
+      // revision 1: the count holds at its largest value, so that an overflow reads as such
+      if (drop && (dropped_q != 16'hFFFF)) begin
         dropped_q <= dropped_q + 16'd1;
       end
 
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -62,6 +62,8 @@
 );
 
   localparam logic [31:0] IDENTIFIER = 32'h5052_4143;
+  // CONFIG 7:4: revision of the design; 1 is the first whose DROPPED holds at 0xFFFF (0 before)
+  localparam logic [3:0] REVISION = 4'd1;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -191,7 +193,7 @@
     if (hit_low) begin
       case (word[2:0])
         3'd0: read_value = IDENTIFIER;
-        3'd1: read_value = 32'(NUM_LANES);
+        3'd1: read_value = 32'(NUM_LANES) | (32'(REVISION) << 4);
         3'd2: read_value = 32'(stream_en_q) | (32'(profile_hold_q) << 8);
         3'd3: read_value = status;
         3'd5: read_value = 32'(dropped);
