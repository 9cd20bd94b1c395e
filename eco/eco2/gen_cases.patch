--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -377,6 +377,16 @@
                 else:
                     payload = inputs
                 out.write(f"{(kind << 284) | (flags << 280) | payload:072x}\n")
+
+        # ECO 2 is named in the first line after the write, because the line
+        # that writes it differs between the 1.0 and 1.3 generators that take
+        # this change
+        with open(path) as trace:
+            lines = trace.readlines()
+        patches = " and eco/eco2/gen_cases.patch" if " with " in lines[0] else " with eco/eco2/gen_cases.patch"
+        lines[0] = lines[0].replace(", do not edit", patches + ", do not edit")
+        with open(path, "w") as out:
+            out.writelines(lines)
         return len(self.records)
 
 
@@ -1190,6 +1200,65 @@
     engine.wait_walk()
     engine.run(200)
     engine.goal(engine.model.ctrl_core == 0x1, "core copy of CTRL reloaded after the apb reset")
+
+    # commands while the core is held in reset
+    # While the core is in reset the reload handshakes follow one another
+    # every six pclk cycles, and the idle cycles before each write move it
+    # through their phases.
+    commands = ((CTRL, 0x3, 0), (FLUSH, 1, 0), (ERRINJ, 1, 0), (CTRL, 0x9, 6), (FLUSH, 1, 5),
+                (ERRINJ, 1, 2), (CTRL, 0xE, 8), (FLUSH, 1, 0), (CTRL, 0xF, 3), (ERRINJ, 1, 6))
+    engine.core_reset(0, 500)
+    held_from = engine.clk_edges
+    deadline = engine.pclk_edges + 150
+
+    # With the last CTRL (0xF) only the base table trains, so the short loop
+    # after the reset reads back its first written row, and an armed
+    # injection would show as a parity error.
+    loop = [ijump(engine.rng.getrandbits(46), engine.rng.getrandbits(46)) for _ in range(3)]
+    frontend.program = ListProgram(loop)
+    frontend.position = 0
+
+    writes = []
+    for address, data, idle in commands:
+        if idle:
+            engine.run_until(lambda: writes[-1].done or engine.pclk_edges >= deadline, 2000,
+                             "write during the core reset")
+            start = engine.pclk_edges + idle - 1
+            engine.run_until(lambda: engine.pclk_edges >= start, 100, "idle cycles before a write")
+        writes.append(apb.write(address, data))
+    engine.run_until(lambda: writes[-1].done or engine.pclk_edges >= deadline, 2000,
+                     "last write during the core reset")
+    engine.goal(engine.clk_edges - held_from > 128, "core reset held for longer than the walk")
+    for op, (address, data, _) in zip(writes, commands):
+        engine.goal(op.done and op.waits <= 5,
+                    f"write of {data:#x} to {address:#04x} completes in the held core reset "
+                    "with at most five wait states")
+    engine.note(f"wait states of the writes in the held core reset: {[op.waits for op in writes]}")
+
+    # released while the last injection word is still crossing
+    engine.core_reset(1, 600)
+    release = engine.clk_edges
+    engine.wait_walk()
+    engine.goal(not engine.model.inject_armed, "no injection armed after the held core reset")
+    engine.goal(engine.model.ctrl_core == 0xF, "core copy of CTRL holds the last write after the reload")
+    control = apb.read(CTRL)
+    engine.run(400)
+    status = apb.wait(apb.read(STATUS))
+    rises = {}
+    for name in ("fetch_req_ready", "fetch_hist_ready", "res_ready"):
+        high = [number for number, before, _ in engine.log if number > release and before[name]]
+        rises[name] = high[0] - release if high else 0
+    engine.note(f"ready outputs rise {rises} cycles after the release")
+    engine.goal(all(128 < rise <= 135 for rise in rises.values()),
+                "ready outputs rise at the end of the walk after the held core reset")
+    settled = release + rises["res_ready"]
+    engine.goal(all(before["res_ready"] for number, before, _ in engine.log if number >= settled),
+                "no second walk after the held core reset")
+    engine.goal(control.prdata == 0xF, "CTRL reads back the last write after the held core reset")
+    engine.goal(any(hit for edge, hit, _, _ in frontend.delivered if edge > release),
+                "the loop after the held core reset is trained and hits")
+    engine.goal(engine.model.parity_errors == 0 and status.prdata == 0,
+                "no parity error in the loop, STATUS reads 0")
     return engine
 
 
