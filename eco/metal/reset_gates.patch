--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -6,6 +6,10 @@
   input  logic            scan_en,
   output logic            core_active,
 
+  // synchronized bus reset, low while the bus slave is in reset; it reaches the registers below as data, not
+  // through their clear pins
+  input  logic            bus_rst_n,
+
   // access from the bus slave
   input  logic            access_req,
   input  logic            access_write,
@@ -259,6 +263,20 @@
 
         default: state <= ACCESS_IDLE;
       endcase
+
+      // a bus reset clears the slave's access registers through their clear pins at times that differ by
+      // register, so from the first core edge after it asserts no command starts and no table request is
+      // raised; a request already raised stays until its acknowledge
+      if (!bus_rst_n) begin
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
 
@@ -346,6 +364,11 @@
 
         default: ;
       endcase
+
+      // no error response is prepared from the first core edge after a bus reset asserts
+      if (!bus_rst_n) begin
+        access_error <= 1'b0;
+      end
     end
   end
 
--- a/rtl/dap_projector.sv
+++ b/rtl/dap_projector.sv
@@ -594,6 +594,7 @@
     .rst_n            (rst_core_sync_n),
     .scan_en          (scan_en),
     .core_active      (core_active),
+    .bus_rst_n        (rst_bus_sync_n),
     .access_req       (access_req),
     .access_write     (access_write),
     .access_addr      (access_addr),
