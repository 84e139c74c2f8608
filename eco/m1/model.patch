diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -16,6 +16,15 @@
 QUEUE_WORDS = 8
 DEFAULT_WIDTH = 16
 DEFAULT_THRESHOLD = 0x40
+
+# Bits of IRQ_STATUS and IRQ_ENABLE
+IRQ_RESULT = 1
+IRQ_OVERRUN = 2
+IRQ_DROPPED = 4
+IRQ_DETECTED = 8
+
+# Base revision and metal stepping of each design, which ID[3:0] and ID[7:4] give
+DESIGNS = {"dolomite_acq": (1, 0), "dolomite_acq_eco": (2, 0), "dolomite_acq_m1": (1, 1), "dolomite_acq_eco_m1": (2, 1)}
 
 # Engine cycles of the nominal schedule
 FFT_FIRST_ISSUE = 3
@@ -520,6 +529,7 @@
         self.result = None
         self.push = None
         self.dropped = False
+        self.irq = 0
         self.word_a = None
         self.word_b = None
         self.valid_a = None
@@ -606,10 +616,24 @@
             else:
                 record.dropped = True
                 new_flags = new_flags + ["dropped"]
+            record.irq = irq_events(record.word_a)
         for kind in new_flags:
             flags[kind] = 1
         cycle += 1
     return records
+
+
+def irq_events(word_a):
+    """IRQ_STATUS bits that a result sets at the end of its push cycle, from its word A, or from None
+    for a dropped result."""
+    if word_a is None:
+        return IRQ_DROPPED
+    return IRQ_RESULT | (IRQ_DETECTED if decode(word_a)["detected"] else 0)
+
+
+def identity(revision, stepping=0, width=DEFAULT_WIDTH):
+    """Value of the ID register."""
+    return 0xAC01 << 16 | width << 8 | stepping << 4 | revision
 
 
 def decode(word):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -130,6 +130,22 @@
     report("stall fires on late writes", sched.stalls > 0, f"stalls {sched.stalls}")
 
 
+def check_stepping():
+    # Give each revision and stepping its ID
+    got = {name: f"{model.identity(*model.DESIGNS[name]):08X}" for name in model.DESIGNS}
+    report("ID of each revision and stepping", got == {"dolomite_acq": "AC011001", "dolomite_acq_eco": "AC011002",
+                                                       "dolomite_acq_m1": "AC011011", "dolomite_acq_eco_m1": "AC011012"},
+           str(got))
+
+    # Set DETECTED with RESULT for a detected result, and DROPPED alone for the detected result 4 that is dropped
+    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "dropped"))
+    records = model.run_case(samples, arrivals, tables, setup)
+    events = [record.irq for record in records]
+    both = model.IRQ_RESULT | model.IRQ_DETECTED
+    report("interrupt events of the dropped case", records[4].dropped and records[4].result.detected
+           and events == [both, both, model.IRQ_RESULT, both, model.IRQ_DROPPED, both], str(events))
+
+
 def check_cases():
     # Run every committed case through the port model
     for name in sorted(make_cases.CASES):
@@ -212,2 +228,3 @@
     run_group("schedule", check_schedule)
+    run_group("stepping", check_stepping)
     run_group("cases", check_cases)
