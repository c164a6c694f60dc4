Release 2.1 testbench: ERRORS bit 4 (drain stalled). Every ERRORS check compares five bits,
bit 4 taken from the bench's own count of drain stalls, and the drain_stall run adds the
checks of bit 4 alone, the set-over-clear rule among them. Applied with patch -p1 to a copy
of the sources by make eco-src.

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
@@ -957,6 +961,14 @@
   bit reg_start_now = 1'b0;
   realtime reg_ack_time;
 
+  // Time in whole picoseconds. $realtime goes through a variable, because
+  // the simulator takes whole nanoseconds where it stands in an expression.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   // The master runs as one process, so that its body is built once.
   // A register reset abandons the access: the master drops its request as
   // well, because it sits in the same reset domain.
@@ -1040,11 +1052,27 @@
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
@@ -1249,10 +1277,15 @@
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
@@ -117,6 +117,142 @@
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
+    // Offset of a core_clk edge from a register access, in core_clk edges.
+    // Offset 0 is the first edge after the reg_clk edge that raises
+    // access_request.
+    static function int edge_offset(input longint edge_ps, input longint raise_ps);
+      longint period_ps;
+      period_ps = longint'(core_period * 1000.0);
+      if (edge_ps > raise_ps)
+        return int'((edge_ps - raise_ps + period_ps - 1) / period_ps) - 1;
+      return -int'((raise_ps - edge_ps) / period_ps) - 1;
+    endfunction
+
+    // A register access with one stall cycle at the given offset. The access
+    // starts at a falling edge of reg_clk, and the port raises access_request
+    // at the second rising edge after it, 30 ns later. The offset is counted
+    // afresh for every access, because reg_clk drifts against core_clk by
+    // 2 ps a period.
+    static task access_with_stall(input bit write, input logic [7:0] index, input logic [31:0] value,
+                                  input int offset, output logic [31:0] data);
+      longint raise_ps;
+      longint edge_ps;
+      int stalls_before;
+      hold_drain_ready();
+      while (drain_valid !== 1'b1)
+        @(negedge core_clk);
+      @(negedge reg_clk);
+      stalls_before = model_drain_stalls;
+      raise_ps = now_ps() + 30000;
+      reg_start_now = 1'b1;
+      fork
+        reg_access(write, index, value);
+        // drain_ready at an edge is set by drive() at the edge before it
+        forever begin
+          @(negedge core_clk);
+          edge_ps = now_ps() + longint'((2.0 * core_period - core_high) * 1000.0);
+          if (edge_offset(edge_ps, raise_ps) > offset) begin
+            error($sformatf("offset %0d already passed at the start of the access", offset));
+            break;
+          end
+          if (edge_offset(edge_ps, raise_ps) == offset) begin
+            drain_mode = 2;
+            @(negedge core_clk);
+            drain_mode = 0;
+            break;
+          end
+        end
+      join
+      data = reg_data;
+      if (!reg_done)
+        error($sformatf("access to register %h not completed", index));
+      if (model_drain_stalls - stalls_before != 1)
+        error($sformatf("%0d stall cycles at offset %0d where one was meant", model_drain_stalls - stalls_before, offset));
+    endtask
+
+    // Set against clear of ERRORS bit 4. Reads of DRAIN_STALLS with a stall
+    // at each offset find the cycle of the access, in which a stall is not
+    // yet counted, and writes of 0x10 at the same offsets must leave bit 4
+    // clear before that cycle and set from it on.
+    static task errors_set_against_clear();
+      localparam int FIRST = -1;
+      localparam int LAST = 4;
+      bit counted [FIRST:LAST];
+      bit logged [FIRST:LAST];
+      logic [31:0] value;
+      int stalls_before;
+      int same_cycle;
+      int steps;
+      string counts;
+      string bits;
+
+      // sweep
+      for (int offset = FIRST; offset <= LAST; offset++) begin
+        stalls_before = model_drain_stalls;
+        access_with_stall(1'b0, REG_DRAIN_STALLS, '0, offset, value);
+        if (value !== 32'(stalls_before) && value !== 32'(stalls_before + 1))
+          error($sformatf("DRAIN_STALLS reads %0d with a stall at offset %0d, expected %0d or %0d",
+                          value, offset, stalls_before, stalls_before + 1));
+        counted[offset] = value === 32'(stalls_before + 1);
+        access_with_stall(1'b1, REG_ERRORS, 32'h10, offset, value);
+        hold_drain_ready();
+        reg_read(REG_ERRORS, value);
+        logged[offset] = value[4];
+      end
+
+      // the cycle of the access
+      same_cycle = LAST + 1;
+      steps = 0;
+      counts = "";
+      bits = "";
+      for (int offset = FIRST; offset <= LAST; offset++) begin
+        counts = {counts, counted[offset] ? "1" : "0"};
+        bits = {bits, logged[offset] ? "1" : "0"};
+        if (offset > FIRST && counted[offset] != counted[offset - 1])
+          steps++;
+        if (!counted[offset] && same_cycle > LAST)
+          same_cycle = offset;
+      end
+      if (steps != 1 || !counted[FIRST]) begin
+        error($sformatf("no single offset in %0d to %0d with the stall in the cycle of the access (stall counted %s)",
+                        FIRST, LAST, counts));
+        return;
+      end
+      $display("ERRORS bit 4: stall in the cycle of the access at offset %0d of %0d to %0d (stall counted %s, bit 4 %s)",
+               same_cycle, FIRST, LAST, counts, bits);
+
+      // set wins
+      for (int offset = FIRST; offset <= LAST; offset++) begin
+        if (offset < same_cycle && logged[offset])
+          error($sformatf("ERRORS bit 4 is 1 after a write of 0x10 with the stall %0d cycles before it, expected 0",
+                          same_cycle - offset));
+        else if (offset == same_cycle && !logged[offset])
+          error("ERRORS bit 4 is 0 after a write of 0x10 in the cycle of a stall event, expected 1");
+        else if (offset > same_cycle && !logged[offset])
+          error($sformatf("ERRORS bit 4 is 0 after a write of 0x10 with the stall %0d cycles after it, expected 1",
+                          offset - same_cycle));
+      end
+      reg_write(REG_ERRORS, 32'h10);
+      expect_register(REG_ERRORS, 32'h0, "ERRORS after the offsets");
+    endtask
+
     // -----------------------------------------------------------------------
     // drain_ready low for 1,000 cycles after a seal, at the full append rate
 
@@ -124,6 +260,7 @@
       longint start_lines;
       longint stall_start;
       int stalls_before;
+      int segment;
       logic [31:0] status;
       watchdog_limit = 60000;
       power_on();
@@ -132,6 +269,28 @@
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
+      errors_set_against_clear();
+
+      // a fresh seal, so that a segment waits through the stall
+      segment = open_segment;
+      while (open_segment == segment)
+        @(negedge core_clk);
       drain_mode = 2;
       stall_start = cycle;
       start_lines = total_lines;
@@ -141,6 +300,10 @@
       if (status[12] !== 1'b1)
         error($sformatf("STATUS %h not drain busy with a sealed segment waiting", status));
       check_drain_stalls_between("drain_ready low");
+
+      // a clearing write while every cycle carries a stall event
+      reg_write(REG_ERRORS, 32'h10);
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after writing 1 to bit 4 during a stall");
       while (cycle < stall_start + 1000)
         @(negedge core_clk);
 
@@ -158,6 +321,9 @@
         error($sformatf("only %0d stall cycles in 1,000 cycles of drain_ready low", model_drain_stalls - stalls_before));
       hold_drain_ready();
       check_drain_stalls("after 1,000 cycles of drain_ready low");
+      expect_register(REG_ERRORS, 32'h10, "ERRORS after the stall");
+      reg_write(REG_ERRORS, 32'h10);
+      expect_register(REG_ERRORS, 32'h0, "ERRORS cleared after the stall");
       wait_lines(800, 4000);
       drain_mode = 1;
       drain_low_percent = 50;
@@ -174,6 +340,9 @@
       check_drain_stalls("after drain_ready low past 16,384 stall cycles");
       check_registers("drain stall");
       check_errors(4'b0000, "drain stall");
+      core_reset_pulse(RESET_CYCLES);
+      wait_ready();
+      expect_register(REG_ERRORS, 32'h0, "ERRORS after a core reset");
     endtask
 
     // -----------------------------------------------------------------------
