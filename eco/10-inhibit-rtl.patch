--- a/rtl/txf_scheduler.sv
+++ b/rtl/txf_scheduler.sv
@@ -4,8 +4,8 @@
 // prefetched descriptor, against the network time registered at the port, and the registered
 // promotion picks one. The head is late if its start is already past when it arrives,
 // rejected once its stream burst is complete and a field, its set or its length is wrong,
-// released when the time equals its start and the burst is complete and the previous drain
-// has ended, and late otherwise.
+// released when the time equals its start, the burst is complete, the previous drain has
+// ended and the transmit inhibit is clear, and late otherwise.
 module txf_scheduler (
   input  logic        clk,
   input  logic        rst,
@@ -73,6 +73,7 @@
 
   logic        equal;
   logic        ok;
+  logic        release_open;
   logic        bad;
   logic        judge;
   logic        late_head;
@@ -88,6 +89,7 @@
   logic [15:0] burst_count;
   logic [1:0]  events;
   logic [1:0]  events_clear;
+  logic        inhibit;
 
   logic [7:0]  offset;
   logic        mapped;
@@ -199,8 +201,9 @@
   assign judge = head_valid & ~head_drop;
   assign late_head = (head_age == 2'd1) & past_q;
   assign rejected = ok & bad & ((head_age != 2'd0) | equal);
-  assign take_release = judge & ~late_head & ~rejected & equal & ok & drain_ok;
-  assign late = judge & (late_head | (~rejected & equal & ~(ok & drain_ok)));
+  assign release_open = ok & drain_ok & ~inhibit;
+  assign take_release = judge & ~late_head & ~rejected & equal & release_open;
+  assign late = judge & (late_head | (~rejected & equal & ~release_open));
   assign invalid = judge & ~late_head & rejected;
   assign take_drop = head_valid & ok & (head_drop | late | invalid);
 
@@ -234,6 +237,15 @@
     end
   end
 
+  // Transmit inhibit
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      inhibit <= 1'b0;
+    end else if (rb_req && rb_write && offset == 8'h14) begin
+      inhibit <= rb_wdata[0];
+    end
+  end
+
   // Register slave
   always_comb begin
     mapped = 1'b1;
@@ -248,6 +260,10 @@
       8'h08: read_value = {16'd0, late_count};
       8'h0C: read_value = {16'd0, invalid_count};
       8'h10: read_value = {16'd0, burst_count};
+      8'h14: begin
+        read_value = {31'd0, inhibit};
+        read_only = 1'b0;
+      end
       default: mapped = 1'b0;
     endcase
   end
