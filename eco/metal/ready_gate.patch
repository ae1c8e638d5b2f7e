--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -71,9 +71,11 @@
     end
   end
 
-  assign axil_arready = arready_held & ready_enable;
-  assign axil_awready = awready_held & ready_enable;
-  assign axil_wready = wready_held & ready_enable;
+  // the synchronized core reset closes the ready outputs as data, on a timed path, so that its clear of
+  // ready_enable cannot move them late in a bus cycle
+  assign axil_arready = arready_held & ready_enable & core_rst_n;
+  assign axil_awready = awready_held & ready_enable & core_rst_n;
+  assign axil_wready = wready_held & ready_enable & core_rst_n;
 
   // core_active and the access_* inputs are core registers, timed across one core cycle
   assign core_ready = core_active & ~access_busy;
