--- a/tb/dap_projector_tests.svh
+++ b/tb/dap_projector_tests.svh
@@ -1115,6 +1115,140 @@
     if (bus && lost_count == 0) fail("no response in the sweep was lost to the bus reset");
   endtask
 
+  // each reset asserted in each core cycle of one access
+  typedef enum int {ACCESS_TABLE_READ, ACCESS_REGISTER_READ, ACCESS_COMMAND} access_kind_t;
+
+  bit [15:0] access_table_address = 16'(BASE_CAL + 8 * 300 + 4);
+
+  function automatic bit [15:0] access_address(access_kind_t kind);
+    case (kind)
+      ACCESS_TABLE_READ: return access_table_address;
+      ACCESS_REGISTER_READ: return ADDR_START_PIXEL;
+      default: return ADDR_CONTROL;
+    endcase
+  endfunction
+
+  // The reset is requested delay core cycles after the bus edge before the access, and a delay below
+  // zero asks for none. The internal reset asserts two edges of its clock after the request.
+  task automatic access_with_reset(access_kind_t kind, bit core, bit bus, int delay, output bit [1:0] response,
+                                   output bit [31:0] data, output bit done, output longint length);
+    longint start_cycle;
+    data = '0;
+    length = 0;
+    if (kind == ACCESS_COMMAND) start_scan_state();
+    write_outstanding = 0;
+    read_outstanding = 0;
+    @(posedge clk_bus);
+    start_cycle = cycle;
+    fork
+      begin
+        if (kind == ACCESS_COMMAND) axil_write(ADDR_CONTROL, COMMAND_START, 4'hF, response, done);
+        else axil_read(access_address(kind), data, response, done);
+        // the monitor notes the response at the same edge
+        #(INPUT_DELAY);
+        length = response_rise_cycle - start_cycle;
+      end
+      begin
+        if (delay >= 0) begin
+          wait_core(delay);
+          reset_pulse(core, bus);
+        end
+      end
+    join
+  endtask
+
+  // outcome against the model, then the state after the reset. An access that a core reset held off is
+  // served after it, against the registers' reset values.
+  task automatic settle_access(access_kind_t kind, bit core, bit bus, bit [1:0] response, bit [31:0] data,
+                               bit done);
+    bit [15:0] address;
+    bit [31:0] status;
+    bit served_after;
+    string error;
+    address = access_address(kind);
+    served_after = core && done && response_rise_cycle > reset_assert_cycle + 4;
+    if (!done && !bus) fail($sformatf("access 0x%04h lost without a bus reset", address));
+    if (done && response == RESPONSE_SLVERR && !core)
+      fail($sformatf("SLVERR for 0x%04h without a core reset", address));
+    if (done && response == RESPONSE_SLVERR && served_after)
+      fail($sformatf("SLVERR for 0x%04h came %0d core cycles after the core reset", address,
+                     response_rise_cycle - reset_assert_cycle));
+    if (done && response == RESPONSE_OKAY && kind != ACCESS_COMMAND && !served_after) begin
+      error = model.check_read(address, data);
+      if (error != "") fail(error);
+    end
+
+    if (core) model.core_reset(0);
+    if (done && response == RESPONSE_OKAY && kind != ACCESS_COMMAND && served_after) begin
+      error = model.check_read(address, data);
+      if (error != "") fail(error);
+    end
+
+    // a START that met a reset may or may not have taken effect, unless it was answered after the reset
+    if (kind == ACCESS_COMMAND) begin
+      read_value(ADDR_STATUS, status);
+      if (done && response == RESPONSE_OKAY && !status[0] && (!core || served_after))
+        fail("START answered OKAY but the scan is stopped");
+      if (status[0]) begin
+        start_scan_state();
+        model.start();
+        check_quiet_pointers("after a START that met a reset");
+        expect_status(STATUS_RUNNING | STATUS_EMPTY, "after a START that met a reset");
+        reset_pulse(1, 0);
+        model.core_reset(0);
+      end
+    end
+    if (core || kind == ACCESS_COMMAND) clear_host_state();
+
+    if (kind != ACCESS_COMMAND) check_read(address);
+    expect_status(STATUS_EMPTY, "after a reset in an access");
+    check_read(ADDR_ID);
+  endtask
+
+  task automatic reset_access_sweep(access_kind_t kind, bit core, bit bus);
+    bit [1:0] response;
+    bit [31:0] data;
+    bit done;
+    longint length;
+    longint ignored;
+    int okay_count;
+    int slave_errors;
+    int lost_count;
+
+    // the access alone gives the span to sweep
+    if (kind == ACCESS_REGISTER_READ) host_write(ADDR_START_PIXEL, 32'($urandom_range(20'hFFFFF, 1)));
+    access_with_reset(kind, 0, 0, -1, response, data, done, length);
+    if (!done || response != RESPONSE_OKAY) fail($sformatf("%s without a reset: response %0d", kind.name(), response));
+    settle_access(kind, 0, 0, response, data, done);
+
+    okay_count = 0;
+    slave_errors = 0;
+    lost_count = 0;
+    for (int delay = 0; delay <= length + 1; delay++) begin
+      if (kind == ACCESS_REGISTER_READ) host_write(ADDR_START_PIXEL, 32'($urandom_range(20'hFFFFF, 1)));
+      access_with_reset(kind, core, bus, delay, response, data, done, ignored);
+      if (!done) lost_count++;
+      else if (response == RESPONSE_OKAY) okay_count++;
+      else slave_errors++;
+      settle_access(kind, core, bus, response, data, done);
+    end
+    note($sformatf("%s, %s reset over %0d core cycles: %0d OKAY, %0d SLVERR, %0d responses lost", kind.name(),
+                   core && bus ? "both" : core ? "core" : "bus", length + 2, okay_count, slave_errors, lost_count));
+    if (core && !bus && slave_errors == 0) fail($sformatf("no %s met the core reset with SLVERR", kind.name()));
+    if (bus && lost_count == 0) fail($sformatf("no %s lost its response to the bus reset", kind.name()));
+  endtask
+
+  task automatic test_reset_access();
+    watchdog_cycles = 400000;
+    check_reset_values();
+    clear_tables(1, 1);
+    host_write(access_table_address, $urandom);
+    for (int mode = 0; mode < 3; mode++)
+      for (int kind = 0; kind < 3; kind++)
+        reset_access_sweep(access_kind_t'(kind), mode != 1, mode != 0);
+    check_reset_values();
+  endtask
+
   // random traffic
   task automatic test_random();
     int rounds;
@@ -1167,8 +1301,8 @@
   endtask
 
   // Each test runs in its own process, which keeps every compiled block small.
-  string test_names [10] = '{"workload", "drops", "tables", "position", "scans", "burst", "reset_core", "reset_bus",
-                             "reset_both", "random"};
+  string test_names [11] = '{"workload", "drops", "tables", "position", "scans", "burst", "reset_core", "reset_bus",
+                             "reset_both", "random", "reset_access"};
 
   function automatic bit known_test(string name);
     foreach (test_names[i])
@@ -1213,9 +1347,11 @@
       "reset_core": test_reset_core();
       "reset_bus": test_reset_bus();
       "reset_both": test_reset_both();
+      "reset_access": test_reset_access();
       default: ;
     endcase
-    if (test_name == "reset_core" || test_name == "reset_bus" || test_name == "reset_both") test_finished = 1;
+    if (test_name == "reset_core" || test_name == "reset_bus" || test_name == "reset_both" || test_name == "reset_access")
+      test_finished = 1;
   end
 
   initial begin
