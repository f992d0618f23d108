--- a/tb/txf_tb.sv
+++ b/tb/txf_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [15:0] REG_LATE_COUNT = 16'h108;
   localparam logic [15:0] REG_INVALID_COUNT = 16'h10C;
   localparam logic [15:0] REG_BURST_COUNT = 16'h110;
+  localparam logic [15:0] REG_TX_CTRL = 16'h114;
   localparam logic [15:0] REG_COEF_DATA0 = 16'h200;
   localparam logic [15:0] REG_COEF_WRITE = 16'h210;
   localparam logic [15:0] REG_COEF_COMMIT = 16'h214;
@@ -201,6 +202,51 @@
     return time_base + edge_index[31:0];
   endfunction
 
+  // Rising edge times in ps, so that an APB setup edge can be placed against core_clk edges.
+  // The core_clk reference is taken when a plan is made.
+  longint core_first_ps;
+  longint core_rise_ps;
+  longint core_rise_index;
+  longint apb_first_ps;
+  longint apb_rise_ps;
+  longint apb_rises;
+
+  // The time is taken into a real first: the simulator gives $realtime inside an integer cast in whole ns
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  initial begin
+    @(posedge core_clk);
+    core_first_ps = now_ps();
+  end
+
+  always @(posedge apb_clk) begin
+    if (apb_rises == 0)
+      apb_first_ps = now_ps();
+    apb_rise_ps = now_ps();
+    apb_rises++;
+  end
+
+  // The first core_clk edge after each APB setup edge, counted as edge 1 of that transfer
+  longint setup_ps;
+  bit setup_waiting;
+  longint setup_first_edge;
+
+  always @(posedge apb_clk)
+    if (apb_psel && !apb_penable) begin
+      setup_ps = now_ps();
+      setup_waiting = 1;
+    end
+
+  always @(posedge core_clk)
+    if (setup_waiting && now_ps() > setup_ps) begin
+      setup_first_edge = core_cycle;
+      setup_waiting = 0;
+    end
+
 
   // ------------------------------------------------------------------------------------------
   // APB master
@@ -683,6 +729,7 @@
         REG_LATE_COUNT: return "LATE_COUNT";
         REG_INVALID_COUNT: return "INVALID_COUNT";
         REG_BURST_COUNT: return "BURST_COUNT";
+        REG_TX_CTRL: return "TX_CTRL";
         16'h200, 16'h204, 16'h208, 16'h20C: return $sformatf("COEF_DATA%0d", (addr - 16'h200) / 4);
         REG_COEF_WRITE: return "COEF_WRITE";
         REG_COEF_COMMIT: return "COEF_COMMIT";
@@ -775,6 +822,79 @@
                        expected, mask));
     endtask
 
+    function automatic longint core_period_ps();
+      return (core_rise_ps - core_first_ps) / core_rise_index;
+    endfunction
+
+    function automatic longint apb_period_ps();
+      return (apb_rise_ps - apb_first_ps) / (apb_rises - 1);
+    endfunction
+
+    // Both clocks must keep a whole number of ps per period for edges to be placed ahead
+    function automatic bit periods_exact();
+      return (core_rise_ps - core_first_ps) % core_rise_index == 0 &&
+             (apb_rise_ps - apb_first_ps) % (apb_rises - 1) == 0;
+    endfunction
+
+    // First core_clk edge after time t (ps), or -1 when a core_clk edge falls on t
+    function automatic longint core_edge_after(longint t);
+      longint offset;
+      offset = t - core_rise_ps;
+      if (offset % core_period_ps() == 0)
+        return -1;
+      return core_rise_index + offset / core_period_ps() + 1;
+    endfunction
+
+    // The first apb_clk edge whose next core_clk edge is at or after edge_index, and whose edge
+    // count later gives a clear core_clk edge too
+    function automatic longint plan_setup(longint edge_index, int later, output longint first_edge);
+      longint t;
+      t = apb_rise_ps;
+      forever begin
+        t += apb_period_ps();
+        first_edge = core_edge_after(t);
+        if (first_edge >= edge_index && core_edge_after(t + later * apb_period_ps()) >= 0)
+          return t;
+      end
+    endfunction
+
+    // A write whose setup edge falls at setup_at (ps), with edge 1 of the transfer at first_edge
+    task automatic write_placed(logic [15:0] addr, logic [31:0] value, longint setup_at, longint first_edge,
+                                string what);
+      longint launch;
+      launch = setup_at - 2 * apb_period_ps();
+      if (now_ps() > launch)
+        fail($sformatf("%s: launch of the %s write at %0d ps already passed", what, reg_name(addr), launch));
+      while (now_ps() < launch)
+        @(posedge apb_clk);
+      if (apb_serving != apb_next_ticket)
+        fail($sformatf("%s: the APB is busy at the launch of the %s write", what, reg_name(addr)));
+      reg_write(addr, value);
+      if (setup_first_edge != first_edge)
+        fail($sformatf("%s: %s write has edge 1 at core_clk edge %0d, planned %0d", what, reg_name(addr),
+                       setup_first_edge, first_edge));
+    endtask
+
+    // Nothing may reach the DAC for a burst that was dropped
+    task automatic expect_silent(longint from_edge, longint to_edge, string what);
+      int loud;
+      longint first_loud;
+      loud = 0;
+      first_loud = -1;
+      wait_until_cycle(from_edge);
+      while (core_cycle < to_edge) begin
+        if (dac_burst || dac_i != 0 || dac_q != 0) begin
+          if (loud == 0)
+            first_loud = core_cycle;
+          loud++;
+        end
+        @(posedge core_clk);
+      end
+      if (loud > 0)
+        fail($sformatf("%s: the DAC was not idle at %0d edges of %0d to %0d, first at %0d", what, loud, from_edge,
+                       to_edge, first_loud));
+    endtask
+
     function automatic void modem_flush();
       desc_queue.delete();
       desc_not_before.delete();
@@ -1835,6 +1955,7 @@
       reg_expect(REG_SCHED_STATUS, 32'h0, '1, "scheduler idle after the case");
       overlong_stream();
       descriptor_capacity();
+      inhibit_releases();
     endtask
 
     // A stream burst of more than 512 beats ends at its sym_tlast: its descriptor is rejected
@@ -1887,6 +2008,112 @@
       expect_counters(late, invalid, count + 8, "eight queued descriptors");
     endtask
 
+    // TX_CTRL writes placed against start times. Edge k of a write counts core_clk edges from its
+    // setup edge, and a release at k <= 3 must see the old inhibit and one at k >= 5 the new, so
+    // every start time here sits at k = 3 or k = 5 of a write, or well away from both.
+    task automatic inhibit_releases();
+      Burst bursts[7];
+      string names[7];
+      int lengths[7];
+      longint release_edge[7];
+      bit dropped[7];
+      longint set_at;
+      longint set_edge;
+      longint clear_at;
+      longint clear_edge;
+      longint pair_at;
+      longint pair_edge;
+      longint pair_clear_edge;
+      longint silent_end;
+      int latency;
+      int late;
+      int invalid;
+      int count;
+      names = '{"released at k = 3 of the set", "after the burst that inhibit let run",
+                "released at k = 5 of the clear", "at k = 5 of the shortest pair's set",
+                "in the middle of the shortest pair", "at k = 3 of the shortest pair's clear",
+                "after the shortest pair"};
+      lengths = '{3, 2, 4, 2, 3, 2, 5};
+      dropped = '{0, 1, 0, 1, 1, 1, 0};
+      @(posedge core_clk);
+      core_rise_ps = now_ps();
+      core_rise_index = core_cycle;
+      if (!periods_exact()) begin
+        fail($sformatf("%s (core_clk %0d ps over %0d periods, apb_clk %0d ps over %0d)",
+                       "clock periods are not a whole number of ps, so TX_CTRL writes cannot be placed",
+                       core_rise_ps - core_first_ps, core_rise_index, apb_rise_ps - apb_first_ps, apb_rises - 1));
+        return;
+      end
+      latency = latency_guess();
+      read_counters(late, invalid, count);
+      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL before the inhibit");
+      reg_write(REG_SCHED_EVENTS, 32'h3);
+      foreach (bursts[i])
+        bursts[i] = make_burst($sformatf("inhibit %0d, %s", i, names[i]), lengths[i], i % 2 ? 1 : 8, i % 2 ? 1 : 8,
+                               1024, 0);
+
+      // First release at k = 3 of the set, and its successor at the earliest release after it
+      set_at = plan_setup(core_cycle + 2500, 0, set_edge);
+      release_edge[0] = set_edge + 2;
+      release_edge[1] = burst_end(release_edge[0], bursts[0]);
+
+      // Next release at k = 5 of the clear
+      clear_at = plan_setup(release_edge[1] + 800, 0, clear_edge);
+      release_edge[2] = clear_edge + 4;
+
+      // Shortest pair after that burst's drain: the clear's setup edge comes five apb_clk
+      // cycles after the set's
+      pair_at = plan_setup(burst_end(release_edge[2], bursts[2]) + 50, 5, pair_edge);
+      pair_clear_edge = core_edge_after(pair_at + 5 * apb_period_ps());
+      release_edge[3] = pair_edge + 4;
+      release_edge[5] = pair_clear_edge + 2;
+      release_edge[4] = (release_edge[3] + release_edge[5]) / 2;
+      release_edge[6] = pair_clear_edge + 40;
+      note($sformatf("inhibit: set edge 1 at %0d, clear at %0d, pair at %0d and %0d", set_edge, clear_edge, pair_edge,
+                     pair_clear_edge));
+
+      foreach (bursts[i])
+        send_burst(bursts[i].desc, bursts[i].beats, release_edge[i], 0,
+                   dropped[i] ? null : expect_now(bursts[i], release_edge[i], -1));
+
+      fork
+        expect_silent(release_edge[1] + latency, release_edge[2] + latency, bursts[1].name);
+        begin
+          silent_end = release_edge[6] + latency;
+          for (int i = 3; i < 6; i++)
+            if (burst_end(release_edge[i], bursts[i]) + latency < silent_end)
+              silent_end = burst_end(release_edge[i], bursts[i]) + latency;
+          expect_silent(release_edge[3] + latency, silent_end, "bursts of the shortest pair");
+        end
+        begin
+          write_placed(REG_TX_CTRL, 32'h1, set_at, set_edge, "inhibit set during a burst");
+          reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL after setting the inhibit");
+          wait_until_cycle(release_edge[1] + 20);
+          expect_counters(late + 1, invalid, count + 1, "burst after the one that inhibit let run");
+          reg_expect(REG_SCHED_EVENTS, 32'h1, '1, "late event of a burst held by inhibit");
+          reg_write(REG_SCHED_EVENTS, 32'h1);
+
+          write_placed(REG_TX_CTRL, 32'h0, clear_at, clear_edge, "inhibit cleared before a release");
+          reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after clearing the inhibit");
+          wait_until_cycle(release_edge[2] + 20);
+          expect_counters(late + 1, invalid, count + 2, "burst after clearing the inhibit");
+          reg_expect(REG_SCHED_EVENTS, 32'h0, '1, "no event for a burst after clearing the inhibit");
+
+          write_placed(REG_TX_CTRL, 32'h1, pair_at, pair_edge, "shortest set and clear");
+          reg_write(REG_TX_CTRL, 32'h0);
+          if (setup_first_edge != pair_clear_edge)
+            fail($sformatf("shortest set and clear: the clear has edge 1 at core_clk edge %0d, expected %0d %s",
+                           setup_first_edge, pair_clear_edge, "five apb_clk cycles after the set"));
+          wait_until_cycle(release_edge[6] + 20);
+          expect_counters(late + 4, invalid, count + 3, "shortest set and clear");
+          reg_expect(REG_SCHED_EVENTS, 32'h1, '1, "late event of the shortest set and clear");
+          reg_write(REG_SCHED_EVENTS, 32'h1);
+          reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after the shortest set and clear");
+          wait_bursts_done(burst_end(release_edge[6], bursts[6]) + latency + 500, "inhibit");
+        end
+      join
+    endtask
+
     // ------------------------------------------------------------------------------------------
 
     // Queues rejected bursts of one symbol, zone 20, starting far ahead so that none is late
@@ -2429,6 +2656,7 @@
       reg_expect(REG_ZONE_STATUS, 32'h0, '1, "zones after reset");
       reg_expect(REG_LMS_STATUS, 32'h0, '1, "LMS after reset");
       reg_expect(REG_LMS_EVENTS, 32'h0, '1, "LMS events after reset");
+      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after reset");
       for (int z = 0; z < 20; z++)
         zone_expect(z, zone_entry[z], $sformatf("zone %0d after reset", z));
 
@@ -2448,7 +2676,7 @@
         reg_expect(write_only[i], 32'h0, '1, "write-only register");
 
       // Unmapped addresses
-      unmapped = '{16'h004, 16'h0FC, 16'h114, 16'h1FC, 16'h220, 16'h2FC, 16'h324, 16'h3FC, 16'h41C, 16'h4FC,
+      unmapped = '{16'h004, 16'h0FC, 16'h118, 16'h1FC, 16'h220, 16'h2FC, 16'h324, 16'h3FC, 16'h41C, 16'h4FC,
                    16'h500, 16'h800, 16'h1000, 16'h1104, 16'h8300, 16'hFFFC};
       foreach (unmapped[i]) begin
         reg_read_error(unmapped[i]);
@@ -2498,6 +2726,18 @@
         reg_write_error(REG_ZONE_M0, ~value, strobes[i]);
       reg_expect(REG_ZONE_M0, value, '1, "ZONE_M0 after partial-strobe writes");
 
+      // TX_CTRL keeps bit 0 alone and refuses partial strobes either way
+      reg_write(REG_TX_CTRL, 32'hFFFF_FFFF);
+      reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL after writing all ones");
+      foreach (strobes[i])
+        reg_write_error(REG_TX_CTRL, 32'h0, strobes[i]);
+      reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL at 1 after partial-strobe writes");
+      reg_write(REG_TX_CTRL, 32'hFFFF_FFFE);
+      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after writing all ones but bit 0");
+      foreach (strobes[i])
+        reg_write_error(REG_TX_CTRL, 32'hFFFF_FFFF, strobes[i]);
+      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL at 0 after partial-strobe writes");
+
       // Coefficient writes out of range
       reg_write_error(REG_COEF_WRITE, 32'h0000_000C);
       reg_write_error(REG_COEF_WRITE, 32'h0000_003F);
@@ -2532,6 +2772,23 @@
       reg_expect(REG_LMS_CTRL, 32'h0001_0900, '1, "LMS_CTRL while armed");
       reg_expect(REG_CAP_DELAY, 32'd6, '1, "CAP_DELAY while armed");
 
+      // TX_CTRL refuses access while the core is in reset, and the reset clears it
+      reg_write(REG_TX_CTRL, 32'h1);
+      reg_expect(REG_TX_CTRL, 32'h1, '1, "TX_CTRL set before a core reset");
+      fork
+        pulse_resets(1, 0, 0, 4.0 * CORE_RESET_NS, 0, 0);
+        begin
+          wait (!core_rst_n);
+          #(4.0 * apb_period);
+          reg_write_error(REG_TX_CTRL, 32'h1);
+          reg_read_error(REG_TX_CTRL);
+          if (core_rst_n)
+            fail("TX_CTRL accesses during a core reset ended after the reset");
+        end
+      join
+      wait_core(20);
+      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after a core reset");
+
       // A core reset clears the core and locks the modem links until a modem reset
       pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);
       wait_core(20);
@@ -2643,6 +2900,10 @@
         release_edge = burst_end(release_edge, order[i]);
       end
       reset_edge = core_cycle + 2500 + latency_guess() + random_range(5, 30) * slot + random_range(0, slot - 1);
+
+      // inhibit set after the first release, so that the bursts after the reset show it cleared
+      wait_until_cycle(reset_edge - 150);
+      reg_write(REG_TX_CTRL, 32'h1);
       wait_until_cycle(reset_edge);
       pulse_resets(1, 0, 0, CORE_RESET_NS, 0, 0);
 
@@ -2650,6 +2911,7 @@
       accepted = desc_accepted + beats_accepted;
       wait_core(3000);
       reg_expect(REG_SCHED_STATUS, 32'h2, '1, "link locked after a core reset");
+      reg_expect(REG_TX_CTRL, 32'h0, '1, "TX_CTRL after a core reset");
       reg_expect(REG_COEF_VALID, 32'h0, '1, "valid sets after a core reset");
       expect_counters(0, 0, 0, "counters after a core reset");
       if (modem_idle())
@@ -2832,6 +3094,8 @@
     apb_serving = 0;
     apb_completion_time = -1.0;
     apb_accesses = 0;
+    apb_rises = 0;
+    setup_waiting = 0;
     modem_hold = 0;
     stream_gap_percent = 0;
     desc_accepted = 0;
