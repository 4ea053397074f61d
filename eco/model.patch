--- a/model/dunker_model.py
+++ b/model/dunker_model.py
@@ -164,6 +164,10 @@
         self.counters = dict.fromkeys(
             ("match", "miscompare", "unmatched", "stale", "stale_drop", "result_drop"), 0
         )
+        self.window_peak = 0
+        self.peak_write_cycles = set()
+        self.peak_read_cycles = set()
+        self.peak_reads = {}
 
     def tick(self, cycle):
         return (cycle // (self.config.prescale + 1)) % TICK_MODULUS
@@ -183,12 +187,15 @@
             or self.output
         )
 
-    def run(self, records, responses, res_ready=None, end=None, on_edge=None):
+    def run(self, records, responses, res_ready=None, end=None, on_edge=None, peak_writes=(), peak_reads=()):
         records_at = _by_cycle(records, "expected record")
         responses_at = _by_cycle(responses, "response")
         if res_ready is None:
             res_ready = _always
-        last_input = max(list(records_at) + list(responses_at) + [0])
+        self.peak_write_cycles = set(peak_writes)
+        self.peak_read_cycles = set(peak_reads)
+        accesses = list(self.peak_write_cycles | self.peak_read_cycles)
+        last_input = max(list(records_at) + list(responses_at) + accesses + [0])
         if end is None:
             config = self.config
             limit = last_input + (config.timeout + 2) * (config.prescale + 1)
@@ -209,6 +216,7 @@
         return self.events
 
     def edge(self, cycle, record, response, res_ready):
+        self.track_peak(cycle)
         self.result_port(cycle, res_ready)
         self.build(cycle)
         appended = self.append
@@ -217,6 +225,15 @@
         if record is not None:
             self.take(cycle, record)
 
+    # WINDOW_PEAK is loaded at the edge from the occupancy of the cycle that the edge ends. A read in that
+    # cycle returns the value from before the edge, and a write restarts the peak from the occupancy.
+    def track_peak(self, cycle):
+        occupancy = len(self.window)
+        if cycle in self.peak_read_cycles:
+            self.peak_reads[cycle] = self.window_peak
+        if cycle in self.peak_write_cycles or occupancy > self.window_peak:
+            self.window_peak = occupancy
+
     def result_port(self, cycle, res_ready):
         if self.output is not None and res_ready(cycle):
             self.output = None
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,6 +7,8 @@
 It needs only the Python 3.11 standard library.
 
 The model holds the pending queue, the loader with its lowest-free slot grant, the slot pool with three slots in flight after each retirement, the window with its oldest-hit search and compaction, the expired-prefix count with one stale retirement a cycle beside a hit, the 4-entry stale queue, the 8-entry result FIFO with the output register, the sequence number and the CRC-16 signature.
+It also keeps ``WINDOW_PEAK``, the largest window occupancy since cycle 0 or the last write of that register.
+``run`` takes the core cycles in which the register is read or written (``peak_reads``, ``peak_writes``), and the model's ``peak_reads`` then gives the value of each read.
 It does not model the register port, resets, BIST, the event log or changes of ``CTRL.ENABLE``.
 The matcher is taken to be enabled, with TIMEOUT and PRESCALE written, before cycle 0.
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -52,8 +52,11 @@
     end = settings.pop("end", None)
     res_ready = settings.pop("res_ready", None)
     on_edge = settings.pop("on_edge", None)
+    peak_writes = settings.pop("peak_writes", ())
+    peak_reads = settings.pop("peak_reads", ())
     model = rm.ReferenceModel(rm.Config(**settings))
-    model.run(records, responses, res_ready=res_ready, end=end, on_edge=on_edge)
+    model.run(records, responses, res_ready=res_ready, end=end, on_edge=on_edge, peak_writes=peak_writes,
+              peak_reads=peak_reads)
     return model
 
 
@@ -367,6 +370,77 @@
     assert unmatched.sig == rm.signature(older)
 
 
+# window peak
+
+def occupancy_run(records, responses, **settings):
+    # occupancy in each cycle, which is the window as it stood after the edge before
+    lengths = {}
+    peaks = {}
+
+    def observe(cycle, model):
+        lengths[cycle + 1] = len(model.window)
+        peaks[cycle] = model.window_peak
+
+    model = run(records, responses, on_edge=observe, **settings)
+    lengths[0] = 0
+    return model, lengths, peaks
+
+
+def test_window_peak_follows_rises_and_holds():
+    records = distinct_records(21, 21)
+    responses = [(60 + number, records[number]) for number in range(16)]
+    model, lengths, peaks = occupancy_run(list(enumerate(records)), responses, end=140, peak_reads=(50, 130))
+    assert lengths[50] == 21 and lengths[130] == 5
+    assert model.peak_reads == {50: 21, 130: 21}
+    for cycle, peak in peaks.items():
+        assert peak == max(lengths[earlier] for earlier in range(cycle + 1))
+
+
+def test_window_peak_write_restarts_from_occupancy():
+    records = distinct_records(58, 22)
+    first = list(enumerate(records[:21]))
+    later = [(150 + number, data) for number, data in enumerate(records[21:])]
+    responses = [(60 + number, records[number]) for number in range(16)]
+    _, lengths, _ = occupancy_run(first, responses, end=140)
+    falling = min(cycle for cycle in lengths if cycle > 60 and lengths[cycle] == 12)
+    assert lengths[falling + 1] < 12
+
+    # a write amid a fall keeps the occupancy of its own cycle, and later rises count again
+    model, lengths, _ = occupancy_run(first + later, responses, end=260, peak_writes=(falling, 120),
+                                      peak_reads=(100, 130, 250))
+    assert lengths[120] == 5 and lengths[250] == 42
+    assert model.peak_reads == {100: 12, 130: 5, 250: 42}
+
+
+def test_window_peak_write_and_rise_in_one_cycle():
+    records = distinct_records(10, 30)
+    responses = [(15, records[0])]
+    _, lengths, _ = occupancy_run(list(enumerate(records)), responses, end=60)
+    top = max(lengths.values())
+    [rise] = [cycle for cycle, length in lengths.items() if length == top]
+    assert lengths[rise - 1] == top - 1 and lengths[rise + 1] == top - 1
+
+    # the write takes the rise of its own cycle; a read in that cycle returns the peak from before it
+    stimulus = (list(enumerate(records)), responses)
+    model, _, _ = occupancy_run(*stimulus, end=60, peak_writes=(rise,), peak_reads=(rise, 50))
+    assert model.peak_reads == {rise: top - 1, 50: top}
+    model, _, _ = occupancy_run(*stimulus, end=60, peak_writes=(rise + 1,), peak_reads=(50,))
+    assert model.peak_reads == {50: top - 1}
+    model, _, _ = occupancy_run(*stimulus, end=60, peak_reads=(rise, rise + 1))
+    assert model.peak_reads == {rise: top - 1, rise + 1: top}
+
+
+def test_window_peak_at_sustained_rate():
+    # the window fills every slot before the first response, then settles at WINDOW_DEPTH
+    records = distinct_records(700, 6)
+    responses = [(100 + number, data) for number, data in enumerate(records)]
+    for window_depth in (61, 40):
+        model, lengths, _ = occupancy_run(list(enumerate(records)), responses, window_depth=window_depth,
+                                          peak_writes=(300,), peak_reads=(299, 450))
+        assert lengths[450] == window_depth
+        assert model.peak_reads == {299: window_depth + 3, 450: window_depth}
+
+
 class PassedExamination(rm.ReferenceModel):
     # a flawed window that keeps the result of examining an entry that a hit retires in that cycle
     def examine(self, window, position, hit, cycle):
