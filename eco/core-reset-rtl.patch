diff -ruN a/rtl/gourdon_mlaa.sv b/rtl/gourdon_mlaa.sv
--- a/rtl/gourdon_mlaa.sv
+++ b/rtl/gourdon_mlaa.sv
@@ -60,6 +60,9 @@
   logic                  cfg_rst;
   logic                  cfg_port_rst;
   logic                  test_en;
+  logic                  core_reset_request;
+  logic                  core_reset_core;
+  logic                  core_soft_reset;
 
   // register side
   logic                  bundle_req;
@@ -160,10 +163,15 @@
   assign test_en = scan_en | test_mode;
   assign scan_out = '0;
 
+  // Hold the software reset off in scan shift and capture, where a synchronizer
+  // flop may hold any shifted value.
+  assign core_soft_reset = core_reset_core & ~test_en;
+
   // synchronize the resets
   mlaa_reset_sync u_core_reset (
     .clk      (clk_core),
     .rst_n_in (rst_core_n),
+    .request  (core_soft_reset),
     .rst_out  (core_rst),
     .port_rst (core_port_rst)
   );
@@ -171,6 +179,7 @@
   mlaa_reset_sync u_cfg_reset (
     .clk      (clk_cfg),
     .rst_n_in (rst_cfg_n),
+    .request  (1'b0),
     .rst_out  (cfg_rst),
     .port_rst (cfg_port_rst)
   );
@@ -196,6 +205,7 @@
     .cfg_ack          (cfg_ack),
     .cfg_rdata        (cfg_rdata),
     .cfg_irq          (cfg_irq),
+    .core_reset_request (core_reset_request),
     .bundle_req       (bundle_req),
     .bundle_restore   (bundle_restore),
     .bundle_enable    (bundle_enable),
@@ -220,6 +230,7 @@
     .bundle_threshold   (bundle_threshold),
     .bundle_height      (bundle_height),
     .bundle_ack         (bundle_ack),
+    .core_reset_request (core_reset_request),
     .cfg_settings_valid (cfg_settings_valid),
     .cfg_strip_toggle   (cfg_strip_toggle),
     .cfg_sample_valid   (cfg_sample_valid),
@@ -232,6 +243,7 @@
     .set_enable         (set_enable),
     .set_threshold      (set_threshold),
     .set_height         (set_height),
+    .core_reset_core    (core_reset_core),
     .strip_done         (strip_done),
     .strip_active       (strip_active),
     .frame_error        (frame_error)
diff -ruN a/rtl/mlaa_cdc_bundle.sv b/rtl/mlaa_cdc_bundle.sv
--- a/rtl/mlaa_cdc_bundle.sv
+++ b/rtl/mlaa_cdc_bundle.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]  bundle_threshold,
   input  logic [11:0] bundle_height,
   output logic        bundle_ack,
+  input  logic        core_reset_request,
   output logic        cfg_settings_valid,
   output logic        cfg_strip_toggle,
   output logic        cfg_sample_valid,
@@ -25,6 +26,7 @@
   output logic        set_enable,
   output logic [7:0]  set_threshold,
   output logic [11:0] set_height,
+  output logic        core_reset_core,
   input  logic        strip_done,
   input  logic        strip_active,
   input  logic        frame_error
@@ -52,6 +54,7 @@
   logic        sample_active;
   logic [15:0] sample_count;
   logic        received_valid;
+  logic        core_reset_crossing;
   logic        received_active;
   logic [15:0] received_count;
 
@@ -71,6 +74,15 @@
 
   assign bundle_capture = bundle_req_core & ~bundle_taken;
 
+  // software core reset into the core
+  assign core_reset_crossing = core_reset_request & ~cfg_held;
+
+  mlaa_sync u_core_reset_sync (
+    .clk (clk_core),
+    .d   (core_reset_crossing),
+    .q   (core_reset_core)
+  );
+
   // The acknowledge has no reset and always follows the request. Clearing it in a core
   // reset could end a handshake early and let the holding copy change under a capture.
   always_ff @(posedge clk_core) begin
diff -ruN a/rtl/mlaa_regs.sv b/rtl/mlaa_regs.sv
--- a/rtl/mlaa_regs.sv
+++ b/rtl/mlaa_regs.sv
@@ -14,6 +14,9 @@
   output logic [31:0] cfg_rdata,
   output logic        cfg_irq,
 
+  // software core reset
+  output logic        core_reset_request,
+
   // settings bundle
   output logic        bundle_req,
   output logic        bundle_restore,
@@ -39,6 +42,7 @@
   localparam logic [7:0] ADDR_IRQ_STATUS = 8'h14;
   localparam logic [7:0] ADDR_STRIP_COUNT = 8'h18;
   localparam logic [7:0] ADDR_ERROR_COUNT = 8'h1C;
+  localparam logic [7:0] ADDR_CORE_RESET = 8'h20;
 
   localparam logic [31:0] ID_VALUE = 32'h4D4C4141;
   localparam logic [7:0] THRESHOLD_RESET = 8'h10;
@@ -69,6 +73,9 @@
   logic        irq_strip_done;
   logic        irq_frame_error;
   logic [15:0] strip_count;
+  logic        core_reset_write;
+  logic        core_reset_hold;
+  logic        core_reset_pending;
 
   // register port
   assign take = cfg_req & ~cfg_ack & ~cfg_rst;
@@ -83,8 +90,8 @@
       ADDR_CONTROL:      read_value = {29'd0, irq_error_enable, irq_done_enable, control_enable};
       ADDR_THRESHOLD:    read_value = {24'd0, threshold};
       ADDR_STRIP_HEIGHT: read_value = {20'd0, strip_height};
-      ADDR_STATUS:       read_value = {29'd0, strip_active & settings_valid, settings_pending,
-                                       ~settings_valid};
+      ADDR_STATUS:       read_value = {29'd0, strip_active & settings_valid & ~core_reset_pending,
+                                       settings_pending, ~settings_valid | core_reset_pending};
       ADDR_IRQ_STATUS:   read_value = {30'd0, irq_frame_error, irq_strip_done};
       ADDR_STRIP_COUNT:  read_value = {16'd0, strip_count};
       ADDR_ERROR_COUNT:  read_value = {16'd0, error_count};
@@ -173,6 +180,36 @@
     end
   end
 
+  // software core reset
+  assign core_reset_write = write & (cfg_addr == ADDR_CORE_RESET) & cfg_wdata[0];
+
+  // Hold the request for two cycles, so that the core side sees it on many of its edges.
+  always_ff @(posedge clk_cfg) begin
+    if (cfg_rst) begin
+      core_reset_request <= 1'b0;
+      core_reset_hold <= 1'b0;
+    end else if (core_reset_write) begin
+      core_reset_request <= 1'b1;
+      core_reset_hold <= 1'b1;
+    end else if (core_reset_hold) begin
+      core_reset_hold <= 1'b0;
+    end else begin
+      core_reset_request <= 1'b0;
+    end
+  end
+
+  // The synchronized settings-valid flag shows the reset only some cycles after the
+  // write, so a pending flag covers STATUS until the flag has been seen clear.
+  always_ff @(posedge clk_cfg) begin
+    if (cfg_rst) begin
+      core_reset_pending <= 1'b0;
+    end else if (core_reset_write) begin
+      core_reset_pending <= 1'b1;
+    end else if (!core_reset_request && !settings_valid) begin
+      core_reset_pending <= 1'b0;
+    end
+  end
+
   // strip done, masked while the core has no settings and for a few cycles after
   always_ff @(posedge clk_cfg) begin
     if (cfg_rst || !settings_valid) begin
diff -ruN a/rtl/mlaa_reset_sync.sv b/rtl/mlaa_reset_sync.sv
--- a/rtl/mlaa_reset_sync.sv
+++ b/rtl/mlaa_reset_sync.sv
@@ -3,6 +3,7 @@
 module mlaa_reset_sync (
   input  logic clk,
   input  logic rst_n_in,
+  input  logic request,
   output logic rst_out,
   output logic port_rst
 );
@@ -35,9 +36,11 @@
 
   // Retime to clock edges. The last stage holds the complement so that both plain
   // flops map to QN-only cells without an inverter.
+  // A synchronous request enters both plain stages and the port copy, so that a
+  // request of one cycle still holds every reset output for two cycles.
   always_ff @(posedge clk) begin
-    reset_3 <= reset_2;
-    reset_4_n <= reset_3_n;
+    reset_3 <= reset_2 | request;
+    reset_4_n <= reset_3_n & ~request;
   end
 
   assign reset_3_n = ~reset_3;
@@ -46,7 +49,7 @@
   // Copy the last stage for the port gates alone, so that the port paths start at a flop
   // with a fanout of one or two instead of the reset tree.
   always_ff @(posedge clk) begin
-    port_reset_n <= reset_3_n;
+    port_reset_n <= reset_3_n & ~request;
   end
 
   assign port_rst = ~port_reset_n;
