--- a/rtl/itp_apb.sv
+++ b/rtl/itp_apb.sv
@@ -13,7 +13,7 @@
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
-  output logic [3:0]  ctrl,
+  output logic [4:0]  ctrl,
   output logic        flush_start,
   output logic        inject_load,
   output logic        reload_pending_next,
@@ -27,9 +27,9 @@
   localparam logic [5:0] OFFSET_ERRINJ = 6'h3;
 
   // pclk side
-  logic [3:0]  apb_ctrl;
+  logic [4:0]  apb_ctrl;
   logic        apb_request;
-  logic [5:0]  apb_word;
+  logic [6:0]  apb_word;
   logic        apb_reload_due;
   logic        apb_ready;
   logic [31:0] apb_read_data;
@@ -51,7 +51,7 @@
   // clk side
   logic       core_request_seen;
   logic       core_reload_pending;
-  logic [3:0] core_ctrl;
+  logic [4:0] core_ctrl;
   logic [7:0] core_parity_count;
   logic       request_sync;
   logic       load;
@@ -74,7 +74,7 @@
 
   always_comb begin
     case (offset)
-      OFFSET_CTRL: register_value = {28'd0, apb_ctrl};
+      OFFSET_CTRL: register_value = {27'd0, apb_ctrl};
       OFFSET_STATUS: register_value = {16'd0, parity_errors, 6'd0, ~idle, busy_sync};
       default: register_value = 32'd0;
     endcase
@@ -101,25 +101,27 @@
   assign apb_pslverr = apb_error;
 
   // held word and four-phase request
-  // every word carries the current CTRL, so any handshake also answers a reload
+  // every word carries the current CTRL, so any handshake also answers a reload;
+  // ALLOC_OFF (CTRL bit 4) rides in the word's bit 6, so that the bits of
+  // version 1.0 keep their positions
   always_ff @(posedge apb_pclk) begin
     if (apb_reset) begin
-      apb_ctrl <= 4'b0001;
+      apb_ctrl <= 5'b00001;
       apb_request <= 1'b0;
-      apb_word <= 6'b000000;
+      apb_word <= 7'b0000000;
       apb_reload_due <= 1'b1;
     end else if (complete & starts_handshake) begin
       apb_request <= 1'b1;
       apb_reload_due <= 1'b0;
       if (offset == OFFSET_CTRL) begin
-        apb_ctrl <= apb_pwdata[3:0];
-        apb_word <= {2'b00, apb_pwdata[3:0]};
+        apb_ctrl <= apb_pwdata[4:0];
+        apb_word <= {apb_pwdata[4], 2'b00, apb_pwdata[3:0]};
       end else begin
-        apb_word <= {offset == OFFSET_ERRINJ, offset == OFFSET_FLUSH, apb_ctrl};
+        apb_word <= {apb_ctrl[4], offset == OFFSET_ERRINJ, offset == OFFSET_FLUSH, apb_ctrl[3:0]};
       end
     end else if (idle & (apb_reload_due | reload_sync) & ~(apb_psel & starts_handshake)) begin
       apb_request <= 1'b1;
-      apb_word <= {2'b00, apb_ctrl};
+      apb_word <= {apb_ctrl[4], 2'b00, apb_ctrl[3:0]};
       apb_reload_due <= 1'b0;
     end else if (apb_request & acknowledge_sync) begin
       apb_request <= 1'b0;
@@ -170,12 +172,12 @@
     if (reset) begin
       core_request_seen <= 1'b0;
       core_reload_pending <= 1'b1;
-      core_ctrl <= 4'b0001;
+      core_ctrl <= 5'b00001;
     end else begin
       core_request_seen <= request_sync;
       if (load) begin
         core_reload_pending <= 1'b0;
-        core_ctrl <= apb_word[3:0];
+        core_ctrl <= {apb_word[6], apb_word[3:0]};
       end
     end
   end
--- a/rtl/itp_update.sv
+++ b/rtl/itp_update.sv
@@ -29,7 +29,7 @@
   input  logic                                 read_ckpt,
   output logic                                 pending_valid,
   output logic                                 restore_before,
-  input  logic [3:0]                           ctrl,
+  input  logic [4:0]                           ctrl,
   input  logic                                 flush_start,
   input  logic                                 inject_load,
   input  logic                                 reload_pending_next,
@@ -175,7 +175,9 @@
   end
 
   assign allocate = train & ~prediction_right;
-  assign kind_allocate = {3{allocate}} & ~ctrl[3:1];
+  // ALLOC_OFF (ctrl[4]) joins the kind disables only here, where allocation
+  // takes them; the prediction side and prediction_right keep ctrl[3:1]
+  assign kind_allocate = {3{allocate}} & ~(ctrl[3:1] | {3{ctrl[4]}});
 
   assign kind_random = lfsr[2:0];
 
@@ -212,7 +214,8 @@
   // row updates, the base row addressed and tagged from the resolve pc
   assign word = u0_pc;
   assign base_trained = train & read_base_hit;
-  assign base_missed = train & ~read_base_hit & ~read_base_collision;
+  // with ALLOC_OFF a miss writes no new base entry
+  assign base_missed = train & ~read_base_hit & ~read_base_collision & ~ctrl[4];
 
   for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_row
     localparam kind_t KIND = table_kind(TAGGED_TABLES, t);
--- a/rtl/jubbah_itp.sv
+++ b/rtl/jubbah_itp.sv
@@ -87,7 +87,7 @@
 
   logic [TAGGED_TABLES-1:0][6:0]  index_fold;
   logic [TAGGED_TABLES-1:0][12:0] tag_fold;
-  logic [3:0]                     ctrl;
+  logic [4:0]                     ctrl;
   logic [9:0]                     chooser_index;
 
   table_read_t [TAGGED_TABLES-1:0] table_read;
