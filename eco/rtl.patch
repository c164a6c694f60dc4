--- a/rtl/top/lli_top.v
+++ b/rtl/top/lli_top.v
@@ -105,6 +105,7 @@
   wire [1:0]   next_dirty_first;
   wire [1:0]   next_dirty_second;
   wire         drain_busy;
+  wire         drain_stall;
 
   wire         merged_hit;
 
@@ -219,7 +220,8 @@
     .read_data         (read_data),
     .next_dirty_first  (next_dirty_first),
     .next_dirty_second (next_dirty_second),
-    .busy              (drain_busy)
+    .busy              (drain_busy),
+    .stall             (drain_stall)
   );
 
   // response merge
@@ -282,6 +284,7 @@
     .position          (position),
     .indexed           (indexed),
     .drain_busy        (drain_busy),
+    .drain_stall       (drain_stall),
     .segment_opened    (segment_opened),
     .line_done         (line_done),
     .lookup_accepted   (lookup_valid),
--- a/rtl/top/lli_top_drain.v
+++ b/rtl/top/lli_top_drain.v
@@ -6,6 +6,8 @@
 // output registers. drain_ready only enables the output registers; the rest
 // of the drain learns what they took from the beat count they carry, so a
 // read is issued only while at most one beat waits behind the output.
+// stall is 1 in the cycle after one in which a beat was offered and
+// drain_ready was 0.
 module lli_top_drain (
   input              clk,
   input              rst_n,
@@ -29,7 +31,8 @@
 
   output     [1:0]   next_dirty_first,
   output     [1:0]   next_dirty_second,
-  output             busy
+  output             busy,
+  output reg         stall
 );
 
   reg  [1:0]   remaining;
@@ -190,4 +193,13 @@
 
   assign busy = (remaining != 2'd0) | drain_valid | available;
 
+  // Stall of the back end: a beat offered and not taken. It is registered here,
+  // beside the drain pins, and counted in the register block a cycle later.
+  always @(posedge clk) begin
+    if (!rst_n)
+      stall <= 1'b0;
+    else
+      stall <= drain_valid & ~drain_ready;
+  end
+
 endmodule
--- a/rtl/top/lli_top_registers.v
+++ b/rtl/top/lli_top_registers.v
@@ -28,6 +28,7 @@
   input      [2:0]  position,
   input      [7:0]  indexed,
   input             drain_busy,
+  input             drain_stall,
 
   input             segment_opened,
   input             line_done,
@@ -56,6 +57,7 @@
   reg  [1:0]  drop_shard;
   reg  [31:0] parity_errors;
   reg  [31:0] read_stalls;
+  reg  [31:0] drain_stalls;
   reg  [6:0]  count_event;
   reg  [3:0]  drop;
   reg  [3:0]  parity;
@@ -130,6 +132,7 @@
       8'h0C:   read_value = read_stalls;
       8'h0D:   read_value = scratch;
       8'h0E:   read_value = {28'd0, errors};
+      8'h0F:   read_value = drain_stalls;
       default: read_value = 32'd0;
     endcase
   end
@@ -205,6 +208,7 @@
       drop_shard <= 2'd0;
       parity_errors <= 32'd0;
       read_stalls <= 32'd0;
+      drain_stalls <= 32'd0;
       errors <= 4'd0;
     end else begin
       segments <= segments + {31'd0, count_event[0]};
@@ -216,6 +220,8 @@
       dropped <= dropped + {29'd0, drop_count};
       parity_errors <= parity_errors + {29'd0, parity_count};
       read_stalls <= read_stalls + {31'd0, count_event[6]};
+      // the drain registers its stall beside its pins, one cycle like count_event
+      drain_stalls <= drain_stalls + {31'd0, drain_stall};
       errors <= (errors & ~error_clear) | error_set;
       if (drop[3])
         drop_shard <= 2'd3;
