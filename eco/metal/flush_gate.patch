--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -117,6 +117,7 @@
   logic [4:0]  command;
   logic        command_ok;
   logic        counters_clear;
+  logic        flush_raised;
   logic        access_start;
   logic        control_write;
   logic        access_load;
@@ -210,13 +211,13 @@
       state <= ACCESS_IDLE;
       host_req <= 1'b0;
       cmd_start <= 1'b0;
-      cmd_flush <= 1'b0;
+      flush_raised <= 1'b0;
       cmd_clear_image <= 1'b0;
       cmd_clear_last <= 1'b0;
       counters_clear <= 1'b0;
     end else begin
       cmd_start <= 1'b0;
-      cmd_flush <= 1'b0;
+      flush_raised <= 1'b0;
       cmd_clear_image <= 1'b0;
       cmd_clear_last <= 1'b0;
       counters_clear <= 1'b0;
@@ -230,7 +231,7 @@
               state <= ACCESS_TABLE;
             end else if (reg_hit && !table_hit && control_write) begin
               cmd_start <= command_ok & command[0];
-              cmd_flush <= command_ok & command[1];
+              flush_raised <= command_ok & command[1];
               cmd_clear_image <= command_ok & command[2];
               cmd_clear_last <= command_ok & command[3];
               counters_clear <= command_ok & command[4];
@@ -272,7 +273,7 @@
           state <= ACCESS_IDLE;
         end
         cmd_start <= 1'b0;
-        cmd_flush <= 1'b0;
+        flush_raised <= 1'b0;
         cmd_clear_image <= 1'b0;
         cmd_clear_last <= 1'b0;
         counters_clear <= 1'b0;
@@ -283,6 +284,10 @@
     end
   end
 
+  // a flush raised at the edge at which the bus reset asserts is dropped, because the host never gets that
+  // write's response, and a FLUSH written again after the reset would be refused while the first one ran
+  assign cmd_flush = flush_raised & bus_rst_n;
+
   // access data, settings and table request fields
   // these load only when an access starts or while a table read is awaited; every gate below
   // also opens in reset, so that a reset already asserted when simulation starts is applied
