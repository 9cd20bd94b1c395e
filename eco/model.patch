--- a/model/itp_model.py
+++ b/model/itp_model.py
@@ -31,8 +31,11 @@
 LFSR_TAPS = 0xB400
 
 CTRL_RESET = 0x1
+CTRL_MASK = 0x1F
+CTRL_ALLOC_OFF = 1 << 4
 WORD_FLUSH = 1 << 4
 WORD_INJECT = 1 << 5
+WORD_ALLOC_OFF = 1 << 6
 
 CLK_INPUTS = (
     "fetch_req_valid", "fetch_req_pc", "fetch_stall",
@@ -79,6 +82,15 @@
     return value >> 1 ^ (LFSR_TAPS if value & 1 else 0)
 
 
+# ALLOC_OFF rides in bit 6 of the held word, above the two command bits
+def ctrl_word(ctrl):
+    return ctrl & 0xF | (WORD_ALLOC_OFF if ctrl & CTRL_ALLOC_OFF else 0)
+
+
+def word_ctrl(word):
+    return word & 0xF | (CTRL_ALLOC_OFF if word & WORD_ALLOC_OFF else 0)
+
+
 def gray(value):
     return value ^ value >> 1
 
@@ -551,7 +563,7 @@
             self.parity_errors = min(self.parity_errors + 1, PARITY_COUNT_MAX)
         self.inject_armed = (self.inject_armed and not inject_used) or inject
         if load:
-            self.ctrl_core = self.word & 0xF
+            self.ctrl_core = word_ctrl(self.word)
             self.reload_pending = False
         self.request_seen = self.request_sync[1]
         self.request_sync = [self.handshake_request, self.request_sync[0]]
@@ -659,6 +671,8 @@
         target = resolve.target
         right = prediction.source != SOURCE_NONE and prediction.target == target
         changes = {}
+        # with ALLOC_OFF no entry is made and no useful count decays, but the LFSR still steps
+        alloc_off = bool(self.ctrl_core & CTRL_ALLOC_OFF)
 
         # providers
         for kind in KINDS:
@@ -700,7 +714,7 @@
                     | (CONFIDENCE_GROUP if confidence != base_confidence else 0))
             if mask:
                 changes[self.base] = (pack_row(base_tag, new_target, confidence, 0), mask)
-        elif not match.lookup.collided[self.base]:
+        elif not match.lookup.collided[self.base] and not alloc_off:
             # the base useful field is never raised, so it is always 0 and is not rewritten
             mask = UPPER_GROUP | (CONFIDENCE_GROUP if base_confidence else 0)
             changes[self.base] = (pack_row(base_tag, target, 0, 0), mask)
@@ -710,7 +724,7 @@
         allocation_evaluated = not right
         if allocation_evaluated:
             for kind in KINDS:
-                if self.ctrl_core >> (kind + 1) & 1:
+                if alloc_off or self.ctrl_core >> (kind + 1) & 1:
                     continue
                 provider = match.providers[kind]
                 candidates = [table for table in self.kind_tables[kind]
@@ -801,8 +815,8 @@
         if completing:
             if command:
                 if offset == 0:
-                    self.ctrl = data & 0xF
-                start = self.ctrl | (WORD_FLUSH if offset == 1 else 0) | (WORD_INJECT if offset == 3 else 0)
+                    self.ctrl = data & CTRL_MASK
+                start = ctrl_word(self.ctrl) | (WORD_FLUSH if offset == 1 else 0) | (WORD_INJECT if offset == 3 else 0)
             self.pready = 0
             self.prdata = 0
             self.pslverr = 0
@@ -822,7 +836,7 @@
         # handshake
         # assumed: any started handshake carries the current CTRL, so it also settles a pending reload or reset word
         if start is None and (self.announce or self.reload_sync[1]) and idle and not (select and command):
-            start = self.ctrl
+            start = ctrl_word(self.ctrl)
         if start is not None:
             self.word = start
             self.handshake_request = 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -306,5 +306,82 @@
         self.assertEqual(bench.apb_access(0x08)["apb_prdata"] & 3, 0)
 
 
+class AllocOffTest(unittest.TestCase):
+    def settle(self, bench, value):
+        bench.apb_access(0x00, value)
+        while bench.model.handshake_request or bench.model.ack_sync[1]:
+            bench.pclk()
+
+    def test_ctrl_bit_4(self):
+        bench = Bench()
+        bench.ready_after_reset()
+        self.assertEqual(bench.apb_access(0x00)["apb_prdata"], 0x1)
+        self.settle(bench, 0xFFFFFFF1)
+        self.assertEqual(bench.apb_access(0x00)["apb_prdata"], 0x11)
+        self.assertEqual(bench.model.ctrl_core, 0x11)
+
+        # the reload after a core reset carries the bit
+        bench.model.set_rst_n(0)
+        for _ in range(3):
+            bench.clk()
+        bench.model.set_rst_n(1)
+        self.assertEqual(bench.model.ctrl_core, 0x1)
+        while not bench.model.clk_outputs()["fetch_req_ready"]:
+            bench.clk()
+        self.assertEqual(bench.model.ctrl_core, 0x11)
+
+        # an APB reset clears it
+        bench.model.set_presetn(0)
+        for _ in range(2):
+            bench.pclk()
+        bench.model.set_presetn(1)
+        for _ in range(8):
+            bench.pclk()
+        self.assertEqual(bench.apb_access(0x00)["apb_prdata"], 0x1)
+        self.assertEqual(bench.model.ctrl_core, 0x1)
+
+    def test_no_new_entry(self):
+        pc, target = 0x0000_2468_ACE0, 0x0123_4567_89AB
+        tables = {}
+        for value in (0x11, 0x1):
+            bench = Bench()
+            bench.ready_after_reset()
+            self.settle(bench, value)
+            lfsr = bench.model.lfsr
+            outputs = bench.predict(pc)
+            self.assertEqual(outputs["pred_hit"], 0)
+            bench.resolve(pc, outputs["pred_tag"], target, mispredict=1)
+            for _ in range(4):
+                bench.clk()
+            self.assertEqual(bench.model.lfsr, lfsr_next(lfsr))
+            tables[value] = bench.model.tables
+        self.assertEqual(tables[0x11], [[0] * 128] * 8)
+        self.assertNotEqual(tables[0x1], [[0] * 128] * 8)
+
+    def test_base_hit_trains(self):
+        pc, target, other = 0x0000_1357_9BD0, 0x0AAA_5555_0001, 0x0555_AAAA_0002
+        bench = Bench()
+        bench.ready_after_reset()
+        self.settle(bench, 0xF)
+        outputs = bench.predict(pc)
+        bench.resolve(pc, outputs["pred_tag"], target, mispredict=1)
+        for _ in range(4):
+            bench.clk()
+        self.settle(bench, 0x11)
+        base = f7(pc >> 2)
+        before = bench.model.tables[6][base]
+
+        # a wrong target at confidence 0 replaces the base target, and no tagged entry is made
+        outputs = bench.predict(pc)
+        self.assertEqual((outputs["pred_hit"], outputs["pred_target"]), (1, target))
+        bench.resolve(pc, outputs["pred_tag"], other, mispredict=1)
+        for _ in range(4):
+            bench.clk()
+        after = bench.model.tables[6][base]
+        self.assertNotEqual(after, before)
+        self.assertEqual(after >> 4 & ((1 << 46) - 1), other)
+        self.assertEqual(sum(row != 0 for table in bench.model.tables[:6] for row in table), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
