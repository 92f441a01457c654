diff -ru a/rtl/top/ahb_bridge_core.sv b/rtl/top/ahb_bridge_core.sv
--- a/rtl/top/ahb_bridge_core.sv
+++ b/rtl/top/ahb_bridge_core.sv
@@ -9,6 +9,7 @@
   input  logic [15:0] hold_address,
   input  logic [31:0] hold_wdata,
   output logic        bridge_acknowledge,
+  output logic        core_ready,
   output logic        response_error,
   output logic [31:0] response_rdata,
 
@@ -32,7 +33,9 @@
   );
 
   // HANDSHAKE
-  // A request that drops before its reply was cut by a fabric reset and gets no acknowledge
+  // A request that drops before its reply was cut by a fabric reset and gets no acknowledge.
+  // core_ready stays low from a core reset until the request is seen low, so the fabric
+  // half sees a reset that cut an access, however short the reset pulse was.
   typedef enum logic [2:0] {
     WAIT_LOW,
     IDLE,
@@ -48,6 +51,7 @@
     if (!rst_n) begin
       state <= WAIT_LOW;
       bridge_acknowledge <= 1'b0;
+      core_ready <= 1'b0;
       access_valid <= 1'b0;
       abandoned <= 1'b0;
     end else begin
@@ -55,6 +59,7 @@
       case (state)
         WAIT_LOW: begin
           if (!request_sync) begin
+            core_ready <= 1'b1;
             state <= IDLE;
           end
         end
diff -ru a/rtl/top/ahb_bridge_fabric.sv b/rtl/top/ahb_bridge_fabric.sv
--- a/rtl/top/ahb_bridge_fabric.sv
+++ b/rtl/top/ahb_bridge_fabric.sv
@@ -13,7 +13,7 @@
   output logic [31:0] done_rdata,
 
   // Crossing to the core half
-  input  logic        core_reset_n,
+  input  logic        core_ready,
   output logic        bridge_request,
   output logic        hold_write,
   output logic [15:0] hold_address,
@@ -35,7 +35,7 @@
 
   sync_2ff u_core_reset_sync (
     .clk      (hclk),
-    .async_in (core_reset_n),
+    .async_in (core_ready),
     .sync_out (core_running)
   );
 
diff -ru a/rtl/top/rde_top.sv b/rtl/top/rde_top.sv
--- a/rtl/top/rde_top.sv
+++ b/rtl/top/rde_top.sv
@@ -268,6 +268,7 @@
   logic [15:0] hold_address;
   logic [31:0] hold_wdata;
   logic        bridge_acknowledge;
+  logic        core_ready;
   logic        response_error;
   logic [31:0] response_rdata;
   logic        access_valid;
@@ -308,7 +309,7 @@
     .done               (slave_done),
     .done_error         (slave_done_error),
     .done_rdata         (slave_done_rdata),
-    .core_reset_n       (core_reset_n),
+    .core_ready         (core_ready),
     .bridge_request     (bridge_request),
     .hold_write         (hold_write),
     .hold_address       (hold_address),
@@ -326,6 +327,7 @@
     .hold_address       (hold_address),
     .hold_wdata         (hold_wdata),
     .bridge_acknowledge (bridge_acknowledge),
+    .core_ready         (core_ready),
     .response_error     (response_error),
     .response_rdata     (response_rdata),
     .access_valid       (access_valid),
