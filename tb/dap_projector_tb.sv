module dap_projector_tb;
  import projector_model_pkg::*;

  localparam int LINKS = 4;
  localparam int RESET_BUS_CYCLES = 16;
  localparam int ACCESS_TIMEOUT = 3000;
  localparam int MAX_ERRORS = 30;

  // The 16 cycles of a position's lead count from the edge after it is sampled.
  localparam int DRAIN_WAIT_EDGES = 17;

  // A position that falls behind a pixel this many cycles before its earliest drain has
  // certainly stopped the wait, so the wait starts again at the next pass.
  localparam int RESTART_MARGIN = 4;
  localparam longint WAIT_RESTARTED = 64'h7FFF_FFFF_FFFF_FFFF;

  // Inputs change 1 ns after the clock edge, within their port budgets, so that no input
  // races a clock edge in a simulator.
  localparam realtime INPUT_DELAY = 1.0;

  // clocks, resets and ports
  real period_ns = 8.474;
  logic clk_core = 1'b0;
  logic clk_bus = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_bus_n = 1'b0;

  logic [3:0] link_valid = '0;
  logic [3:0] link_ready;
  logic [LINKS-1:0][63:0] link_data = '0;
  logic pos_valid = 1'b0;
  logic [19:0] pos_pixel = '0;
  logic drain_tvalid;
  logic drain_tready = 1'b0;
  logic [63:0] drain_tdata;
  logic drain_tlast;
  logic [19:0] drain_tuser;

  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [15:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dap_projector dut (
    .clk_core(clk_core),
    .clk_bus(clk_bus),
    .rst_core_n(rst_core_n),
    .rst_bus_n(rst_bus_n),
    .link0_valid(link_valid[0]),
    .link0_ready(link_ready[0]),
    .link0_data(link_data[0]),
    .link1_valid(link_valid[1]),
    .link1_ready(link_ready[1]),
    .link1_data(link_data[1]),
    .link2_valid(link_valid[2]),
    .link2_ready(link_ready[2]),
    .link2_data(link_data[2]),
    .link3_valid(link_valid[3]),
    .link3_ready(link_ready[3]),
    .link3_data(link_data[3]),
    .pos_valid(pos_valid),
    .pos_pixel(pos_pixel),
    .drain_tvalid(drain_tvalid),
    .drain_tready(drain_tready),
    .drain_tdata(drain_tdata),
    .drain_tlast(drain_tlast),
    .drain_tuser(drain_tuser),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  projector_model model = new();

  longint watchdog_cycles = 3000000;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  int error_count = 0;
  longint cycle = 0;
  longint bus_cycle = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, cycle, text);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns core cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // clk_bus rises with every other clk_core edge
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_bus = !clk_bus;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_bus) bus_cycle <= bus_cycle + 1;

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_bus(int count);
    repeat (count) @(posedge clk_bus);
  endtask

  // reset synchronizers as specified
  logic core_sync_first = 1'b1;
  logic core_sync = 1'b1;
  logic core_sync_previous = 1'b1;
  logic bus_sync_first = 1'b1;
  logic bus_sync = 1'b1;
  bit checking = 0;

  // the edge at which the internal core reset releases, so that the cycle after it is cycle 1
  longint core_release_cycle = 0;

  always @(posedge clk_core) begin
    core_sync_first <= rst_core_n;
    core_sync <= core_sync_first;
    core_sync_previous <= core_sync;
    if (core_sync_first && !core_sync) core_release_cycle <= cycle;
  end

  always @(posedge clk_bus) begin
    bus_sync_first <= rst_bus_n;
    bus_sync <= bus_sync_first;
  end

  // resets at their minimum length
  longint reset_assert_cycle = 0;

  task automatic reset_pulse(bit core_low, bit bus_low);
    @(negedge clk_core);
    if (core_low) rst_core_n = 1'b0;
    if (bus_low) rst_bus_n = 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    reset_assert_cycle = cycle;
    repeat (2 * RESET_BUS_CYCLES - 1) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_bus_n = 1'b1;
  endtask

  // scan inputs, ignored in functional mode
  always @(posedge clk_core) scan_in <= #(INPUT_DELAY) 8'($urandom);

  // outputs held low by a reset
  always @(posedge clk_core) begin
    if (checking && !core_sync) begin
      if (link_ready != 0) fail($sformatf("link ready 0x%h during core reset", link_ready));
      if (drain_tvalid !== 1'b0) fail("drain_tvalid high during core reset");
    end
  end

  always @(posedge clk_bus) begin
    if (checking && (!bus_sync || (!core_sync && !core_sync_previous))) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready high during reset (aw %b w %b ar %b)", axil_awready, axil_wready,
                       axil_arready));
    end
    if (checking && !bus_sync && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail("AXI4-Lite response valid during bus reset");
  end

  // AXI4-Lite protocol monitor
  bit write_outstanding = 0;
  bit read_outstanding = 0;
  bit response_hold_b = 0;
  bit response_hold_r = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  longint write_accept_bus_cycle = 0;
  longint read_accept_bus_cycle = 0;
  longint response_rise_cycle = 0;

  always @(posedge clk_bus) begin
    if (checking && bus_sync && rst_bus_n) begin
      if (axil_awready !== axil_wready)
        fail($sformatf("awready %b and wready %b differ", axil_awready, axil_wready));
      if (axil_awready && axil_awvalid && !axil_wvalid) fail("write address accepted without write data");
      if (axil_wready && axil_wvalid && !axil_awvalid) fail("write data accepted without write address");
      if (response_hold_b && (!axil_bvalid || axil_bresp !== held_bresp))
        fail("write response changed before it was accepted");
      if (response_hold_r && (!axil_rvalid || axil_rresp !== held_rresp || axil_rdata !== held_rdata))
        fail("read response changed before it was accepted");
      if (axil_bvalid && !write_outstanding) fail("write response with no write outstanding");
      if (axil_rvalid && !read_outstanding) fail("read response with no read outstanding");
      if (axil_bvalid && axil_bresp !== RESPONSE_OKAY && axil_bresp !== RESPONSE_SLVERR)
        fail($sformatf("write response %b", axil_bresp));
      if (axil_rvalid && axil_rresp !== RESPONSE_OKAY && axil_rresp !== RESPONSE_SLVERR)
        fail($sformatf("read response %b", axil_rresp));
      if (axil_awvalid && axil_wvalid && axil_awready && axil_wready) begin
        if (write_outstanding || read_outstanding) fail("write accepted while an access is outstanding");
        write_outstanding = 1;
        write_accept_bus_cycle = bus_cycle;
      end
      if (axil_arvalid && axil_arready) begin
        if (write_outstanding || read_outstanding) fail("read accepted while an access is outstanding");
        read_outstanding = 1;
        read_accept_bus_cycle = bus_cycle;
      end
      if ((axil_bvalid && !response_hold_b) || (axil_rvalid && !response_hold_r)) response_rise_cycle = cycle;
      if (axil_bvalid && axil_bready) write_outstanding = 0;
      if (axil_rvalid && axil_rready) read_outstanding = 0;
      response_hold_b = axil_bvalid && !axil_bready;
      response_hold_r = axil_rvalid && !axil_rready;
      held_bresp = axil_bresp;
      held_rresp = axil_rresp;
      held_rdata = axil_rdata;
    end
    else if (!bus_sync || !rst_bus_n) begin
      response_hold_b = 0;
      response_hold_r = 0;
      if (!bus_sync) begin
        write_outstanding = 0;
        read_outstanding = 0;
      end
    end
  end

  // AXI4-Lite host
  int response_delay_max = 8;

  // response ready delay
  function automatic int response_delay();
    if ($urandom_range(3, 0) == 0) return $urandom_range(response_delay_max, 3);
    return $urandom_range(1, 0);
  endfunction

  task automatic idle_write_lines();
    axil_awvalid <= #(INPUT_DELAY) 1'b0;
    axil_wvalid <= #(INPUT_DELAY) 1'b0;
    axil_awaddr <= #(INPUT_DELAY) 16'($urandom);
    axil_wdata <= #(INPUT_DELAY) $urandom;
    axil_wstrb <= #(INPUT_DELAY) 4'($urandom);
  endtask

  task automatic idle_read_lines();
    axil_arvalid <= #(INPUT_DELAY) 1'b0;
    axil_araddr <= #(INPUT_DELAY) 16'($urandom);
  endtask

  // done stays 0 when a bus reset loses the response
  task automatic axil_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response, output bit done, input int data_delay = 0);
    int waited;
    bit accepted;
    done = 0;
    response = RESPONSE_OKAY;
    @(posedge clk_bus);
    axil_awvalid <= #(INPUT_DELAY) 1'b1;
    axil_awaddr <= #(INPUT_DELAY) {address[15:2], 2'($urandom)};
    if (data_delay == 0) begin
      axil_wvalid <= #(INPUT_DELAY) 1'b1;
      axil_wdata <= #(INPUT_DELAY) data;
      axil_wstrb <= #(INPUT_DELAY) strobe;
    end
    waited = 0;
    accepted = 0;
    while (!accepted) begin
      @(posedge clk_bus);
      waited++;
      if (axil_awvalid && axil_wvalid && axil_awready && axil_wready) accepted = 1;
      else begin
        if (waited == data_delay) begin
          axil_wvalid <= #(INPUT_DELAY) 1'b1;
          axil_wdata <= #(INPUT_DELAY) data;
          axil_wstrb <= #(INPUT_DELAY) strobe;
        end
        if (waited > ACCESS_TIMEOUT) begin
          fail($sformatf("write 0x%04h never accepted", address));
          idle_write_lines();
          return;
        end
      end
    end
    idle_write_lines();
    repeat (response_delay()) @(posedge clk_bus);
    axil_bready <= #(INPUT_DELAY) 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_bus);
      if (!rst_bus_n || !bus_sync) begin
        axil_bready <= #(INPUT_DELAY) 1'b0;
        return;
      end
      if (axil_bvalid && axil_bready) break;
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no write response for 0x%04h", address));
        axil_bready <= #(INPUT_DELAY) 1'b0;
        return;
      end
    end
    response = axil_bresp;
    done = 1;
    axil_bready <= #(INPUT_DELAY) 1'b0;
  endtask

  task automatic axil_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit done);
    int waited;
    done = 0;
    data = '0;
    response = RESPONSE_OKAY;
    @(posedge clk_bus);
    axil_arvalid <= #(INPUT_DELAY) 1'b1;
    axil_araddr <= #(INPUT_DELAY) {address[15:2], 2'($urandom)};
    waited = 0;
    forever begin
      @(posedge clk_bus);
      if (axil_arvalid && axil_arready) break;
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("read 0x%04h never accepted", address));
        idle_read_lines();
        return;
      end
    end
    idle_read_lines();
    repeat (response_delay()) @(posedge clk_bus);
    axil_rready <= #(INPUT_DELAY) 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_bus);
      if (!rst_bus_n || !bus_sync) begin
        axil_rready <= #(INPUT_DELAY) 1'b0;
        return;
      end
      if (axil_rvalid && axil_rready) break;
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no read response for 0x%04h", address));
        axil_rready <= #(INPUT_DELAY) 1'b0;
        return;
      end
    end
    data = axil_rdata;
    response = axil_rresp;
    done = 1;
    axil_rready <= #(INPUT_DELAY) 1'b0;
  endtask

  // host accesses against the model
  longint handshake_total = 0;
  longint handshakes_counted = 0;
  longint accepted_handshakes = 0;
  bit clear_in_progress = 0;
  bit scan_open = 0;
  bit flush_requested = 0;
  longint flush_response_cycle = 0;

  task automatic apply_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    table_t kind;
    int macro;
    int row;
    int word;
    kind = model.decode(address, macro, row, word);
    if (kind != TABLE_REGISTER) begin
      model.host_write_table(address, data, strobe);
      return;
    end
    if ({address[15:2], 2'b00} != ADDR_CONTROL) begin
      model.write_register(address, data, strobe);
      return;
    end
    if (!strobe[0]) return;
    if (data[4]) begin
      model.clear_counters();
      handshakes_counted = 0;
    end
    if (data[2]) begin
      model.clear_image();
      clear_in_progress = 1;
    end
    if (data[3]) begin
      model.clear_last();
      clear_in_progress = 1;
    end
    if (data[0]) begin
      start_scan_state();
      model.start();
    end
    if (data[1]) begin
      model.flush_start();
      note_scheduled(0, cycle);
      flush_requested = 1;
      flush_response_cycle = 0;
    end
  endtask

  // One agent process runs every host access, so the access logic is built only once.
  // Inlined at each call it made the bench slow to compile.
  typedef enum int {HOST_WRITE, HOST_CHECK_READ, HOST_READ} host_kind_t;

  host_kind_t host_kind = HOST_WRITE;
  bit [15:0] host_address = '0;
  bit [31:0] host_data = '0;
  bit [3:0] host_strobe = '0;
  int host_data_delay = 0;
  bit [31:0] host_result = '0;
  bit host_busy = 0;

  task automatic host_request(host_kind_t kind, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                              int data_delay);
    host_kind = kind;
    host_address = address;
    host_data = data;
    host_strobe = strobe;
    host_data_delay = data_delay;
    host_busy = 1;
    wait (!host_busy);
  endtask

  task automatic host_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int data_delay = 0);
    host_request(HOST_WRITE, address, data, strobe, data_delay);
  endtask

  // read compared with the model
  task automatic check_read(bit [15:0] address);
    host_request(HOST_CHECK_READ, address, '0, 4'h0, 0);
  endtask

  task automatic read_value(bit [15:0] address, output bit [31:0] data);
    host_request(HOST_READ, address, '0, 4'h0, 0);
    data = host_result;
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    read_value(address, data);
    if (data !== expected) fail($sformatf("%s read 0x%08h expected 0x%08h", name, data, expected));
  endtask

  initial begin : host_agent
    forever begin
      bit [1:0] expected;
      bit [1:0] response;
      bit [31:0] value;
      bit [31:0] mask;
      bit [31:0] data;
      bit done;
      string error;
      wait (host_busy);
      case (host_kind)
        HOST_WRITE: begin
          model.host_expect(1, host_address, host_data, host_strobe, clear_in_progress, expected, value, mask);
          if (expected == RESPONSE_OKAY) apply_write(host_address, host_data, host_strobe);
          axil_write(host_address, host_data, host_strobe, response, done, host_data_delay);
          if (done && response !== expected)
            fail($sformatf("write 0x%04h data 0x%08h strobe %b: response %0d expected %0d", host_address, host_data,
                           host_strobe, response, expected));
          if (done && {host_address[15:2], 2'b00} == ADDR_CONTROL && host_data[1] && host_strobe[0]
              && expected == RESPONSE_OKAY)
            flush_response_cycle = cycle;
        end
        HOST_CHECK_READ: begin
          model.host_expect(0, host_address, '0, 4'h0, clear_in_progress, expected, value, mask);
          axil_read(host_address, data, response, done);
          if (done && response !== expected)
            fail($sformatf("read 0x%04h: response %0d expected %0d", host_address, response, expected));
          else if (done && expected == RESPONSE_SLVERR && data !== 32'h0)
            fail($sformatf("read 0x%04h with SLVERR gave 0x%08h, expected zero", host_address, data));
          else if (done && expected == RESPONSE_OKAY) begin
            error = model.check_read(host_address, data);
            if (error != "") fail(error);
          end
        end
        default: begin
          axil_read(host_address, data, response, done);
          if (done && response !== RESPONSE_OKAY)
            fail($sformatf("read 0x%04h: response %0d", host_address, response));
          host_result = data;
        end
      endcase
      host_busy = 0;
    end
  end

  task automatic check_counters();
    bit [15:0] addresses [7] = '{ADDR_ACCEPTED, ADDR_DROP_FLAG, ADDR_DROP_RESOLVE, ADDR_DROP_PAD,
                                  ADDR_DROP_CHANNEL, ADDR_DROP_PIXEL, ADDR_DRAINED};
    foreach (addresses[i]) begin
      bit [31:0] data;
      string error;
      read_value(addresses[i], data);
      error = model.check_counter(addresses[i], data);
      if (error != "") fail(error);
    end
  endtask

  task automatic read_latency(output int latency);
    bit [31:0] data;
    read_value(ADDR_MAX_LATENCY, data);
    if (data[31:8] != 0) fail($sformatf("MAX_LATENCY reads 0x%08h", data));
    latency = data[7:0];
  endtask

  function automatic bit [63:0] allow(bit [5:0] status);
    return 64'b1 << status;
  endfunction

  // polls STATUS while busy, each value from an allowed set
  task automatic poll_status(bit [31:0] busy_mask, bit [63:0] allowed, string phase, int limit = 4000);
    bit [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_value(ADDR_STATUS, status);
      if (status[31:6] != 0 || !allowed[status[5:0]])
        fail($sformatf("STATUS 0x%02h not expected %s", status, phase));
      if ((status & busy_mask) == 0) return;
      if (++polls > limit) begin
        fail($sformatf("STATUS stays 0x%02h %s", status, phase));
        return;
      end
      wait_bus(4);
    end
  endtask

  task automatic expect_status(bit [31:0] expected, string phase);
    expect_register(ADDR_STATUS, expected, {"STATUS ", phase});
  endtask

  task automatic command(bit [31:0] commands);
    host_write(ADDR_CONTROL, commands);
  endtask

  task automatic clear_tables(bit image, bit last);
    bit [31:0] commands;
    commands = (image ? COMMAND_CLEAR_IMAGE : 0) | (last ? COMMAND_CLEAR_LAST : 0);
    command(commands);
    poll_status(STATUS_CLEARING, allow(STATUS_BUSY | STATUS_CLEARING | STATUS_EMPTY) | allow(STATUS_EMPTY),
                "during a clear");
    clear_in_progress = 0;
  endtask

  // link drivers
  typedef struct {
    bit [63:0] word;
    longint earliest;
  } link_item_t;

  link_item_t link_queue [LINKS][$];
  int link_rate [LINKS] = '{100, 100, 100, 100};
  bit link_hold_low = 0;

  function automatic void send(int link, bit [63:0] word, longint earliest = 0);
    link_item_t item;
    item.word = word;
    item.earliest = earliest;
    link_queue[link].push_back(item);
  endfunction

  function automatic bit links_idle();
    foreach (link_queue[l])
      if (link_queue[l].size() != 0) return 0;
    return link_valid == 0;
  endfunction

  // position and scan state
  typedef struct {
    longint cycle;
    bit [19:0] pixel;
  } position_record_t;

  position_record_t position_history [$];
  bit jump_active = 0;
  bit jump_end_pending = 0;
  longint jump_cycle = 0;
  int jump_total = 0;
  int jump_done = 0;
  longint completed_pixels = 0;
  longint completed_at_jump = 0;

  longint position_request_cycle = -1;
  bit [19:0] position_request_pixel = '0;
  bit position_hold = 0;
  bit [19:0] position_hold_pixel = '0;

  // earliest first beat per pixel
  longint earliest_beat [bit [19:0]];
  bit [19:0] last_drained_pixel = '0;

  task automatic start_scan_state();
    position_history.delete();
    earliest_beat.delete();
    last_drained_pixel = pixel_add(model.start_pixel, -1);
    jump_active = 0;
    jump_end_pending = 0;
    scan_open = 1;
    flush_requested = 0;
  endtask

  function automatic void note_scheduled(int first_index, longint since);
    for (int i = first_index; i < model.due.size(); i++)
      if (!earliest_beat.exists(model.due[i].pixel) || earliest_beat[model.due[i].pixel] == WAIT_RESTARTED)
        earliest_beat[model.due[i].pixel] = since;
  endfunction

  // wait restarts behind a pixel
  function automatic void restart_waits(bit [19:0] position, int count, longint at);
    for (int i = 0; i < count; i++) begin
      bit [19:0] pixel;
      pixel = model.due[i].pixel;
      if (model.due[i].taken || !earliest_beat.exists(pixel)) continue;
      if (!is_beyond(position, pixel) && at + RESTART_MARGIN < earliest_beat[pixel])
        earliest_beat[pixel] = WAIT_RESTARTED;
      else if (is_beyond(position, pixel) && earliest_beat[pixel] == WAIT_RESTARTED)
        earliest_beat[pixel] = at + DRAIN_WAIT_EDGES;
    end
  endfunction

  // start of the position's lead
  function automatic longint beyond_since(bit [19:0] pixel);
    longint since;
    since = cycle;
    for (int i = position_history.size() - 1; i >= 0; i--) begin
      if (!is_beyond(position_history[i].pixel, pixel)) break;
      since = position_history[i].cycle;
    end
    return since;
  endfunction

  function automatic int definite_due();
    int count;
    count = 0;
    foreach (model.due[i])
      if (!model.due[i].optional) count++;
    return count;
  endfunction

  function automatic void begin_jump(longint at);
    jump_active = 1;
    jump_end_pending = 1;
    jump_cycle = at;
    jump_total = definite_due();
    jump_done = 0;
    completed_at_jump = completed_pixels;
  endfunction

  function automatic void finish_jump();
    int first_new;
    bit chained;
    model.jump_snapshot();
    first_new = model.due.size();
    chained = model.jump_end();
    jump_end_pending = 0;
    if (chained) begin
      if (verbose) note($sformatf("jump chained to position %0d", model.jump_pixel));
      begin_jump(cycle);
      for (int i = first_new; i < model.due.size(); i++)
        earliest_beat[model.due[i].pixel] = cycle;
      return;
    end
    for (int i = first_new; i < model.due.size(); i++)
      earliest_beat[model.due[i].pixel] = beyond_since(model.due[i].pixel) + DRAIN_WAIT_EDGES;
  endfunction

  // Updates can be held back while the outcome of a command that meets them is unknown, and then
  // applied at the cycle they came.
  bit position_deferred = 0;
  position_record_t deferred_positions [$];
  bit [19:0] jump_from_position = '0;

  function automatic void position_apply(bit [19:0] pixel, longint at);
    position_kind_t kind;
    int first_new;
    bit [19:0] previous;
    first_new = model.due.size();
    previous = model.position;
    kind = model.position_update(pixel);
    if (verbose) note($sformatf("position %0d: %s", pixel, kind.name()));
    if (kind == POSITION_IGNORED) return;
    if (kind == POSITION_AMBIGUOUS)
      fail($sformatf("test fault: position %0d is a jump for some drains in flight and not for others", pixel));
    position_history.push_back('{at, pixel});
    if (kind == POSITION_JUMP) begin
      jump_from_position = previous;
      begin_jump(at);
      for (int i = first_new; i < model.due.size(); i++)
        earliest_beat[model.due[i].pixel] = at;
      note_scheduled(0, at);
      return;
    end
    if (kind == POSITION_STEP) begin
      restart_waits(pixel, first_new, at);
      for (int i = first_new; i < model.due.size(); i++)
        earliest_beat[model.due[i].pixel] = at + DRAIN_WAIT_EDGES;
    end
  endfunction

  function automatic void position_sample(bit [19:0] pixel);
    if (position_deferred) deferred_positions.push_back('{cycle, pixel});
    else position_apply(pixel, cycle);
  endfunction

  longint handshake_cycle [LINKS];

  function automatic void handshake(int link, bit [63:0] word);
    outcome_t outcome;
    string error;
    bit [19:0] entry_position;

    handshake_cycle[link] = cycle;

    // An event taken in the cycle of the update that starts a jump is already in the link
    // register, so it meets the old window.
    entry_position = model.position;
    if (jump_end_pending && cycle == jump_cycle) entry_position = jump_from_position;
    else if (jump_end_pending) begin
      if (jump_done + 3 < jump_total)
        fail($sformatf("link %0d accepted an event with %0d of %0d jump drains done", link, jump_done, jump_total));
      finish_jump();
      if (model.jumping)
        fail($sformatf("link %0d accepted an event at the end of a jump that starts another", link));
    end
    if (!scan_open) fail($sformatf("link %0d accepted an event while the scan is stopped", link));
    if (flush_requested && cycle > flush_response_cycle + 2 && flush_response_cycle != 0)
      fail($sformatf("link %0d accepted an event after FLUSH", link));
    outcome = model.process_event(word, model.retire_bound(entry_position), error);
    if (error != "") fail({"test fault: ", error});
    if (verbose)
      note($sformatf("link %0d pad %0d energy %0d flag %b time 0x%05h pixel %0d: %s", link, word[8:0], word[22:9],
                     word[23], word[43:24], word[63:44], outcome.name()));
    handshake_total++;
    handshakes_counted++;
    if (outcome == OUTCOME_ACCEPT) accepted_handshakes++;
  endfunction

  // drain stream monitor
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  bit stream_hold = 0;
  logic [63:0] held_tdata;
  logic held_tlast;
  logic [19:0] held_tuser;
  int beat_index = 0;
  bit in_pixel = 0;
  int observed_sums [MAX_ELEMENTS];
  drain_record current;
  longint pixel_done_cycle = 0;
  bit stream_fault = 0;
  bit stream_deferred = 0;

  // An optional drain comes straight after the drains before it, so a stream that stays idle
  // this long with drain_tready high has none.
  localparam int OPTIONAL_IDLE_CYCLES = 64;
  int optional_idle = 0;

  function automatic void optional_sample();
    if (in_pixel || stream_deferred || model.due.size() == 0 || !model.due[0].optional) begin
      optional_idle = 0;
      return;
    end
    if (drain_tready && drain_tvalid !== 1'b1) optional_idle++;
    if (optional_idle >= OPTIONAL_IDLE_CYCLES) begin
      if (verbose) note($sformatf("optional drains from pixel %0d did not come", model.due[0].pixel));
      model.drop_optional();
      optional_idle = 0;
    end
  endfunction

  function automatic void stream_sample();
    if (stream_hold && (drain_tvalid !== 1'b1 || drain_tdata !== held_tdata || drain_tlast !== held_tlast
                        || drain_tuser !== held_tuser))
      fail("drain stream changed while valid and not ready");
    stream_hold = drain_tvalid && !drain_tready;
    held_tdata = drain_tdata;
    held_tlast = drain_tlast;
    held_tuser = drain_tuser;
    if (drain_tvalid !== 1'b1 || stream_deferred) return;
    if (!in_pixel) begin
      current = model.front_drain_for(drain_tuser);
      if (current == null) begin
        if (!stream_fault) fail($sformatf("unexpected drain beat for pixel %0d", drain_tuser));
        stream_fault = 1;
        return;
      end
      in_pixel = 1;
      beat_index = 0;
      if (current.was_optional && jump_active) jump_total++;
      current.was_optional = 0;
      if (drain_tuser !== current.pixel)
        fail($sformatf("drained pixel %0d expected %0d", drain_tuser, current.pixel));
      if (!earliest_beat.exists(current.pixel))
        fail($sformatf("pixel %0d drained with no drain due", current.pixel));
      else if (earliest_beat[current.pixel] == WAIT_RESTARTED)
        fail($sformatf("pixel %0d drained before the position passed it again", current.pixel));
      else if (cycle < earliest_beat[current.pixel])
        fail($sformatf("pixel %0d drained at cycle %0d, earliest %0d", current.pixel, cycle,
                       earliest_beat[current.pixel]));
    end
    if (drain_tuser !== current.pixel)
      fail($sformatf("beat %0d of pixel %0d carries tuser %0d", beat_index, current.pixel, drain_tuser));
    if (drain_tlast !== (beat_index == model.beats() - 1))
      fail($sformatf("tlast %b on beat %0d of pixel %0d", drain_tlast, beat_index, current.pixel));
    if (current.options.size() == 0 && current.known) begin
      bit [63:0] expected;
      model.expected_beat(current, beat_index, expected);
      if (drain_tdata !== expected)
        fail($sformatf("pixel %0d beat %0d data 0x%016h expected 0x%016h", current.pixel, beat_index, drain_tdata,
                       expected));
    end
    if (drain_tready) begin
      observed_sums[2 * beat_index] = int'(drain_tdata[31:0]);
      if (2 * beat_index + 1 < MAX_ELEMENTS) observed_sums[2 * beat_index + 1] = int'(drain_tdata[63:32]);
      beat_index++;
      if (beat_index == model.beats()) begin
        string error;
        for (int e = model.elements; e < MAX_ELEMENTS; e++)
          observed_sums[e] = 0;
        error = model.finish_drain(observed_sums);
        if (error != "") fail(error);
        if (verbose) note($sformatf("drained pixel %0d", current.pixel));
        earliest_beat.delete(current.pixel);
        in_pixel = 0;
        completed_pixels++;
        last_drained_pixel = current.pixel;
        pixel_done_cycle = cycle;
        if (jump_active) begin
          jump_done++;
          if (jump_done == jump_total) begin
            jump_active = 0;
            if (jump_end_pending) finish_jump();
          end
        end
      end
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return 1'($urandom);
      default: return !drain_tready;
    endcase
  endfunction

  logic [3:0] next_valid;
  logic [LINKS-1:0][63:0] next_data;

  // Position, links and stream are sampled in that order, so an event that enters with a
  // position update counts as entering after it.
  always @(posedge clk_core) begin
    if (checking && rst_core_n && core_sync) begin
      if (pos_valid) position_sample(pos_pixel);
      for (int l = 0; l < LINKS; l++)
        if (link_valid[l] && link_ready[l]) begin
          handshake(l, link_data[l]);
          void'(link_queue[l].pop_front());
        end
      if (jump_active && cycle >= jump_cycle + 2 && link_ready != 0 && jump_done + 3 < jump_total)
        fail($sformatf("link ready 0x%h during a jump (%0d of %0d drains done)", link_ready, jump_done, jump_total));
      if (!scan_open && link_ready != 0) fail($sformatf("link ready 0x%h while the scan is stopped", link_ready));
      if (flush_requested && flush_response_cycle != 0 && cycle > flush_response_cycle + 2 && link_ready != 0)
        fail($sformatf("link ready 0x%h during a flush", link_ready));
      stream_sample();
      optional_sample();
    end
    else begin
      stream_hold = 0;
      in_pixel = 0;
      for (int l = 0; l < LINKS; l++)
        if (link_valid[l] && link_ready[l]) void'(link_queue[l].pop_front());
    end

    drain_tready <= #(INPUT_DELAY) next_ready();
    for (int l = 0; l < LINKS; l++) begin
      bit taken;
      taken = link_valid[l] && link_ready[l];
      if (link_valid[l] && !taken) next_valid[l] = link_queue[l].size() != 0;
      else begin
        next_valid[l] = link_queue[l].size() != 0 && !link_hold_low && link_queue[l][0].earliest <= cycle + 1;
        if (next_valid[l] && $urandom_range(99, 0) >= link_rate[l]) next_valid[l] = 0;
      end
      next_data[l] = next_valid[l] ? link_queue[l][0].word : {$urandom, $urandom};
    end
    link_valid <= #(INPUT_DELAY) next_valid;
    link_data <= #(INPUT_DELAY) next_data;

    if (position_request_cycle == cycle + 1) begin
      pos_valid <= #(INPUT_DELAY) 1'b1;
      pos_pixel <= #(INPUT_DELAY) position_request_pixel;
    end
    else if (position_hold) begin
      pos_valid <= #(INPUT_DELAY) 1'b1;
      pos_pixel <= #(INPUT_DELAY) position_hold_pixel;
    end
    else begin
      pos_valid <= #(INPUT_DELAY) 1'b0;
      pos_pixel <= #(INPUT_DELAY) 20'($urandom);
    end
  end

  // position updates
  task automatic set_position(bit [19:0] pixel);
    @(negedge clk_core);
    position_request_pixel = pixel;
    position_request_cycle = cycle + 1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic set_position_at(bit [19:0] pixel, longint at_cycle);
    position_request_pixel = pixel;
    position_request_cycle = at_cycle;
  endtask

  // waits for quiet
  task automatic wait_drains(int limit = 20000);
    int waited;
    waited = 0;
    if (ready_mode == READY_LOW) ready_mode = READY_RANDOM;
    while (model.due.size() != 0 || in_pixel || jump_active) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("drains do not finish: %0d due, next pixel %0d", model.due.size(),
                       model.due.size() != 0 ? model.due[0].pixel : 0));
        return;
      end
    end
    wait_core(4);
  endtask

  // A jump holds the links until its drains are out, so a stalled stream is released here.
  task automatic wait_links(int limit = 20000);
    int waited;
    waited = 0;
    while (!links_idle()) begin
      @(posedge clk_core);
      if (jump_active && ready_mode == READY_LOW) ready_mode = READY_RANDOM;
      if (++waited > limit) begin
        fail("links do not drain");
        return;
      end
    end
  endtask

  // pipeline empty per STATUS
  task automatic wait_empty(int limit = 200);
    bit [31:0] status;
    for (int polls = 0; polls < limit; polls++) begin
      read_value(ADDR_STATUS, status);
      if (status[31:6] != 0) fail($sformatf("STATUS reads 0x%08h", status));
      if (status & STATUS_EMPTY) return;
    end
    fail("STATUS never shows EMPTY");
  endtask

  task automatic wait_quiet();
    wait_links();
    wait_empty();
    wait_drains();
  endtask

  // Pads are split between links, so the events of one pad keep their order.
  int used_pads [$];
  bit channel_loaded [512];

  function automatic int pad_for(int link, int index);
    return 4 * ((index * 7 + link * 13) % 96) + link;
  endfunction

  function automatic int energy_for(int pad);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      int energy;
      longint channel;
      energy = $urandom_range(16383, 0);
      channel = model.channel_of(9'(pad), 14'(energy));
      if (channel >= 0 && channel <= 511 && channel_loaded[channel]) return energy;
    end
    fail($sformatf("test fault: no energy of pad %0d reaches a loaded channel", pad));
    return 0;
  endfunction

  task automatic load_calibration(int pad, bit [15:0] gain, bit [15:0] offset, bit [15:0] coefficient);
    host_write(16'(BASE_CAL + 8 * pad), {offset, gain});
    host_write(16'(BASE_CAL + 8 * pad + 4), {16'($urandom), coefficient});
  endtask

  task automatic load_matrix_row(int channel, int scale);
    for (int m = 0; m < model.matrix_macros(); m++)
      for (int w = 0; w < 2; w++) begin
        bit [31:0] word;
        word[15:0] = 16'($urandom_range(2 * scale, 0) - scale);
        word[31:16] = 16'($urandom_range(2 * scale, 0) - scale);
        host_write(16'(BASE_MATRIX + 4096 * m + 8 * channel + 4 * w), word);
      end
    channel_loaded[channel] = 1;
  endtask

  task automatic load_tables(int pads_per_link, int channels, int scale);
    for (int link = 0; link < LINKS; link++)
      for (int i = 0; i < pads_per_link; i++) begin
        int pad;
        pad = pad_for(link, i);
        load_calibration(pad, 16'($urandom_range(2600, 1500)), 16'($urandom_range(4000, 0) - 2000),
                         16'($urandom_range(128, 0) - 64));
        used_pads.push_back(pad);
      end
    foreach (channel_loaded[c]) channel_loaded[c] = 0;
    for (int i = 0; i < channels; i++) begin
      int channel;
      channel = (i * 509 / channels + $urandom_range(3, 0)) % 512;
      if (i == 0) channel = 0;
      if (i == channels - 1) channel = 511;
      if (!channel_loaded[channel]) load_matrix_row(channel, scale);
    end
  endtask

  function automatic int link_pad(int link);
    int index;
    index = $urandom_range(used_pads.size() / LINKS - 1, 0);
    return used_pads[link * (used_pads.size() / LINKS) + index];
  endfunction

  localparam int TICKS_PER_CYCLE = 3;

  function automatic int stamp();
    return int'((cycle * TICKS_PER_CYCLE) % (1 << 20));
  endfunction

  // in-range event
  function automatic bit [63:0] good_event(int link, bit [19:0] pixel);
    int pad;
    pad = link_pad(link);
    return event_word(pad, energy_for(pad), 1'b0, stamp(), int'(pixel));
  endfunction

  task automatic clear_host_state();
    handshakes_counted = 0;
    scan_open = 0;
    flush_requested = 0;
    flush_response_cycle = 0;
    clear_in_progress = 0;
    jump_active = 0;
    jump_end_pending = 0;
    earliest_beat.delete();
  endtask

  bit [15:0] reset_registers [15] = '{ADDR_START_PIXEL, ADDR_FLUSH_PIXEL, ADDR_RESOLVE_TIME, ADDR_IDLE_LIMIT,
                                      ADDR_POSITION, ADDR_RETIRE, ADDR_DRAIN, ADDR_ACCEPTED, ADDR_DROP_FLAG,
                                      ADDR_DROP_RESOLVE, ADDR_DROP_PAD, ADDR_DROP_CHANNEL, ADDR_DROP_PIXEL,
                                      ADDR_DRAINED, ADDR_MAX_LATENCY};

  task automatic check_reset_values();
    bit [31:0] id;
    read_value(ADDR_ID, id);
    if (id[31:16] != 16'hDA90 || id[15:12] != 0) fail($sformatf("ID reads 0x%08h", id));
    if (id[7:0] < 12 || id[7:0] > 16) fail($sformatf("ID gives %0d elements", id[7:0]));
    if (id[11:8] > 1) fail($sformatf("ID gives revision %0d", id[11:8]));
    model.elements = id[7:0];
    model.revision = id[11:8];
    expect_status(STATUS_EMPTY, "after reset");
    expect_register(ADDR_CONTROL, 0, "CONTROL");
    foreach (reset_registers[i])
      expect_register(reset_registers[i], 0, $sformatf("register 0x%04h after reset", reset_registers[i]));
  endtask

  task automatic start_scan(bit [19:0] pixel);
    bit idle;
    host_write(ADDR_START_PIXEL, {12'h0, pixel});
    idle = links_idle();
    command(COMMAND_START);
    if (idle) expect_status(STATUS_RUNNING | STATUS_EMPTY, "after START");
    check_quiet_pointers("after START");
  endtask

  // flush until stopped
  task automatic flush_scan(bit [19:0] last_pixel);
    host_write(ADDR_FLUSH_PIXEL, {12'h0, last_pixel});
    command(COMMAND_FLUSH);
    finish_flush();
  endtask

  task automatic finish_flush();
    poll_status(STATUS_RUNNING, allow(STATUS_RUNNING | STATUS_BUSY | STATUS_FLUSHING)
                                | allow(STATUS_RUNNING | STATUS_BUSY | STATUS_FLUSHING | STATUS_EMPTY)
                                | allow(STATUS_RUNNING | STATUS_BUSY | STATUS_FLUSHING | STATUS_EMPTY | STATUS_CLEARING)
                                | allow(STATUS_EMPTY), "during a flush");
    wait_drains();
    model.flush_end();
    scan_open = 0;
  endtask

  task automatic check_quiet_pointers(string phase);
    expect_register(ADDR_POSITION, {12'h0, model.position}, {"POSITION ", phase});
    expect_register(ADDR_RETIRE, {12'h0, model.retire}, {"RETIRE ", phase});
    expect_register(ADDR_DRAIN, {12'h0, model.schedule_next}, {"DRAIN ", phase});
  endtask

  task automatic check_image_rows(int first_row, int count);
    for (int r = first_row; r < first_row + count; r++)
      for (int k = 0; k < model.image_macros(); k++)
        for (int w = 0; w < 2; w++)
          check_read(16'(BASE_IMAGE + 4096 * k + 8 * (r % 512) + 4 * w));
  endtask

  task automatic bring_up(int pads_per_link = 8, int channels = 48, int scale = 3000);
    check_reset_values();
    load_tables(pads_per_link, channels, scale);
    clear_tables(1, 1);
    check_counters();
  endtask

  bit test_finished = 0;
  int test_serial = 0;
  longint test_start_cycle = 0;

  `include "dap_projector_tests.svh"

  // watchdog
  always @(posedge clk_core)
    if (cycle - test_start_cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %0d core cycles in test %s", cycle - test_start_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

  // Tests of one run follow each other after both resets, with the tables the model knows.
  task automatic between_tests();
    generating = 0;
    stepping = 0;
    wait_core(20);
    foreach (link_queue[l]) link_queue[l].delete();
    foreach (link_rate[l]) link_rate[l] = 100;
    link_hold_low = 0;
    ready_mode = READY_HIGH;
    position_hold = 0;
    position_request_cycle = -1;
    position_deferred = 0;
    deferred_positions.delete();
    stream_deferred = 0;
    reset_pulse(1, 1);
    model.core_reset(0);
    clear_host_state();
    used_pads.delete();
    foreach (pad_taken[p]) pad_taken[p] = 0;
    wait_core(4);
  endtask

  initial begin : main
    string run_names;
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", run_names)) run_names = test_name;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= run_names.len(); i++)
      if (i == run_names.len() || run_names[i] == ",") begin
        names.push_back(run_names.substr(from, i - 1));
        from = i + 1;
      end
    idle_write_lines();
    idle_read_lines();
    fork
      reset_pulse(1, 1);
    join_none
    wait_core(4);
    checking = 1;
    wait (rst_core_n && rst_bus_n);
    model.core_reset(0);
    foreach (names[i])
      if (!known_test(names[i])) fail($sformatf("no test named %s", names[i]));
    foreach (names[i]) begin
      if (error_count != 0) break;
      if (i != 0) begin
        between_tests();
        test_start_cycle = cycle;
      end
      test_name = names[i];
      note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
      test_finished = 0;
      test_serial++;
      wait (test_finished);
    end
    wait_core(20);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
