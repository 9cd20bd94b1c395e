--- a/model/itp_model.py
+++ b/model/itp_model.py
@@ -318,6 +318,7 @@
         self.presetn = 0
         self.core_reset_sync = [0, 0]
         self.apb_reset_sync = [0, 0]
+        self.request_sync = [0, 0]
         self._reset_core()
         self._reset_apb()
 
@@ -361,7 +362,6 @@
         self.reload_pending = True
         # assumed: the core copy of CTRL resets to the CTRL reset value until the reload lands
         self.ctrl_core = CTRL_RESET
-        self.request_sync = [0, 0]
         self.request_seen = 0
         self.inject_armed = False
 
@@ -415,6 +415,8 @@
         self.core_reset_sync = [1, self.core_reset_sync[0]] if self.rst_n else [0, 0]
         if in_reset:
             self._reset_core()
+            # the request synchronizer has no core reset, so a handshake also ends while the core is held in reset
+            self.request_sync = [self.handshake_request, self.request_sync[0]]
             return
 
         stall = bool(pins["fetch_stall"])
