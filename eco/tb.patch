Release 2.1 testbench: ERRORS bit 4 (drain stalled). Every ERRORS check compares five bits,
bit 4 taken from the bench's own count of drain stalls, and the drain_stall run adds the
checks of bit 4 alone. Applied with patch -p1 to a copy of the sources by make eco-src.

--- a/tb/lli_tb.sv
+++ b/tb/lli_tb.sv
@@ -319,6 +319,8 @@
   // core_clk edges with drain_valid 1 and drain_ready 0, and the latest of them
   int model_drain_stalls = 0;
   longint last_drain_stall = -1;
+  // ERRORS bit 4 as the bench expects it
+  bit model_drain_stalled = 1'b0;
   int inferred_early = 0;
   int inferred_drops = 0;
   int injected_misses = 0;
@@ -387,6 +389,7 @@
     model_misframed = 0;
     model_stalls = 0;
     model_drain_stalls = 0;
+    model_drain_stalled = 1'b0;
     inferred_early = 0;
     inferred_drops = 0;
     injected_misses = 0;
@@ -673,6 +676,7 @@
     // drain; a beat offered and not taken is a stall cycle
     if (drain_valid === 1'b1 && drain_ready === 1'b0) begin
       model_drain_stalls++;
+      model_drain_stalled = 1'b1;
       last_drain_stall = accepted;
     end
     if (drain_valid === 1'b1) begin
@@ -1040,11 +1044,27 @@
     endtask
 
     static task reg_write(input logic [7:0] index, input logic [31:0] value);
+      int stalls_before;
+      stalls_before = model_drain_stalls;
       reg_access(1'b1, index, value);
       if (!reg_done)
         error($sformatf("write of register %h not completed", index));
+      else if (index == REG_ERRORS && value[4])
+        drain_stalled_cleared(stalls_before);
     endtask
 
+    // The write to ERRORS takes effect in a core_clk cycle well inside the
+    // access, and a stall in that cycle stays logged. Bit 4 is therefore
+    // known to be clear when the drain did not stall during the access, and
+    // known to be set when it still stalls at the end of it. Any other case
+    // has no expectation, so it fails.
+    static function void drain_stalled_cleared(input int stalls_before);
+      if (model_drain_stalls == stalls_before)
+        model_drain_stalled = 1'b0;
+      else if (cycle - last_drain_stall > 2)
+        error("ERRORS bit 4 cleared while the drain stalled and then ran again: no expected value");
+    endfunction
+
     static task expect_register(input logic [7:0] index, input logic [31:0] expected, input string name);
       logic [31:0] value;
       reg_read(index, value);
@@ -1249,10 +1269,15 @@
                dropped, inferred_drops, parity, model_stalls, model_drain_stalls);
     endtask
 
+    // Bits 3:0 as the run gives them, bit 4 from the bench's own stall count.
+    // A first stall during the read may or may not be logged by then.
     static task check_errors(input logic [3:0] expected, input string where);
-      string label;
-      label = {where, ": ERRORS"};
-      expect_register(REG_ERRORS, {28'b0, expected}, label);
+      logic [31:0] value;
+      logic [31:0] at_start;
+      at_start = {27'b0, model_drain_stalled, expected};
+      reg_read(REG_ERRORS, value);
+      if (value !== {27'b0, model_drain_stalled, expected} && value !== at_start)
+        error($sformatf("%s: ERRORS reads %h, expected %h", where, value, {27'b0, model_drain_stalled, expected}));
     endtask
 
     // drain_ready high from the next edge on, until DRAIN_QUIET edges have
--- a/tb/lli_tb_runs.svh
+++ b/tb/lli_tb_runs.svh
@@ -117,6 +117,23 @@
       check_errors(4'b0000, "random traffic");
     endtask
 
+    // Exactly one stall cycle: drain_ready falls while the drain is idle and
+    // rises at the edge where the next sealed segment offers its first beat.
+    static task stall_drain_once();
+      int stalls_before;
+      stop_traffic();
+      drain_sealed();
+      stalls_before = model_drain_stalls;
+      set_traffic(100, 100, 0);
+      drain_mode = 2;
+      while (drain_valid !== 1'b1)
+        @(negedge core_clk);
+      drain_mode = 0;
+      hold_drain_ready();
+      if (model_drain_stalls - stalls_before != 1)
+        error($sformatf("%0d stall cycles where one was meant", model_drain_stalls - stalls_before));
+    endtask
+
     // -----------------------------------------------------------------------
     // drain_ready low for 1,000 cycles after a seal, at the full append rate
 
@@ -124,6 +141,7 @@
       longint start_lines;
       longint stall_start;
       int stalls_before;
+      int segment;
       logic [31:0] status;
       watchdog_limit = 60000;
       power_on();
@@ -132,6 +150,27 @@
       set_traffic(100, 100, 0);
       while (open_segment - segment_base < 2)
         @(negedge core_clk);
+
+      // ERRORS bit 4 over one stall cycle
+      if (model_drain_stalls != 0)
+        error("the drain stalled with drain_ready high");
+      expect_register(REG_ERRORS, 32'h0, "ERRORS with no drain stall");
+      stall_drain_once();
+      check_drain_stalls("after one stall cycle");
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after one stall cycle");
+      wait_cycles(300);
+      expect_register(REG_ERRORS, 32'h10, "ERRORS 300 cycles after one stall cycle");
+      reg_write(REG_ERRORS, 32'h0);
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 0");
+      reg_write(REG_ERRORS, 32'hF);
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 1 to bits 3:0");
+      reg_write(REG_ERRORS, 32'h10);
+      expect_register(REG_ERRORS, 32'h0, "ERRORS after writing 1 to bit 4");
+
+      // a fresh seal, so that a segment waits through the stall
+      segment = open_segment;
+      while (open_segment == segment)
+        @(negedge core_clk);
       drain_mode = 2;
       stall_start = cycle;
       start_lines = total_lines;
@@ -141,6 +180,10 @@
       if (status[12] !== 1'b1)
         error($sformatf("STATUS %h not drain busy with a sealed segment waiting", status));
       check_drain_stalls_between("drain_ready low");
+
+      // a clearing write while every cycle carries a stall event
+      reg_write(REG_ERRORS, 32'h10);
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 1 to bit 4 during a stall");
       while (cycle < stall_start + 1000)
         @(negedge core_clk);
 
@@ -158,6 +201,9 @@
         error($sformatf("only %0d stall cycles in 1,000 cycles of drain_ready low", model_drain_stalls - stalls_before));
       hold_drain_ready();
       check_drain_stalls("after 1,000 cycles of drain_ready low");
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after the stall");
+      reg_write(REG_ERRORS, 32'h10);
+      expect_register(REG_ERRORS, 32'h0, "ERRORS cleared after the stall");
       wait_lines(800, 4000);
       drain_mode = 1;
       drain_low_percent = 50;
@@ -174,6 +220,9 @@
       check_drain_stalls("after drain_ready low past 16,384 stall cycles");
       check_registers("drain stall");
       check_errors(4'b0000, "drain stall");
+      core_reset_pulse(RESET_CYCLES);
+      wait_ready();
+      expect_register(REG_ERRORS, 32'h0, "ERRORS after a core reset");
     endtask
 
     // -----------------------------------------------------------------------
