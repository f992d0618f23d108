--- a/model/txf_model.py
+++ b/model/txf_model.py
@@ -17,6 +17,11 @@
 CAPTURE_PAIRS = 1024
 IDENTITY_ZONE = (16384, 0, 0, 16384, 0, 0)
 
+# TX_CTRL write window in core_clk edges after the APB setup edge: releases from the first
+# number on see the new value, releases up to the second still see the old one
+TX_CTRL_SEEN = 5
+TX_CTRL_UNSEEN = 3
+
 
 def slot_cycles(lanes):
     return 192 // lanes
@@ -461,6 +466,7 @@
         self.lanes = lanes
         self.coef = CoefStore(lanes)
         self.zones = ZoneTable()
+        self.inhibit = False
         self.log = []
 
     def fields_valid(self, burst):
@@ -507,7 +513,7 @@
             if head is not None and head.start == t:
                 arrived = head.stream_time is None or head.stream_time <= t
                 drained = drain_end is None or drain_end <= t
-                if arrived and drained:
+                if arrived and drained and not self.inhibit:
                     released = head
                     head.outcome = "transmitted"
                     head.release = t
@@ -590,6 +596,13 @@
         return capture_end
 
 
+def tx_ctrl_write(value):
+    """Event that writes TX_CTRL, placed at the first release edge that sees the new value."""
+    def write(session, t):
+        session.inhibit = bool(value & 1)
+    return write
+
+
 def run_with_capture(make_session, bursts_factory, events, capture):
     """Run a session twice: once to find the capture, once with the LMS copy in place."""
     session = make_session()
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -288,6 +288,41 @@
     assert np.array_equal(session.dac_i[10:10 + span], bursts[0].result.dac_i)
 
 
+def check_inhibit():
+    span = model.burst_samples(4, 8)
+    session = model.Session()
+    words = model.set_to_words(*model.polyphase(np.eye(1, 192, 96, dtype=np.int64)[0] * 16384,
+                                                np.zeros(192, np.int64)))
+    session.coef.load(0, words)
+    session.coef.try_apply(set())
+    sym = ([100, -200, 300, 400], [0, 50, 0, -60])
+    second = 100 + span
+    third = second + 100
+    bursts = [model.Burst(10, 4, 0, 0, 1024, *sym),
+              model.Burst(100, 4, 0, 0, 1024, *sym),
+              model.Burst(second, 4, 0, 0, 1024, *sym),
+              model.Burst(third, 4, 0, 0, 1024, *sym, desc_time=third - 10),
+              model.Burst(third + span, 4, 0, 0, 1024, *sym),
+              model.Burst(third + 2 * span, 4, 0, 0, 1024, *sym)]
+    events = {5: [model.tx_ctrl_write(1)],
+              100: [model.tx_ctrl_write(0)],
+              102: [model.tx_ctrl_write(1)],
+              third - 20: [model.tx_ctrl_write(0xFFFFFFFE)],
+              third + span + 1: [model.tx_ctrl_write(1)]}
+    session.run(bursts, events)
+    outcomes = [b.outcome for b in bursts]
+
+    # a set before a start drops the head, a clear at the start edge lets it go, and so does
+    # a set one edge after the start
+    assert outcomes == ["late", "transmitted", "late", "transmitted", "transmitted", "late"], outcomes
+    assert session.inhibit
+
+    # the burst released before the set plays out whole and exact
+    assert np.count_nonzero(session.dac_burst[100:second]) == span
+    assert np.array_equal(session.dac_i[100:second], bursts[1].result.dac_i)
+    assert [entry[1] for entry in session.log].count("late") == 3
+
+
 def reference_lms(ref, lb, entry, shift, passes):
     """Delayed LMS with an explicit table of the weights used by every sample."""
     weights = {0: [entry[0] << 8, entry[1] << 8, entry[2] << 8, entry[3] << 8, entry[4] << 10, entry[5] << 10]}
@@ -406,7 +441,7 @@
 
 CHECKS = [check_scalar_match, check_lane_order, check_farrow_zero_phase, check_farrow_cubic, check_halfband_dc,
           check_convolution, check_lengths_and_drain, check_layout, check_beats, check_coef_store,
-          check_zone_table, check_scheduler, check_lms, check_capture, check_case_files]
+          check_zone_table, check_scheduler, check_inhibit, check_lms, check_capture, check_case_files]
 
 
 def main():
