diff --git a/rtl/top/apb_registers.sv b/rtl/top/apb_registers.sv
index 2803311..eaec501 100644
--- a/rtl/top/apb_registers.sv
+++ b/rtl/top/apb_registers.sv
@@ -22,7 +22,7 @@ module apb_registers (
     input  logic [7:0]       enabled_status,
     input  logic [7:0]       busy_status,
     input  logic             core_in_reset,
-    input  logic [23:0]      error_toggles,
+    input  logic [31:0]      error_toggles,
 
     output logic             counter_request,
     output logic [4:0]       counter_select,
@@ -41,7 +41,7 @@ module apb_registers (
     logic [7:0]  enabled_seen;
     logic [7:0]  busy_seen;
     logic        core_reset_seen;
-    logic [23:0] error_toggles_seen;
+    logic [31:0] error_toggles_seen;
     logic        answer_seen;
 
     synchronizer #(.WIDTH(17)) u_status_sync (
@@ -50,7 +50,7 @@ module apb_registers (
         .q  ({core_reset_seen, busy_seen, enabled_seen})
     );
 
-    synchronizer #(.WIDTH(24)) u_error_sync (
+    synchronizer #(.WIDTH(32)) u_error_sync (
         .clk(pclk),
         .d  (error_toggles),
         .q  (error_toggles_seen)
@@ -83,8 +83,8 @@ module apb_registers (
     // Bank state
     logic [7:0]       enable_q;
     logic [7:0][30:0] base_q;
-    logic [23:0]      error_q;
-    logic [23:0]      error_seen_q;
+    logic [31:0]      error_q;
+    logic [31:0]      error_seen_q;
     read_state_t      state_q;
     logic             request_q;
     logic [4:0]       select_q;
@@ -119,7 +119,7 @@ module apb_registers (
             read_data = {15'd0, core_reset_seen, busy_seen, enabled_seen};
         end
         if (is_error) begin
-            read_data = {8'd0, error_q};
+            read_data = error_q;
         end
         if (is_base) begin
             read_data = {1'b0, base_q[base_index]};
@@ -249,10 +249,10 @@ module apb_registers (
     assign lane_base = base_q;
 
     // Sticky error bits
-    logic [23:0] error_clear;
-    logic [23:0] error_event;
+    logic [31:0] error_clear;
+    logic [31:0] error_event;
 
-    assign error_clear = (commit & is_error) ? apb_pwdata[23:0] : 24'd0;
+    assign error_clear = (commit & is_error) ? apb_pwdata : 32'd0;
     assign error_event = error_toggles_seen ^ error_seen_q;
 
     always_ff @(posedge pclk) begin
diff --git a/rtl/top/completion_merge.sv b/rtl/top/completion_merge.sv
index 99437c4..13525e4 100644
--- a/rtl/top/completion_merge.sv
+++ b/rtl/top/completion_merge.sv
@@ -4,6 +4,7 @@
 // write stream is above zero, and takes one from it; "no slot" and "disabled" wait for nothing but the earlier
 // completions of their lane. One eligible head is chosen round-robin a cycle ahead and then moved into the port
 // register, which adds the lane.
+// Each "no slot" completion that leaves the port is also reported by lane, for the error bits.
 module completion_merge (
     input  logic             clk,
     input  logic             reset_n,
@@ -19,7 +20,8 @@ module completion_merge (
     input  logic             cpl_ready,
     output logic [63:0]      cpl_data,
 
-    output logic [7:0]       completion_sent
+    output logic [7:0]       completion_sent,
+    output logic [7:0]       no_slot_sent
 );
 
     logic local_reset_n;
@@ -235,4 +237,17 @@ module completion_merge (
 
     assign completion_sent = completion_sent_q;
 
+    // Completions sent with outcome "no slot", for the error bits
+    logic [7:0] no_slot_sent_q;
+
+    always_ff @(posedge clk) begin
+        if (!local_reset_n) begin
+            no_slot_sent_q <= '0;
+        end else begin
+            no_slot_sent_q <= (port_pop && port_q[12:11] == 2'd2) ? (8'd1 << port_q[10:8]) : 8'd0;
+        end
+    end
+
+    assign no_slot_sent = no_slot_sent_q;
+
 endmodule
diff --git a/rtl/top/engine.sv b/rtl/top/engine.sv
index 77fcad4..e26b439 100644
--- a/rtl/top/engine.sv
+++ b/rtl/top/engine.sv
@@ -104,6 +104,7 @@ module engine (
     logic [7:0]        free_pending;
     logic [7:0]        pages_outstanding;
     logic [7:0]        completion_sent;
+    logic [7:0]        no_slot_sent;
     logic [7:0]        line_written;
     logic [7:0]        last_written;
 
@@ -115,7 +116,7 @@ module engine (
     logic [7:0]        free_overflow;
     logic [7:0]        free_disabled;
     logic              core_in_reset;
-    logic [23:0]       error_toggle;
+    logic [31:0]       error_toggle;
     logic              counter_request;
     logic [4:0]        counter_select;
     logic              counter_answer;
@@ -215,7 +216,8 @@ module engine (
         .cpl_valid      (cpl_valid),
         .cpl_ready      (cpl_ready),
         .cpl_data       (cpl_data),
-        .completion_sent(completion_sent)
+        .completion_sent(completion_sent),
+        .no_slot_sent   (no_slot_sent)
     );
 
     // Counters and errors in the core
@@ -238,7 +240,7 @@ module engine (
         .clk         (clk),
         .reset_n     (core_reset_n),
         .bank_reset_n(bank_reset_n),
-        .events      ({line_dropped, free_disabled, free_overflow}),
+        .events      ({no_slot_sent, line_dropped, free_disabled, free_overflow}),
         .toggles     (error_toggle)
     );
 
diff --git a/rtl/top/error_toggles.sv b/rtl/top/error_toggles.sv
index 91f2f38..8e0eeb4 100644
--- a/rtl/top/error_toggles.sv
+++ b/rtl/top/error_toggles.sv
@@ -7,8 +7,8 @@ module error_toggles (
     input  logic        reset_n,
     input  logic        bank_reset_n,
 
-    input  logic [23:0] events,
-    output logic [23:0] toggles
+    input  logic [31:0] events,
+    output logic [31:0] toggles
 );
 
     logic local_reset_n;
@@ -26,12 +26,12 @@ module error_toggles (
     );
 
     // Collect events between slots
-    logic [23:0] event_q;
-    logic [23:0] pending_q;
+    logic [31:0] event_q;
+    logic [31:0] pending_q;
     logic [4:0]  slot_q;
-    logic [23:0] flip;
+    logic [31:0] flip;
 
-    assign flip = (slot_q == '0) ? pending_q : 24'd0;
+    assign flip = (slot_q == '0) ? pending_q : 32'd0;
 
     always_ff @(posedge clk) begin
         if (!local_reset_n) begin
@@ -46,7 +46,7 @@ module error_toggles (
     end
 
     // Toggles
-    logic [23:0] toggle_q;
+    logic [31:0] toggle_q;
 
     always_ff @(posedge clk) begin
         if (!bank_reset_seen_n) begin
