`timescale 1ns / 1ps

module reset_x_tb;

  // phases of each core cycle: after the edge's updates, the unknown windows, then the samples that the next
  // edge takes. The bench changes its inputs 1 ns after an edge, so all of these fall in quiet time.
  localparam realtime AFTER_EDGE = 0.2;
  localparam realtime WINDOW_LEAD = 0.8;
  localparam realtime WINDOW_LENGTH = 0.1;
  localparam realtime SAMPLE_LEAD = 0.4;
  localparam int MAX_REPORTS = 20;
  // a design that goes unknown fails every check at every edge, so the run stops once this many have failed
  localparam int STOP_AFTER = 500;

  // the response check counts every SLVERR that no core reset explains, so it takes only the bench's reset
  // runs, whose host makes no access that the specification answers with SLVERR
  string runs [4] = '{"reset_access", "reset_core", "reset_bus", "reset_both"};

  dap_projector_tb u_bench ();

  `include "reset_x_names.svh"

  // reset and edge bookkeeping, core, bus and port; the port reset is the core reset as the bus port and the
  // control registers take it
  int edge_count = 0;
  logic [2:0] reset_view;
  logic [2:0] reset_before = 3'b000;
  int assert_edge [3] = '{-10, -10, -10};
  int resets_seen [3] = '{0, 0, 0};
  bit armed = 0;
  bit watching = 0;
  logic bus_clock_before = 1'b0;
  bit bus_edge_now = 0;
  bit bus_edge_previous = 0;
  bit due_next [CASES];
  bit due_now [CASES];

  typedef enum int {CHECK_READY, CHECK_READY_P3, CHECK_LINK, CHECK_DRAIN, CHECK_SRAM, CHECK_COMMAND, CHECK_RESPONSE}
    check_t;
  localparam int CHECKS = 7;
  string check_names [CHECKS] = '{"ready", "ready_p3", "link", "drain", "sram", "command", "response"};
  int checked [CHECKS];
  int failed [CHECKS];
  realtime first_failure = 0;
  realtime first_bench_error = 0;
  bit run_refused = 0;

  always @(u_bench.error_count)
    if (first_bench_error == 0 && u_bench.error_count != 0) first_bench_error = $realtime;

  int failures = 0;

  task automatic report(check_t check, string text);
    failed[check]++;
    if (first_failure == 0) first_failure = $realtime;
    if (failed[check] <= MAX_REPORTS)
      $display("FAIL reset-x %s at %0.1f ns, core edge %0d: %s", check_names[check], $realtime, edge_count + 1, text);
    if (++failures == STOP_AFTER) begin
      $display("reset-x stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // unknown values that the model put into registers, by group
  int group_bits [GROUPS];
  int group_end [GROUPS];
  int group_resets [GROUPS];
  int group_last [GROUPS];
  realtime group_first [GROUPS];
  int reset_events = 0;

  task automatic count_unknown(int group);
    group_bits[group]++;
    if (group_last[group] != reset_events) group_resets[group]++;
    group_last[group] = reset_events;
    if (group_first[group] == 0) group_first[group] = $realtime;
  endtask

  `include "reset_x_model.svh"

  string port_names [14] = '{"axil_awready", "axil_wready", "axil_arready", "link0_ready", "link1_ready",
                             "link2_ready", "link3_ready", "drain_tvalid", "axil_bvalid", "axil_rvalid",
                             "axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"};

  function automatic int case_index(string name);
    foreach (case_names[i])
      if (case_names[i] == name) return i;
    $fatal(1, "reset-x: the model has no case %s", name);
  endfunction

  // settled and windowed views of the checked ports; index 0 is settled, 1 to 3 are the windows of the
  // core, the bus and the port reset
  typedef struct packed {
    logic [2:0] ready;
    logic [3:0] link;
    logic       drain;
    logic       bvalid;
    logic       rvalid;
    logic [1:0] bresp;
    logic [1:0] rresp;
  } ports_t;

  ports_t port_view [4];
  logic [3*MACROS-1:0] sram_view [4];

  function automatic ports_t sample_ports();
    ports_t view;
    view.ready = {u_bench.axil_arready, u_bench.axil_wready, u_bench.axil_awready};
    view.link = u_bench.link_ready;
    view.drain = u_bench.drain_tvalid;
    view.bvalid = u_bench.axil_bvalid;
    view.rvalid = u_bench.axil_rvalid;
    view.bresp = u_bench.axil_bresp;
    view.rresp = u_bench.axil_rresp;
    return view;
  endfunction

  // the view that judges a port at the next edge: a window where a due case finds its path late
  function automatic int port_source(string name);
    for (int c = 0; c < CASES; c++)
      if (due_next[c] && port_misses(c, name)) return 1 + case_resets[c];
    return 0;
  endfunction

  function automatic int sram_source(int pin);
    for (int c = 0; c < CASES; c++)
      if (due_next[c] && sram_pin_misses(c, pin)) return 1 + case_resets[c];
    return 0;
  endfunction

  function automatic logic port_value(string name, int bit_index, output bit windowed);
    int source;
    ports_t view;
    source = port_source(name);
    windowed = source != 0;
    view = port_view[source];
    case (name)
      "axil_awready": return view.ready[0];
      "axil_wready": return view.ready[1];
      "axil_arready": return view.ready[2];
      "link0_ready", "link1_ready", "link2_ready", "link3_ready": return view.link[bit_index];
      "drain_tvalid": return view.drain;
      "axil_bvalid": return view.bvalid;
      "axil_rvalid": return view.rvalid;
      "axil_bresp[0]", "axil_bresp[1]": return view.bresp[bit_index];
      "axil_rresp[0]", "axil_rresp[1]": return view.rresp[bit_index];
      default: $fatal(1, "reset-x: no port %s", name);
    endcase
  endfunction

  function automatic string phase_name(bit core_in, bit bus_in);
    if (core_in && bus_in) return "both resets asserted";
    if (core_in) return "core reset asserted";
    if (bus_in) return "bus reset asserted";
    return "no reset asserted";
  endfunction

  // host accesses seen at the ports
  logic [4:0] host_commands = '0;
  bit access_core_reset = 0;
  bit response_seen = 0;
  logic [4:0] command_view;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;

  // silicon powers up with a value in every bit of a macro. Unknown rows are not the reset paths' doing, and in a
  // netlist they never clear, because the scrub reads them and the last-time table's write mask then carries the
  // unknown into every later write
  initial fill_macros();

  // each core edge: first the edge's own updates, then the windows, then the samples for the next edge
  initial begin : phases
    string run;
    if (!$value$plusargs("test=%s", run) || !(run inside {runs})) begin
      $display("FAIL reset-x setup: test=%s is not one of the bench's reset runs", run);
      run_refused = 1;
    end
    foreach (due_now[c]) due_now[c] = 0;
    forever begin
      @(posedge u_bench.clk_core);
      after_edge();
      #(u_bench.period_ns - AFTER_EDGE - WINDOW_LEAD);
      window_phase();
      #(WINDOW_LEAD - SAMPLE_LEAD - WINDOW_LENGTH);
      before_edge();
    end
  end

  task automatic after_edge();
    logic [2:0] state;
    #(AFTER_EDGE);
    edge_count++;
    state = reset_state();
    bus_edge_previous = bus_edge_now;
    bus_edge_now = bus_clock_before === 1'b0 && u_bench.clk_bus === 1'b1;
    for (int r = 0; r < 3; r++)
      if (reset_before[r] === 1'b1 && state[r] === 1'b0) begin
        assert_edge[r] = edge_count;
        if (armed) begin
          resets_seen[r]++;
          if (r < 2) reset_events++;
        end
      end
    if (!armed && state[1:0] === 2'b11 && u_bench.checking) armed = 1;
    reset_view = state;
    for (int c = 0; c < CASES; c++)
      if (due_now[c]) case_after(c);
  endtask

  // cases due at the next edge, and the windows of the resets whose checked outputs miss there
  task automatic window_phase();
    bit window [3];
    bit next_is_bus;
    next_is_bus = !bus_edge_now;
    foreach (due_next[c]) due_next[c] = 0;
    due_next[case_index("core_next")] = assert_edge[0] == edge_count;
    due_next[case_index("core_bus_between")] = assert_edge[0] == edge_count && next_is_bus;
    due_next[case_index("core_bus_on")] = assert_edge[0] == edge_count - 1 && bus_edge_previous;
    due_next[case_index("bus_core_next")] = assert_edge[1] == edge_count;
    due_next[case_index("bus_next")] = assert_edge[1] == edge_count - 1;
    due_next[case_index("port_core_next")] = assert_edge[2] == edge_count;
    due_next[case_index("port_bus_next")] = assert_edge[2] == edge_count - 1;

    window = '{0, 0, 0};
    foreach (due_next[c])
      if (due_next[c]) begin
        foreach (port_names[p])
          if (port_misses(c, port_names[p])) window[case_resets[c]] = 1;
        for (int pin = 0; pin < 3 * MACROS; pin++)
          if (sram_pin_misses(c, pin)) window[case_resets[c]] = 1;
      end
    for (int r = 0; r < 3; r++)
      if (window[r]) begin
        cleared_unknown(r);
        #(WINDOW_LENGTH / 2);
        port_view[1 + r] = sample_ports();
        sram_view[1 + r] = sram_enables();
        cleared_restore(r);
        #(WINDOW_LENGTH / 2);
      end
      else #(WINDOW_LENGTH / 2);
  endtask

  task automatic before_edge();
    bit core_in;
    bit bus_in;
    bit next_is_bus;
    reset_before = reset_state();
    bus_clock_before = u_bench.clk_bus;
    port_view[0] = sample_ports();
    sram_view[0] = sram_enables();
    command_view = commands();
    for (int c = 0; c < CASES; c++)
      if (due_next[c]) case_before(c);
    if (u_bench.checking) begin
      core_in = reset_before[0] === 1'b0 && assert_edge[0] <= edge_count;
      bus_in = reset_before[1] === 1'b0 && assert_edge[1] <= edge_count;
      next_is_bus = !bus_edge_now;
      // outside a reset the outputs are judged from the first reset that the run applies, since SRAM
      // contents are unknown until the host has cleared the tables after power-up
      watching = resets_seen[0] + resets_seen[1] != 0;
      check_core_edge(core_in, bus_in);
      if (next_is_bus) check_bus_edge(core_in, bus_in);
    end
    due_now = due_next;
  endtask

  task automatic check_core_edge(bit core_in, bit bus_in);
    bit windowed;
    logic value;
    string phase;
    phase = phase_name(core_in, bus_in);
    if (core_in) access_core_reset = 1;
    if (!core_in && !bus_in && !watching) return;

    // link ready and stream valid: low while the core reset is asserted, never unknown
    for (int l = 0; l < 4; l++) begin
      value = port_value($sformatf("link%0d_ready", l), l, windowed);
      checked[CHECK_LINK]++;
      if ($isunknown(value) || (core_in && value))
        report(CHECK_LINK, $sformatf("link%0d_ready is %b, %s%s", l, value, phase, windowed ? ", late path" : ""));
    end
    value = port_value("drain_tvalid", 0, windowed);
    checked[CHECK_DRAIN]++;
    if ($isunknown(value) || (core_in && value))
      report(CHECK_DRAIN, $sformatf("drain_tvalid is %b, %s%s", value, phase, windowed ? ", late path" : ""));

    // SRAM enables, the same
    for (int pin = 0; pin < 3 * MACROS; pin++) begin
      int source;
      source = sram_source(pin);
      value = sram_view[source][pin];
      checked[CHECK_SRAM]++;
      if ($isunknown(value) || (core_in && value))
        report(CHECK_SRAM, $sformatf("%s %s is %b, %s%s", macro_names[pin / 3], pin % 3 == 0 ? "A_MEN" :
                                     pin % 3 == 1 ? "A_WEN" : "A_REN", value, phase, source ? ", late path" : ""));
    end

    // commands: known, and high only for a command that the host wrote
    for (int c = 0; c < 5; c++) begin
      checked[CHECK_COMMAND]++;
      if ($isunknown(command_view[c]) || (command_view[c] && !host_commands[c]))
        report(CHECK_COMMAND, $sformatf("%s is %b and the host wrote commands %b, %s", command_names[c],
                                        command_view[c], host_commands, phase));
    end
  endtask

  task automatic check_bus_edge(bit core_in, bit bus_in);
    bit windowed;
    bit closed;
    bit row_p3;
    logic value;
    ports_t view;
    string phase;
    string names [3] = '{"axil_awready", "axil_wready", "axil_arready"};
    phase = phase_name(core_in, bus_in);

    // ready outputs: never unknown, and low at every bus edge from the second core edge after either reset
    // asserts. The two bus edges that follow a core reset asserted between bus edges are the case of design
    // review row P3, counted on their own line
    closed = (core_in && assert_edge[0] < edge_count) || (bus_in && assert_edge[1] < edge_count);
    row_p3 = due_next[case_index("core_bus_between")] || (core_in && assert_edge[0] == edge_count - 2);
    for (int i = 0; i < 3; i++) begin
      check_t check;
      if (!core_in && !bus_in && !watching) break;
      value = port_value(names[i], 0, windowed);
      check = row_p3 ? CHECK_READY_P3 : CHECK_READY;
      checked[check]++;
      if ($isunknown(value) || (closed && value))
        report(check, $sformatf("%s is %b, %s%s", names[i], value, phase, windowed ? ", late path" : ""));
    end

    // responses: known, and SLVERR only for an access that a core reset met
    view = port_view[0];
    view.bvalid = port_value("axil_bvalid", 0, windowed);
    view.rvalid = port_value("axil_rvalid", 0, windowed);
    for (int b = 0; b < 2; b++) begin
      view.bresp[b] = port_value($sformatf("axil_bresp[%0d]", b), b, windowed);
      view.rresp[b] = port_value($sformatf("axil_rresp[%0d]", b), b, windowed);
    end
    if (core_in || bus_in || watching || view.bvalid === 1'b1 || view.rvalid === 1'b1) begin
      checked[CHECK_RESPONSE]++;
      if ($isunknown({view.bvalid, view.rvalid}))
        report(CHECK_RESPONSE, $sformatf("bvalid %b rvalid %b, %s", view.bvalid, view.rvalid, phase));
      else if (view.bvalid || view.rvalid) begin
        logic [1:0] response;
        response = view.bvalid ? view.bresp : view.rresp;
        if ($isunknown(response))
          report(CHECK_RESPONSE, $sformatf("response %b, %s", response, phase));
        else if (response == 2'b10 && !response_seen && !(access_core_reset || core_in))
          report(CHECK_RESPONSE, $sformatf("SLVERR for an access that no core reset met, %s", phase));
        response_seen = 1;
      end
    end

    // accesses accepted at this edge, and responses taken
    if (bus_in || (view.bvalid && u_bench.axil_bready) || (view.rvalid && u_bench.axil_rready)) response_seen = 0;
    if (u_bench.axil_awvalid && u_bench.axil_wvalid && view.ready[0] === 1'b1 && view.ready[1] === 1'b1) begin
      host_commands = {u_bench.axil_awaddr[15:2], 2'b00} == ADDRESS_CONTROL && u_bench.axil_wstrb[0]
                      ? u_bench.axil_wdata[4:0] : '0;
      access_core_reset = core_in;
    end
    if (u_bench.axil_arvalid && view.ready[2] === 1'b1) begin
      host_commands = '0;
      access_core_reset = core_in;
    end
  endtask

  final begin
    string failing;
    int bench_errors;
    bit bench_done;
    failing = "";
    bench_errors = u_bench.error_count;
    bench_done = u_bench.test_finished;
    $display("reset-x resets: %0d core, %0d bus, %0d port, over %0d core edges", resets_seen[0], resets_seen[1],
             resets_seen[2], edge_count);
    unknown_at_end();
    foreach (group_bits[g])
      if (group_bits[g] != 0) begin
        realtime after;
        after = first_failure != 0 && (first_bench_error == 0 || first_failure < first_bench_error) ? first_failure
                : first_bench_error;
        $display("reset-x unknown %s: %0d bits after %0d resets, first at %0.1f ns, %0d bits unknown at the end, %s",
                 group_names[g], group_bits[g], group_resets[g], group_first[g], group_end[g],
                 after != 0 && after >= group_first[g] ? $sformatf("failure at %0.1f ns after it", after)
                                                        : "no failure after it");
      end
      else if (group_names[g] != "none") $display("reset-x never unknown %s", group_names[g]);
    for (int c = 0; c < CHECKS; c++)
      if (checked[c] == 0 && c == CHECK_READY_P3 && resets_seen[0] == 0)
        $display("reset-x check %s: not judged, the run asserts no core reset", check_names[c]);
      else if (checked[c] == 0) begin
        $display("reset-x check %s: nothing was checked", check_names[c]);
        failing = {failing, " ", check_names[c]};
      end
      else begin
        $display("reset-x check %s: %0d checked, %0d failed", check_names[c], checked[c], failed[c]);
        if (failed[c] != 0) failing = {failing, " ", check_names[c]};
      end
    if (resets_seen[0] + resets_seen[1] == 0) failing = {failing, " resets"};
    if (run_refused) failing = {failing, " setup"};
    if (bench_errors != 0 || !bench_done) begin
      $display("reset-x bench: %0d errors, %s", bench_errors, bench_done ? "finished" : "not finished");
      failing = {failing, " bench"};
    end
    if (first_failure != 0) $display("reset-x first failure at %0.1f ns", first_failure);
    if (failing == "") $display("RESET-X PASS");
    else begin
      $display("RESET-X FAIL:%s", failing);
      $error("reset-x failed");
    end
  end

endmodule
