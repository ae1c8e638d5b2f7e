`timescale 1ns / 1ps

module four_state_tb #(
  parameter int ELEMENTS = 16,
  // a netlist, or a source copy built for its count, takes no parameter
  parameter bit OVERRIDE = ELEMENTS != 16
);

  localparam realtime CORE_HALF = 4.237ns;
  localparam realtime BUS_PERIOD = 4 * CORE_HALF;
  localparam int RESET_BUS_CYCLES = 16;
  localparam int ASSERT_LATENCY = 3;
  localparam int IDLE_BUS_CYCLES = 64;
  localparam int OPEN_BUS_CYCLES = 64;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int CLEAR_TIMEOUT = 400;
  localparam int MAX_REPORTS = 20;
  localparam realtime RUN_LIMIT = 2ms;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_START_PIXEL = 16'h000C;
  localparam logic [15:0] ADDRESS_ACCEPTED = 16'h0040;
  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_TABLES = 32'hC;
  localparam int STATUS_CLEARING = 5;

  logic         clk_core;
  logic         clk_bus;
  logic         rst_core_n = 1'b0;
  logic         rst_bus_n = 1'b0;

  logic         link0_valid = 1'b0;
  logic         link0_ready;
  logic [63:0]  link0_data = '0;
  logic         link1_valid = 1'b0;
  logic         link1_ready;
  logic [63:0]  link1_data = '0;
  logic         link2_valid = 1'b0;
  logic         link2_ready;
  logic [63:0]  link2_data = '0;
  logic         link3_valid = 1'b0;
  logic         link3_ready;
  logic [63:0]  link3_data = '0;

  logic         pos_valid = 1'b0;
  logic [19:0]  pos_pixel = '0;

  logic         drain_tvalid;
  logic         drain_tready = 1'b1;
  logic [63:0]  drain_tdata;
  logic         drain_tlast;
  logic [19:0]  drain_tuser;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  if (!OVERRIDE) begin : g_default
    dap_projector u_dut (.*);
  end else begin : g_elements
    dap_projector #(
      .NUM_ELEMENTS (ELEMENTS)
    ) u_dut (.*);
  end

  // clk_bus toggles on every clk_core rise, in the same time step and without a delta between them
  initial begin
    clk_core = 1'b0;
    clk_bus = 1'b0;
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      clk_bus = ~clk_bus;
      #(CORE_HALF);
      clk_core = 1'b0;
    end
  end

  // checks, once a core cycle
  bit in_reset;
  bit released;
  int core_cycles;
  int checked_cycles;
  int reset_cycles;
  int failures;

  task automatic report(string what);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycles, what);
    end
  endtask

  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      report($sformatf("%s is unknown (%0b)", name, value));
    end
  endtask

  task automatic check_low(string name, logic value);
    if (value !== 1'b0) begin
      report($sformatf("%s is %b while its reset is asserted", name, value));
    end
  endtask

  always @(negedge clk_core) begin
    core_cycles++;
    if (in_reset) begin
      reset_cycles++;
      check_low("link0_ready", link0_ready);
      check_low("link1_ready", link1_ready);
      check_low("link2_ready", link2_ready);
      check_low("link3_ready", link3_ready);
      check_low("drain_tvalid", drain_tvalid);
      check_low("axil_awready", axil_awready);
      check_low("axil_wready", axil_wready);
      check_low("axil_arready", axil_arready);
    end
    if (released) begin
      checked_cycles++;
      check_known("link0_ready", link0_ready);
      check_known("link1_ready", link1_ready);
      check_known("link2_ready", link2_ready);
      check_known("link3_ready", link3_ready);
      check_known("drain_tvalid", drain_tvalid);
      check_known("drain_tlast", drain_tlast);
      check_known("axil_awready", axil_awready);
      check_known("axil_wready", axil_wready);
      check_known("axil_arready", axil_arready);
      check_known("axil_bvalid", axil_bvalid);
      check_known("axil_rvalid", axil_rvalid);
      check_known("axil_bresp", axil_bresp);
      check_known("axil_rresp", axil_rresp);

      // data is defined only while its valid is high
      if (drain_tvalid === 1'b1) begin
        check_known("drain_tdata", drain_tdata);
        check_known("drain_tuser", drain_tuser);
      end
      if (axil_rvalid === 1'b1) begin
        check_known("axil_rdata", axil_rdata);
      end
    end
  end

  // bus accesses
  task automatic bus_cycle();
    @(posedge clk_bus);
    #1;
  endtask

  // ready is sampled a nanosecond before the bus edge, so gate models and register models see the same value
  task automatic wait_handshake(input string what, input bit write, output bit taken);
    int waited;
    waited = 0;
    do begin
      #(BUS_PERIOD - 2.0ns);
      if (write) begin
        taken = axil_awready === 1'b1 && axil_wready === 1'b1;
      end else begin
        taken = axil_arready === 1'b1;
      end
      #2;
      waited++;
    end while (!taken && waited < ACCESS_TIMEOUT);
    if (!taken) begin
      report($sformatf("%s not accepted", what));
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    bit taken;
    data = 'x;
    bus_cycle();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    wait_handshake($sformatf("read of 0x%04h", address), 1'b0, taken);
    axil_arvalid = 1'b0;
    if (!taken) begin
      return;
    end
    axil_rready = 1'b1;
    waited = 0;
    while (axil_rvalid !== 1'b1) begin
      bus_cycle();
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        report($sformatf("read of 0x%04h got no response", address));
        axil_rready = 1'b0;
        return;
      end
    end
    data = axil_rdata;
    bus_cycle();
    axil_rready = 1'b0;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit taken;
    bus_cycle();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    wait_handshake($sformatf("write of 0x%04h", address), 1'b1, taken);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (!taken) begin
      return;
    end
    axil_bready = 1'b1;
    waited = 0;
    while (axil_bvalid !== 1'b1) begin
      bus_cycle();
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        report($sformatf("write of 0x%04h got no response", address));
        axil_bready = 1'b0;
        return;
      end
    end
    if (axil_bresp !== 2'b00) begin
      report($sformatf("write of 0x%04h answered %b", address, axil_bresp));
    end
    bus_cycle();
    axil_bready = 1'b0;
  endtask

  // sequence
  logic [31:0] value;
  int polls;

  initial begin
    #(RUN_LIMIT);
    $fatal(1, "FOUR-STATE FAIL: no end after %0.3f ns", $realtime);
  end

  initial begin
    // both resets from power-up for the minimum length, then released together between edges
    repeat (ASSERT_LATENCY) @(posedge clk_bus);
    in_reset = 1'b1;
    #(RESET_BUS_CYCLES * BUS_PERIOD - $realtime);
    bus_cycle();
    in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_bus_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0.3f ns, ready outputs checked low in %0d core cycles before", $realtime, reset_cycles);

    // idle
    repeat (IDLE_BUS_CYCLES) bus_cycle();

    // registers with reset values
    bus_read(ADDRESS_ID, value);
    $display("ID 0x%08h", value);
    if (value[7:0] != 8'(ELEMENTS)) begin
      $error("ID reports %0d elements, the design was built with %0d", value[7:0], ELEMENTS);
    end
    bus_read(ADDRESS_STATUS, value);
    $display("STATUS 0x%08h", value);
    bus_read(ADDRESS_ACCEPTED, value);
    $display("ACCEPTED 0x%08h", value);

    // tables cleared as after every power-up, then a scan started so that the links open
    bus_write(ADDRESS_CONTROL, COMMAND_CLEAR_TABLES);
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, value);
      polls++;
    end while (value[STATUS_CLEARING] !== 1'b0 && polls < CLEAR_TIMEOUT);
    if (value[STATUS_CLEARING] !== 1'b0) begin
      report("table clear did not end");
    end
    bus_write(ADDRESS_START_PIXEL, 32'h0000_0100);
    bus_write(ADDRESS_CONTROL, COMMAND_START);
    repeat (OPEN_BUS_CYCLES) bus_cycle();
    if ({link0_ready, link1_ready, link2_ready, link3_ready} !== 4'b1111) begin
      report($sformatf("links not open after the start (%b)", {link0_ready, link1_ready, link2_ready, link3_ready}));
    end
    bus_read(ADDRESS_STATUS, value);
    $display("STATUS 0x%08h after the start", value);

    $display("%0d core cycles checked after the release", checked_cycles);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d findings", failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
