--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -6,6 +6,10 @@
   input  logic            scan_en,
   output logic            core_active,
 
+  // synchronized bus reset, low while the bus slave is in reset; it reaches the logic below as data, not
+  // through the slave's clear pins
+  input  logic            bus_rst_n,
+
   // access from the bus slave
   input  logic            access_req,
   input  logic            access_write,
@@ -259,13 +263,32 @@
 
         default: state <= ACCESS_IDLE;
       endcase
+
+      // a bus reset clears the slave's access registers through their clear pins at times that differ by
+      // register, so from the first core edge after it asserts no access starts and none is left waiting, and
+      // no command or table request is raised; a request already raised stays until its acknowledge
+      if (!bus_rst_n) begin
+        if (state == ACCESS_IDLE || state == ACCESS_DONE) begin
+          state <= ACCESS_IDLE;
+        end
+        cmd_start <= 1'b0;
+        cmd_flush <= 1'b0;
+        cmd_clear_image <= 1'b0;
+        cmd_clear_last <= 1'b0;
+        counters_clear <= 1'b0;
+        if (!host_req) begin
+          host_req <= 1'b0;
+        end
+      end
     end
   end
 
   // access data, settings and table request fields
   // these load only when an access starts or while a table read is awaited; every gate below
   // also opens in reset, so that a reset already asserted when simulation starts is applied
-  assign access_load = access_start | (state == ACCESS_READ) | ~rst_n;
+  // a bus reset closes the gate, so that no setting, table field or error response is loaded from the slave's
+  // access registers while they clear
+  assign access_load = ((access_start | (state == ACCESS_READ)) & bus_rst_n) | ~rst_n;
 
   clock_gate u_access_gate (
     .clk     (clk_core),
--- a/rtl/dap_projector.sv
+++ b/rtl/dap_projector.sv
@@ -86,6 +86,7 @@
 
   // bus to core access
   logic                      core_active;
+  logic                      slave_core_active;
   logic                      access_req;
   logic                      access_write;
   logic [13:0]               access_addr;
@@ -553,12 +554,16 @@
   assign st_empty = links_empty & ~merge_events & ~calib_events & ~image_events;
 
   // control bus and registers
+  // the slave takes the core as inactive from the first edge after the core reset asserts, on a timed path,
+  // because core_active and the access results clear through their clear pins late in that cycle
+  assign slave_core_active = core_active & rst_core_sync_n;
+
   axil_slave u_axil (
     .clk_bus      (clk_bus),
     .rst_n        (rst_bus_sync_n),
     .scan_en      (scan_en),
     .core_rst_n   (rst_core_sync_n),
-    .core_active  (core_active),
+    .core_active  (slave_core_active),
     .axil_awvalid (axil_awvalid),
     .axil_awready (axil_awready),
     .axil_awaddr  (axil_awaddr),
@@ -594,6 +599,7 @@
     .rst_n            (rst_core_sync_n),
     .scan_en          (scan_en),
     .core_active      (core_active),
+    .bus_rst_n        (rst_bus_sync_n),
     .access_req       (access_req),
     .access_write     (access_write),
     .access_addr      (access_addr),
