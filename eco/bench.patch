--- a/tb/prach_analyzer_tb.sv
+++ b/tb/prach_analyzer_tb.sv
@@ -39,6 +39,8 @@
   localparam logic [15:0] REG_ROOT1        = 16'h2000;
   localparam logic [15:0] REG_PROFILE      = 16'h4000;
   localparam logic [31:0] ID_VALUE         = 32'h5052_4143;
+  localparam logic [31:0] CONFIG_VALUE     = 32'h0000_0013;
+  localparam int          DROPPED_LIMIT    = 65535;
 
   // Ports
   logic        clk_core      = 1'b0;
@@ -1002,16 +1004,19 @@
       if ((status & 32'hF8C0_C0F8) !== '0) fail($sformatf("STATUS reserved bits set: %08h", status));
     endtask
 
+    // DROPPED holds at its limit
     task automatic check_dropped();
       logic [31:0] value;
+      int expected;
+      expected = (dropped_model > DROPPED_LIMIT) ? DROPPED_LIMIT : dropped_model;
       apb_read(REG_DROPPED, value, 1'b0);
-      if (int'(value[15:0]) != dropped_model % 65536)
-        fail($sformatf("DROPPED %0d, expected %0d", value[15:0], dropped_model));
+      if (value !== 32'(expected))
+        fail($sformatf("DROPPED %0d (%08h), expected %0d after %0d drops", value[15:0], value, expected, dropped_model));
     endtask
 
     task automatic check_reset_values();
       apb_expect(REG_ID, ID_VALUE, '1);
-      apb_expect(REG_CONFIG, NUM_LANES, '1);
+      apb_expect(REG_CONFIG, CONFIG_VALUE, '1);
       apb_expect(REG_CTRL, 0, '1);
       apb_expect(REG_DROPPED, 0, '1);
       apb_expect(REG_WIN_COUNT, 1, '1);
@@ -1973,6 +1978,42 @@
       end
     endtask
 
+    // Single-beat drops, back to back
+    task automatic push_drops(input int n, input int count);
+      for (int i = 0; i < count; i++) push_occasion(n, 0, EARLY, 0);
+      wait_stream_idle();
+      wait_cycles(4);
+    endtask
+
+    task automatic run_saturate();
+      int n;
+      start_up(1'b0);
+      n = find_occasion(1, -1, 139, 0);
+      set_stream(1'b1);
+
+      // Just below the limit, then at it
+      push_drops(n, DROPPED_LIMIT - 1);
+      check_dropped();
+      push_drops(n, 1);
+      check_dropped();
+
+      // Further drops of every kind leave it there
+      push_drops(n, 1);
+      check_dropped();
+      push_occasion(n, 0, EARLY, 1 + rand_below(137));
+      push_occasion(n, 0, RESERVED, 0);
+      push_occasion(n, 0, LATE, 1);
+      push_drops(n, 8);
+      check_dropped();
+      check_status(0);
+      if (dropped_model <= DROPPED_LIMIT + 1) fail($sformatf("only %0d occasions dropped", dropped_model));
+
+      // Only a core reset clears it
+      pulse_core_reset(RESET_LENGTH);
+      access_at_once(REG_CTRL, 32'h0);
+      check_reset_values();
+    endtask
+
   endclass
 
   // Watchdog
@@ -2003,6 +2044,7 @@
       "drops":    sequencer.run_drops();
       "review":   sequencer.run_review();
       "edges":    sequencer.run_edges();
+      "saturate": sequencer.run_saturate();
       default:    fail({"unknown test ", test_name});
     endcase
 
