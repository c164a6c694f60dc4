Release 2.1: ERRORS bit 4, drain stalled. Sticky, set in each core_clk cycle in which the
drain's registered stall event (the event that DRAIN_STALLS counts) is 1, cleared by a write
of 1 to bit 4 and by a core reset; a set in the cycle of its clearing write stays logged, as
for bits 3:0. Applied with patch -p1 to a copy of the sources by make eco-src.

--- a/rtl/top/lli_top_registers.v
+++ b/rtl/top/lli_top_registers.v
@@ -46,7 +46,7 @@
   reg  [1:0]  settle;
   reg  [4:0]  control;
   reg  [31:0] scratch;
-  reg  [3:0]  errors;
+  reg  [4:0]  errors;
   reg  [31:0] segments;
   reg  [31:0] lines;
   reg  [31:0] lookups;
@@ -69,8 +69,8 @@
   wire        write_errors;
   wire [2:0]  drop_count;
   wire [2:0]  parity_count;
-  wire [3:0]  error_set;
-  wire [3:0]  error_clear;
+  wire [4:0]  error_set;
+  wire [4:0]  error_clear;
   wire        read_clk;
   wire        scratch_clk;
 
@@ -131,7 +131,7 @@
       8'h0B:   read_value = parity_errors;
       8'h0C:   read_value = read_stalls;
       8'h0D:   read_value = scratch;
-      8'h0E:   read_value = {28'd0, errors};
+      8'h0E:   read_value = {27'd0, errors};
       8'h0F:   read_value = drain_stalls;
       default: read_value = 32'd0;
     endcase
@@ -191,9 +191,10 @@
   assign drop_count = {2'd0, drop[0]} + {2'd0, drop[1]} + {2'd0, drop[2]} + {2'd0, drop[3]};
   assign parity_count = {2'd0, parity[0]} + {2'd0, parity[1]} + {2'd0, parity[2]} + {2'd0, parity[3]};
 
-  // An error in the cycle of its clearing write stays logged.
-  assign error_set = {count_event[5], |parity, |drop, count_event[4]};
-  assign error_clear = write_errors ? access_write_data[3:0] : 4'd0;
+  // An error in the cycle of its clearing write stays logged. Bit 4 logs the
+  // drain's registered stall, the event that drain_stalls counts (release 2.1).
+  assign error_set = {drain_stall, count_event[5], |parity, |drop, count_event[4]};
+  assign error_clear = write_errors ? access_write_data[4:0] : 5'd0;
 
   // counters
   always @(posedge clk) begin
@@ -209,7 +210,7 @@
       parity_errors <= 32'd0;
       read_stalls <= 32'd0;
       drain_stalls <= 32'd0;
-      errors <= 4'd0;
+      errors <= 5'd0;
     end else begin
       segments <= segments + {31'd0, count_event[0]};
       lines <= lines + {31'd0, count_event[1]};
