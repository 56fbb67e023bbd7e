--- a/model/flc_model.py
+++ b/model/flc_model.py
@@ -69,7 +69,7 @@
 COMPARATOR_MASK = 0x10
 COMPARATOR_CTRL = 0x20
 COMPARATOR_AREA_END = 0x700
-ID_VALUE = 0x464C4301
+ID_VALUE = 0x464C4302
 CTRL_BITS = 0x1
 COMPARATOR_CTRL_BITS = 0x1FF1F
 COUNTER_MODULUS = 1 << 32
@@ -688,7 +688,13 @@
         if address in ADDRESS_SEQ:
             return self.seq_register(ADDRESS_SEQ.index(address)), False
         if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTER_NAMES):
-            return registers.counters[COUNTER_NAMES[(address - COUNTER_BASE) // 4]], False
+            # The read samples at the coming edge and restarts the counter there, so the counts of that
+            # edge go into the new value and no event is lost between two reads. Release 1.0 cleared a
+            # counter only on a write, and a read left it as it was.
+            name = COUNTER_NAMES[(address - COUNTER_BASE) // 4]
+            value = registers.counters[name]
+            registers.counters[name] = 0
+            return value, False
         if TRIG_MASK_BASE <= address < TRIG_MASK_BASE + 4 * TRIGGER_PINS:
             return registers.trigger_mask[(address - TRIG_MASK_BASE) // 4], False
         if COMPARATOR_BASE <= address < COMPARATOR_AREA_END:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1689,7 +1689,10 @@
     if any(events[-IDLE_TAIL:]):
         raise AssertionError(f"{s.name}: events in the idle tail")
     s.model = model
-    return Result(s.name, s.lines, s.config, events, trace, read_list(s, model), dict(model.registers.counters))
+
+    # take the counters before the reads clear them
+    counters = dict(model.registers.counters)
+    return Result(s.name, s.lines, s.config, events, trace, read_list(s, model), counters)
 
 
 def check_intent(s, result):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -239,5 +239,65 @@
         self.assertEqual(word.tag, 0x8 | 0xA << 4)
 
 
+class CounterReadTest(unittest.TestCase):
+    FLIT = flc.pack_flit(0x5555, 0)
+    ADDRESS = flc.COUNTER_ADDRESS["FLITS_DN"]
+
+    def clock(self, model, valid=True):
+        model.clock(flc.Pins(dn_valid=valid, dn_flit=self.FLIT))
+
+    def test_id(self):
+        print("checking the ID value")
+        self.assertEqual(flc.FlcModel().read(flc.ADDRESS_ID), (0x464C4302, False))
+
+    def test_read_restarts_counter(self):
+        print("checking that a read clears a counter and the event of its edge counts after it")
+        model = flc.FlcModel()
+        for _ in range(10):
+            self.clock(model)
+        first, error = model.read(self.ADDRESS)
+        self.assertFalse(error)
+        self.assertEqual(model.read(self.ADDRESS), (0, False))
+        self.clock(model)
+        self.assertEqual(model.read(self.ADDRESS), (1, False))
+
+        # reads at every spacing add up to the flits counted
+        reads = [first, 1]
+        for gap in (0, 1, 0, 3, 2, 0, 7):
+            for _ in range(gap):
+                self.clock(model)
+            reads.append(model.read(self.ADDRESS)[0])
+        for _ in range(8):
+            self.clock(model, valid=False)
+        reads.append(model.read(self.ADDRESS)[0])
+        self.assertEqual(sum(reads), 10 + 1 + 13)
+
+    def test_read_at_top(self):
+        print("checking a read of 0xFFFFFFFF beside an increment, and the wrap without a read")
+        model = flc.FlcModel()
+        for _ in range(8):
+            self.clock(model)
+        model.registers.counters["FLITS_DN"] = 0xFFFFFFFF
+        self.assertEqual(model.read(self.ADDRESS), (0xFFFFFFFF, False))
+        self.clock(model)
+        self.assertEqual(model.read(self.ADDRESS), (1, False))
+        model.registers.counters["FLITS_DN"] = 0xFFFFFFFF
+        self.clock(model)
+        self.clock(model)
+        self.assertEqual(model.read(self.ADDRESS), (1, False))
+
+    def test_write_still_clears(self):
+        print("checking that a write clears a counter and an error read leaves it")
+        model = flc.FlcModel()
+        for _ in range(8):
+            self.clock(model)
+        self.assertEqual(model.read(self.ADDRESS + 1), (0, True))
+        self.assertEqual(model.read(self.ADDRESS), (4, False))
+        self.clock(model)
+        self.assertFalse(model.write(self.ADDRESS, 0x1234))
+        self.clock(model)
+        self.assertEqual(model.read(self.ADDRESS), (1, False))
+
+
 if __name__ == "__main__":
     unittest.main()
