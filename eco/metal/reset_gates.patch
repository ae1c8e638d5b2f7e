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
@@ -113,6 +117,7 @@
   logic [4:0]  command;
   logic        command_ok;
   logic        counters_clear;
+  logic        access_open;
   logic        access_start;
   logic        control_write;
   logic        access_load;
@@ -197,7 +202,10 @@
     end
   end
 
-  assign access_start = (state == ACCESS_IDLE) & access_req;
+  // a bus reset clears the slave's access registers through their clear pins at times that differ by register,
+  // so from the first core edge after it asserts the core takes no request from them
+  assign access_open = access_req & bus_rst_n;
+  assign access_start = (state == ACCESS_IDLE) & access_open;
   assign control_write = access_start & access_write & region_regs & (access_addr[9:0] == REG_CONTROL[11:2]);
 
   // access sequence
@@ -219,7 +227,7 @@
 
       case (state)
         ACCESS_IDLE: begin
-          if (access_req) begin
+          if (access_open) begin
             state <= ACCESS_DONE;
             if (table_hit && !st_running) begin
               host_req <= 1'b1;
@@ -252,13 +260,27 @@
         end
 
         ACCESS_DONE: begin
-          if (!access_req) begin
+          if (!access_open) begin
             state <= ACCESS_IDLE;
           end
         end
 
         default: state <= ACCESS_IDLE;
       endcase
+
+      // the command registers and the raising of a table request also take the bus reset at their own inputs,
+      // so that no late path through the decode can reach them; a request already raised stays until its
+      // acknowledge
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
 
@@ -292,7 +314,7 @@
     end else begin
       case (state)
         ACCESS_IDLE: begin
-          if (access_req) begin
+          if (access_open) begin
             access_rdata <= '0;
             access_error <= 1'b0;
             if (table_hit && !st_running) begin
@@ -346,6 +368,11 @@
 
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
