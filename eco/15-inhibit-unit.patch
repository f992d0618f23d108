--- a/tests/unit/burst_buf/run.sh
+++ b/tests/unit/burst_buf/run.sh
@@ -12,8 +12,8 @@
   $root/rtl/txf_bank_read.sv $root/rtl/txf_scheduler.sv $root/rtl/txf_slot_gen.sv
   $root/rtl/txf_burst_buf.sv $here/tb_burst_buf.sv"
 
-tests8="basic offsets longshort late invalid regs backpressure mdm_reset core_reset reset_sweep saturate"
-tests12="basic offsets longshort late invalid mdm_reset reset_sweep"
+tests8="basic offsets longshort late invalid inhibit regs backpressure mdm_reset core_reset reset_sweep saturate"
+tests12="basic offsets longshort late invalid inhibit mdm_reset reset_sweep"
 status=0
 
 for lanes in 8 12; do
--- a/tests/unit/burst_buf/tb_burst_buf.sv
+++ b/tests/unit/burst_buf/tb_burst_buf.sv
@@ -809,10 +809,21 @@
     logic err;
     logic [31:0] start;
     int index;
-    logic [11:0] bad_addr[$] = '{12'h114, 12'h118, 12'h11C, 12'h180, 12'h1FC};
+    logic [11:0] bad_addr[$] = '{12'h118, 12'h11C, 12'h120, 12'h180, 12'h1FC};
     reg_check(12'h100, 32'd0);
     reg_check(12'h104, 32'd0);
+    reg_check(12'h114, 32'd0);
     check_counters();
+
+    // TX_CTRL holds bit 0 only
+    reg_access(1'b1, 12'h114, 32'hFFFF_FFFF, value, err);
+    if (err) begin
+      fail("TX_CTRL write refused");
+    end
+    reg_check(12'h114, 32'd1);
+    reg_access(1'b1, 12'h114, 32'hFFFF_FFFE, value, err);
+    reg_check(12'h114, 32'd0);
+
     foreach (bad_addr[k]) begin
       reg_access(1'b0, bad_addr[k], 32'd0, value, err);
       if (!err || value != 0) begin
@@ -871,6 +882,88 @@
     run_until_done(200);
   endtask
 
+  // Writes TX_CTRL with the request sampled at the edge that reads cycle as at_edge
+  task automatic tx_ctrl_write_at(input longint at_edge, input logic [31:0] value);
+    if (cycle >= at_edge) begin
+      fail($sformatf("TX_CTRL write for edge %0d comes too late", at_edge));
+    end
+    while (cycle < at_edge) begin
+      @(posedge core_clk);
+      #(HOLD);
+    end
+    rb_req = 1'b1;
+    rb_write = 1'b1;
+    rb_addr = 12'h114;
+    rb_wdata = value;
+    @(posedge core_clk);
+    #(HOLD);
+    rb_req = 1'b0;
+    forever begin
+      @(negedge core_clk);
+      if (rb_ack) begin
+        break;
+      end
+    end
+    if (rb_err) begin
+      fail("TX_CTRL write refused");
+    end
+  endtask
+
+  // Transmit inhibit
+  // The release of edge k reads TX_CTRL as it stands after edge k + 1, so a write sampled at
+  // k + 1 is seen and one sampled at k + 2 is not. Each pair of bursts below puts a write on
+  // one side of that boundary.
+  task automatic test_inhibit();
+    logic [31:0] value;
+    logic err;
+    logic [31:0] start;
+    logic [31:0] late_start;
+    logic [31:0] clear_start;
+    logic [31:0] set_start;
+    logic [31:0] held_start;
+    logic [31:0] last_start;
+    int played;
+    start = time_at(cycle + 3000);
+    played = add_sent(start, 40);
+    late_start = start + 32'(burst_slots(40));
+    void'(add_burst(late_start, 10, 1, 1, 100, 5, LATE));
+    clear_start = late_start + 3000;
+    void'(add_burst(clear_start, 20, 2, 2, 100, 10, LATE));
+    held_start = clear_start + 3000;
+    void'(add_sent(held_start, 7));
+    set_start = held_start + 32'(burst_slots(7));
+    void'(add_sent(set_start, 5));
+    start = set_start + 32'(burst_slots(5)) + 2000;
+    void'(add_burst(start, 9, 3, 3, 100, 5, LATE));
+    last_start = start + 2000;
+    void'(add_sent(last_start, 3));
+    plan_returns(0, bursts.size() - 1);
+
+    fork
+      run_until_done(200);
+      begin
+        // set while the first burst plays: it runs on, the one due at its drain end is late
+        tx_ctrl_write_at(edge_of(late_start) - 200, 32'h1);
+        reg_check(12'h114, 32'd1);
+        // a clear one edge too late keeps the head inhibited
+        tx_ctrl_write_at(edge_of(clear_start) + 2, 32'h0);
+        tx_ctrl_write_at(edge_of(clear_start) + 100, 32'h1);
+        // a clear at the last edge that the release reads lets it go
+        tx_ctrl_write_at(edge_of(held_start) + 1, 32'hFFFF_FFFE);
+        // a set one edge too late does not stop the release, and the burst plays out under it
+        tx_ctrl_write_at(edge_of(set_start) + 2, 32'h1);
+        tx_ctrl_write_at(edge_of(set_start) + 100, 32'h0);
+        // a set at the last edge that the release reads makes it late
+        tx_ctrl_write_at(edge_of(start) + 1, 32'h1);
+        reg_check(12'h114, 32'd1);
+        tx_ctrl_write_at(edge_of(last_start) - 500, 32'h0);
+      end
+    join
+    if (bursts[played].first_edge < 0) begin
+      fail("the burst playing at the set was not released");
+    end
+  endtask
+
   // Back-pressure on both modem links
   task automatic test_backpressure();
     logic [31:0] start;
@@ -1119,6 +1212,7 @@
       "longshort": test_longshort();
       "late": test_late();
       "invalid": test_invalid();
+      "inhibit": test_inhibit();
       "regs": test_regs();
       "backpressure": test_backpressure();
       "mdm_reset": test_mdm_reset();
