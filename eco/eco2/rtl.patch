--- a/rtl/itp_apb.sv
+++ b/rtl/itp_apb.sv
@@ -156,10 +156,12 @@
     );
   end
 
-  // load the word on the rising request
+  // load the word on the rising request; the core reset does not clear the
+  // request's synchronizer, so a handshake also ends while the core is held
+  // in reset, and the core, being in reset, takes no word from it
   itp_sync u_request_sync (
     .clk      (clk),
-    .reset    (reset),
+    .reset    (1'b0),
     .data_in  (apb_request),
     .data_out (request_sync)
   );
