--- a/tb/lli_tb.sv
+++ b/tb/lli_tb.sv
@@ -17,6 +17,11 @@
   localparam int FOLLOW_LINES = 1000;
   localparam int REG_TIMEOUT = 60;
   localparam int ERROR_LIMIT = 20;
+  // DRAIN_STALLS is exact once the drain has been steady this many cycles
+  // before a read: the event register and the counter take two core_clk
+  // edges, and the bench settles as long after traffic as before its other
+  // counter reads (LATENCY_LIMIT + 2).
+  localparam int DRAIN_QUIET = LATENCY_LIMIT + 2;
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
   localparam logic [31:0] ID_VALUE = 32'h4C4C4931;
@@ -35,6 +40,7 @@
   localparam logic [7:0] REG_RD_STALLS = 8'h0C;
   localparam logic [7:0] REG_SCRATCH = 8'h0D;
   localparam logic [7:0] REG_ERRORS = 8'h0E;
+  localparam logic [7:0] REG_DRAIN_STALLS = 8'h0F;
 
   localparam int HIT = 0;
   localparam int EITHER = 1;
@@ -310,6 +316,9 @@
   int model_hits = 0;
   int model_misframed = 0;
   int model_stalls = 0;
+  // core_clk edges with drain_valid 1 and drain_ready 0, and the latest of them
+  int model_drain_stalls = 0;
+  longint last_drain_stall = -1;
   int inferred_early = 0;
   int inferred_drops = 0;
   int injected_misses = 0;
@@ -377,6 +386,7 @@
     model_hits = 0;
     model_misframed = 0;
     model_stalls = 0;
+    model_drain_stalls = 0;
     inferred_early = 0;
     inferred_drops = 0;
     injected_misses = 0;
@@ -660,7 +670,11 @@
       void'(pending_tag.pop_front());
     end
 
-    // drain
+    // drain; a beat offered and not taken is a stall cycle
+    if (drain_valid === 1'b1 && drain_ready === 1'b0) begin
+      model_drain_stalls++;
+      last_drain_stall = accepted;
+    end
     if (drain_valid === 1'b1) begin
       if (!drainable()) begin
         error("drain beat offered with no sealed segment waiting");
@@ -1001,9 +1015,10 @@
   realtime core_reset_time;
   longint watchdog_limit = 400000;
 
-  localparam logic [7:0] checked_index [7] = '{REG_ID, REG_SEGMENTS, REG_LINES, REG_LOOKUPS,
-                                               REG_HITS, REG_MISFRAMED, REG_RD_STALLS};
-  localparam string checked_name [7] = '{"ID", "SEGMENTS", "LINES", "LOOKUPS", "HITS", "MISFRAMED", "RD_STALLS"};
+  localparam logic [7:0] checked_index [8] = '{REG_ID, REG_SEGMENTS, REG_LINES, REG_LOOKUPS,
+                                               REG_HITS, REG_MISFRAMED, REG_RD_STALLS, REG_DRAIN_STALLS};
+  localparam string checked_name [8] = '{"ID", "SEGMENTS", "LINES", "LOOKUPS", "HITS", "MISFRAMED", "RD_STALLS",
+                                         "DRAIN_STALLS"};
 
   // The sequences live in a class because Verilator builds class methods
   // once, where it would copy a module task into every place that calls it.
@@ -1174,7 +1189,7 @@
       logic [31:0] dropped;
       logic [31:0] parity;
       logic [7:0] candidates;
-      logic [31:0] expected [7];
+      logic [31:0] expected [8];
       string label;
       int segments;
       stop_traffic();
@@ -1205,6 +1220,8 @@
       expected[4] = 32'(model_hits);
       expected[5] = 32'(model_misframed);
       expected[6] = 32'(model_stalls);
+      // drain_sealed above holds drain_ready high, so the drain is steady
+      expected[7] = 32'(model_drain_stalls);
       // Labels are built in a variable first, because a string temporary
       // passed to a task that waits is freed too early in Verilator.
       foreach (expected[item]) begin
@@ -1227,9 +1244,9 @@
         error($sformatf("%s: PARITY_ERR %0d with no injection", where, parity));
       if (parity < injected_misses)
         error($sformatf("%s: PARITY_ERR %0d below %0d misses of injected lines", where, parity, injected_misses));
-      $display("%s: %0d lines, %0d lookups, %0d hits, %0d segments, early retirements %0d (seen %0d), dropped %0d (seen %0d), parity errors %0d, stalls %0d",
+      $display("%s: %0d lines, %0d lookups, %0d hits, %0d segments, early retirements %0d (seen %0d), dropped %0d (seen %0d), parity errors %0d, stalls %0d, drain stalls %0d",
                where, model_lines, model_lookups, model_hits, segments, early, inferred_early,
-               dropped, inferred_drops, parity, model_stalls);
+               dropped, inferred_drops, parity, model_stalls, model_drain_stalls);
     endtask
 
     static task check_errors(input logic [3:0] expected, input string where);
@@ -1238,6 +1255,48 @@
       expect_register(REG_ERRORS, {28'b0, expected}, label);
     endtask
 
+    // drain_ready high from the next edge on, until DRAIN_QUIET edges have
+    // passed with no stall
+    static task hold_drain_ready();
+      drain_mode = 0;
+      @(negedge core_clk);
+      while (last_drain_stall >= 0 && cycle - last_drain_stall < DRAIN_QUIET)
+        @(negedge core_clk);
+    endtask
+
+    // DRAIN_STALLS at a point where the run has held the drain steady
+    // (drain_ready high, or no beat offered) for DRAIN_QUIET cycles and keeps
+    // it so during the read: the value must equal the bench's count. A read
+    // whose precondition does not hold fails, and checks nothing.
+    static task check_drain_stalls(input string where);
+      logic [31:0] value;
+      int count_before;
+      count_before = model_drain_stalls;
+      if (last_drain_stall >= 0 && cycle - last_drain_stall < DRAIN_QUIET) begin
+        error($sformatf("%s: DRAIN_STALLS read only %0d cycles after a stall", where, cycle - last_drain_stall));
+        return;
+      end
+      reg_read(REG_DRAIN_STALLS, value);
+      if (model_drain_stalls != count_before)
+        error($sformatf("%s: the drain stalled during the read of DRAIN_STALLS", where));
+      else if (reg_done && value !== 32'(count_before))
+        error($sformatf("%s: DRAIN_STALLS reads %0d (%h), expected %0d", where, value, value, count_before));
+    endtask
+
+    // DRAIN_STALLS while the drain may stall: the access is performed in
+    // core_clk after it starts and before it ends, and counts the stalls up
+    // to a couple of cycles before that, so the value lies between the
+    // bench's counts at the start and at the end of the read.
+    static task check_drain_stalls_between(input string where);
+      logic [31:0] value;
+      int count_before;
+      count_before = model_drain_stalls;
+      reg_read(REG_DRAIN_STALLS, value);
+      if (reg_done && ($isunknown(value) || value < 32'(count_before) || value > 32'(model_drain_stalls)))
+        error($sformatf("%s: DRAIN_STALLS reads %0d (%h) during stalls, expected %0d to %0d",
+                        where, value, value, count_before, model_drain_stalls));
+    endtask
+
     `include "lli_tb_runs.svh"
 
   endclass
--- a/tb/lli_tb_runs.svh
+++ b/tb/lli_tb_runs.svh
@@ -104,6 +104,13 @@
       rd_old_percent = 10;
       set_traffic(60, 75, 10);
       wait_lines(1300, 20000);
+      if (model_drain_stalls == 0)
+        error("random traffic: no drain stall in 1,300 lines with drain_ready low 10% of cycles");
+      check_drain_stalls_between("random traffic, drain_ready low 10%");
+
+      // the drain held ready for a while in traffic: DRAIN_STALLS exact
+      hold_drain_ready();
+      check_drain_stalls("random traffic, drain_ready held high");
       set_traffic(100, 100, 10);
       wait_lines(3000, 20000);
       check_registers("random traffic");
@@ -116,6 +123,7 @@
     static task run_drain_stall();
       longint start_lines;
       longint stall_start;
+      int stalls_before;
       logic [31:0] status;
       watchdog_limit = 60000;
       power_on();
@@ -127,10 +135,12 @@
       drain_mode = 2;
       stall_start = cycle;
       start_lines = total_lines;
+      stalls_before = model_drain_stalls;
       wait_cycles(300);
       reg_read(REG_STATUS, status);
       if (status[12] !== 1'b1)
         error($sformatf("STATUS %h not drain busy with a sealed segment waiting", status));
+      check_drain_stalls_between("drain_ready low");
       while (cycle < stall_start + 1000)
         @(negedge core_clk);
 
@@ -141,11 +151,27 @@
         error($sformatf("%0d lines accepted while the drain was stopped", total_lines - start_lines));
       if (req_wr_ready !== 1'b0)
         error("req_wr_ready high with both buffers full");
-      drain_mode = 0;
+      // a sealed segment waited through the stall, so nearly every cycle of it
+      // offered a beat that was not taken
+      $display("drain_ready low for 1000 cycles: %0d stall cycles", model_drain_stalls - stalls_before);
+      if (model_drain_stalls - stalls_before < 990)
+        error($sformatf("only %0d stall cycles in 1,000 cycles of drain_ready low", model_drain_stalls - stalls_before));
+      hold_drain_ready();
+      check_drain_stalls("after 1,000 cycles of drain_ready low");
       wait_lines(800, 4000);
       drain_mode = 1;
       drain_low_percent = 50;
       wait_lines(300, 4000);
+      check_drain_stalls_between("drain_ready low 50%");
+
+      // drain_ready low again until the count passes 2^14, so that every
+      // bit of DRAIN_STALLS up to bit 14 has been set
+      drain_mode = 2;
+      while (model_drain_stalls < 32'h4000 + 64)
+        @(negedge core_clk);
+      check_drain_stalls_between("drain_ready low past 16,384 stall cycles");
+      hold_drain_ready();
+      check_drain_stalls("after drain_ready low past 16,384 stall cycles");
       check_registers("drain stall");
       check_errors(4'b0000, "drain stall");
     endtask
@@ -867,6 +893,9 @@
       for (int round = 0; round < 3; round++) begin
         set_traffic(90, 95, 10);
         wait_cycles(600 + random_below(1200));
+        // DRAIN_STALLS has counted before the reset, so that its clearing shows
+        while (model_drain_stalls == 0 && cycle < watchdog_limit)
+          @(negedge core_clk);
         wr_percent = 100;
         rd_percent = 100;
         core_reset_pulse(RESET_CYCLES);
@@ -885,6 +914,8 @@
           end
         join
         wait_ready();
+        // no segment sealed yet, so no beat offered: DRAIN_STALLS is 0 again
+        check_drain_stalls("after a core reset in traffic");
         wait_cycles(400);
       end
       check_registers("after resets in traffic");
@@ -1110,7 +1141,8 @@
       end
       expect_register(REG_SCRATCH, 32'h0, "SCRATCH");
       expect_register(REG_ERRORS, 32'h0, "ERRORS");
-      for (int index = 8'h0F; index <= 8'hFF; index++) begin
+      expect_register(REG_DRAIN_STALLS, 32'h0, "DRAIN_STALLS after reset");
+      for (int index = 8'h10; index <= 8'hFF; index++) begin
         label = $sformatf("unlisted register %h", index);
         expect_register(8'(index), 32'h0, label);
       end
@@ -1119,7 +1151,7 @@
       for (logic [7:0] index = REG_ID; index <= REG_RD_STALLS; index++)
         if (index != REG_CTRL)
           reg_write(index, 32'hFFFF_FFFF);
-      reg_write(8'h0F, 32'hFFFF_FFFF);
+      reg_write(REG_DRAIN_STALLS, 32'hFFFF_FFFF);
       reg_write(8'h10, 32'hFFFF_FFFF);
       reg_write(8'h80, 32'hFFFF_FFFF);
       reg_write(8'hFF, 32'hFFFF_FFFF);
@@ -1129,7 +1161,7 @@
         label = $sformatf("read-only register %h after a write", index);
         expect_register(index, 32'h0, label);
       end
-      expect_register(8'h0F, 32'h0, "unlisted register 0F after a write");
+      expect_register(REG_DRAIN_STALLS, 32'h0, "DRAIN_STALLS after a write");
       expect_register(8'h10, 32'h0, "unlisted register 10 after a write");
       expect_register(8'h80, 32'h0, "unlisted register 80 after a write");
       expect_register(8'hFF, 32'h0, "unlisted register FF after a write");
@@ -1237,6 +1269,20 @@
       wait_lines(400, 2000);
       check_registers("registers");
       check_errors(4'b0100, "registers");
+
+      // DRAIN_STALLS over a drained segment with drain_ready low 30% of
+      // cycles; writes to it change nothing
+      set_traffic(100, 100, 30);
+      wait_lines(600, 4000);
+      check_registers("registers with drain stalls");
+      if (model_drain_stalls == 0)
+        error("registers: no drain stall with drain_ready low 30% of cycles");
+      value = 32'(model_drain_stalls);
+      reg_write(REG_DRAIN_STALLS, 32'h0);
+      reg_write(REG_DRAIN_STALLS, ~value);
+      reg_write(REG_DRAIN_STALLS, 32'hFFFF_FFFF);
+      check_drain_stalls("registers, after writes to DRAIN_STALLS");
+      check_errors(4'b0100, "registers with drain stalls");
     endtask
 
     // -----------------------------------------------------------------------
