  // event sources

  bit generating = 0;
  int generate_near = 8;
  int generate_far = 150;
  int generate_depth = 3;

  task automatic generator();
    while (generating) begin
      @(negedge clk_core);
      for (int l = 0; l < LINKS; l++)
        while (link_queue[l].size() < generate_depth)
          send(l, good_event(l, pixel_add(model.position, $urandom_range(generate_far, generate_near))));
    end
  endtask

  task automatic send_events(int link, int count, bit [19:0] first, int span, longint earliest = 0);
    for (int i = 0; i < count; i++)
      send(link, good_event(link, pixel_add(first, $urandom_range(span - 1, 0))), earliest);
  endtask

  bit pad_taken [512];

  // unused pad of a link
  function automatic int spare_pad(int link);
    foreach (used_pads[i]) pad_taken[used_pads[i]] = 1;
    for (int pad = link + 4 * 40; pad < PADS; pad += 4)
      if (!pad_taken[pad]) begin
        pad_taken[pad] = 1;
        return pad;
      end
    fail("test fault: no spare pad");
    return link;
  endfunction

  task automatic load_fixed_row(int channel, int weight);
    for (int m = 0; m < model.matrix_macros(); m++)
      for (int w = 0; w < 2; w++)
        host_write(16'(BASE_MATRIX + 4096 * m + 8 * channel + 4 * w), {16'(weight), 16'(weight)});
    channel_loaded[channel] = 1;
  endtask

  task automatic step_position(int pixels);
    set_position(pixel_add(model.position, pixels));
  endtask

  // flush past the used pixels
  task automatic finish_scan(int beyond = 160);
    wait_quiet();
    flush_scan(pixel_add(model.position, beyond));
    check_counters();
    expect_status(STATUS_EMPTY, "after a flush");
  endtask

  // every link event counted once
  task automatic check_conservation();
    if (model.events_counted() != handshakes_counted)
      fail($sformatf("model counted %0d events, links delivered %0d", model.events_counted(), handshakes_counted));
  endtask

  // sustained workload
  task automatic test_workload();
    int steps_warm = 4;
    int steps_window = 64;
    int step_cycles = 256;
    int step_pixels = 4;
    longint window_start_cycle;
    longint window_start_accepted;
    longint window_start_handshakes;
    longint window_start_completed;
    longint window_cycles;
    longint window_accepted;
    longint window_drains;
    real figure;

    watchdog_cycles = 200000;
    bring_up(8, 64, 2000);
    start_scan(20'd40000);
    generating = 1;
    generate_near = 8;
    generate_far = 150;
    fork
      generator();
    join_none

    for (int step = 0; step < steps_warm + steps_window + 1; step++) begin
      @(negedge clk_core);
      if (step >= 1 && (model.due.size() != 0 || in_pixel))
        fail($sformatf("drains of step %0d not done before the next step", step - 1));
      if (step == steps_warm) begin
        window_start_cycle = cycle;
        window_start_accepted = accepted_handshakes;
        window_start_handshakes = handshake_total;
        window_start_completed = completed_pixels;
      end
      if (step == steps_warm + steps_window) begin
        window_cycles = cycle - window_start_cycle;
        window_accepted = accepted_handshakes - window_start_accepted;
        window_drains = completed_pixels - window_start_completed;
        if (handshake_total - window_start_handshakes != window_accepted)
          fail("workload events in the window were not all accepted");
        break;
      end
      set_position_at(pixel_add(model.position, step_pixels), cycle + 1);
      repeat (step_cycles) @(negedge clk_core);
    end

    figure = real'(window_cycles - 2 * window_drains) / real'(window_accepted);
    $display("FIGURE cycles_per_event %0.4f", figure);
    note($sformatf("workload window %0d cycles, %0d accepted events, %0d drained pixels", window_cycles,
                   window_accepted, window_drains));
    if (window_drains != steps_window * step_pixels)
      fail($sformatf("%0d pixels drained in the window, expected %0d", window_drains, steps_window * step_pixels));
    if (figure > 2.0) fail($sformatf("cycles per event %0.4f above 2.0", figure));

    // random backpressure, links busy
    ready_mode = READY_RANDOM;
    for (int step = 0; step < 6; step++) begin
      step_position(step_pixels);
      wait_core(step_cycles);
    end
    generating = 0;
    ready_mode = READY_HIGH;
    finish_scan();
    check_conservation();
    check_image_rows(int'(model.position % 512), 12);
  endtask

  // drop reasons and counters
  task automatic test_drops();
    int pad_plain;
    int pad_resolve;
    int pad_linear;
    int pad_negative;
    int pad_minus_one;
    int pad_zero;
    int pad_wide;
    int pad_wrap [2];
    int pad_first [8];
    int pad_idle;
    int pad_idle_off;
    bit [19:0] origin;
    int base;
    int row_up;
    int row_down;

    watchdog_cycles = 300000;
    bring_up(6, 40, 3000);
    origin = 20'd5000;

    // pads of known channels
    pad_plain = link_pad(0);
    pad_resolve = spare_pad(0);
    pad_linear = spare_pad(0);
    pad_negative = spare_pad(0);
    pad_minus_one = spare_pad(0);
    pad_zero = spare_pad(0);
    pad_wide = spare_pad(0);
    pad_wrap[0] = spare_pad(0);
    pad_wrap[1] = spare_pad(1);
    foreach (pad_first[i]) pad_first[i] = spare_pad(i % 2);
    pad_idle = spare_pad(0);
    pad_idle_off = spare_pad(0);
    load_calibration(pad_resolve, 16'd2048, 16'd0, 16'd0);
    load_calibration(pad_linear, 16'hFFFF, 16'd256, 16'd0);
    load_calibration(pad_negative, 16'd0, -16'sd300, 16'd0);
    load_calibration(pad_minus_one, 16'd0, -16'sd1, 16'd0);
    load_calibration(pad_zero, 16'd0, 16'd0, 16'd0);
    load_calibration(pad_wide, 16'hFFFF, 16'h7FFF, 16'h7FFF);
    foreach (pad_wrap[i]) load_calibration(pad_wrap[i], 16'd2048, 16'd0, 16'd0);
    foreach (pad_first[i]) load_calibration(pad_first[i], 16'd2048, 16'd0, 16'd0);
    load_calibration(pad_idle, 16'd2048, 16'd0, 16'd0);
    load_calibration(pad_idle_off, 16'd2048, 16'd0, 16'd0);
    load_fixed_row(300, 32767);
    load_fixed_row(301, -32768);

    // rows near both limits
    row_up = (int'(origin) + 100) % 512;
    row_down = (int'(origin) + 101) % 512;
    for (int k = 0; k < model.image_macros(); k++)
      for (int w = 0; w < 2; w++) begin
        host_write(16'(BASE_IMAGE + 4096 * k + 8 * row_up + 4 * w), 32'h7FFF_0000);
        host_write(16'(BASE_IMAGE + 4096 * k + 8 * row_down + 4 * w), 32'h8000_FFFF);
      end

    start_scan(origin);
    base = stamp();

    // pad range first
    send(0, event_word(384, 100, 1'b0, base, int'(origin)));
    send(0, event_word(511, 100, 1'b1, base, int'(origin) + 3));
    send(0, event_word(400, 100, 1'b0, base, int'(origin) - 7));
    send(1, event_word(385, 100, 1'b1, base, int'(origin) + 700));

    // pileup flag next
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b1, base + 1, int'(origin) + 1));
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b1, base + 2, int'(origin) - 1));
    send(0, event_word(pad_negative, 50, 1'b1, base + 3, int'(origin) + 2));

    // pixel range before channel
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b0, base + 10, int'(origin) - 1));
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b0, base + 20, int'(origin) + 512));
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b0, base + 30, int'(origin) + HALF_PIXEL_RANGE + 3));
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b0, base + 40, int'(origin) - 1000));
    send(0, event_word(pad_negative, 50, 1'b0, base + 50, int'(origin) + 600));

    // channel range edges
    send(0, event_word(pad_negative, 16383, 1'b0, base + 60, int'(origin) + 4));
    send(0, event_word(pad_minus_one, 7, 1'b0, base + 61, int'(origin) + 4));
    send(0, event_word(pad_linear, 512, 1'b0, base + 62, int'(origin) + 4));
    send(0, event_word(pad_wide, 16383, 1'b0, base + 63, int'(origin) + 4));
    send(0, event_word(pad_zero, 16383, 1'b0, base + 64, int'(origin) + 5));
    send(0, event_word(pad_linear, 511, 1'b0, base + 65, int'(origin) + 511));
    send(0, event_word(pad_linear, 16383, 1'b0, base + 66, int'(origin) + 510));
    send(0, event_word(pad_plain, energy_for(pad_plain), 1'b0, base + 67, int'(origin)));
    wait_quiet();
    check_counters();

    // Dropped and flagged events set the last time too.
    host_write(ADDR_RESOLVE_TIME, 32'd100);
    base = stamp();
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 50, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 149, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 249, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b1, base + 400, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 410, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 600, int'(origin) + 900));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 610, int'(origin) + 900));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 800, int'(origin) + 6));
    send(0, event_word(pad_resolve, energy_for(pad_resolve), 1'b0, base + 801, int'(origin) + 6));
    send(0, event_word(388, 2000, 1'b0, base + 802, int'(origin) + 6));
    send(0, event_word(388, 2000, 1'b0, base + 803, int'(origin) + 6));
    wait_quiet();
    check_counters();

    // saturation on one link
    host_write(ADDR_RESOLVE_TIME, 32'd0);
    for (int i = 0; i < 3; i++) send(0, event_word(pad_linear, 300, 1'b0, stamp(), int'(origin) + 100));
    send(0, event_word(pad_linear, 300, 1'b1, stamp(), int'(origin) + 100));
    send(0, event_word(pad_linear, 301, 1'b0, stamp(), int'(origin) + 100));
    send(0, event_word(pad_linear, 300, 1'b0, stamp(), int'(origin) + 612));
    send(0, event_word(pad_linear, 300, 1'b0, stamp(), int'(origin) + 100));
    send(0, event_word(pad_linear, 300, 1'b0, stamp(), int'(origin) + 100));
    for (int i = 0; i < 4; i++) send(0, event_word(pad_linear, 301, 1'b0, stamp(), int'(origin) + 101));
    send(0, event_word(pad_linear, 300, 1'b0, stamp(), int'(origin) + 101));
    for (int i = 0; i < 2; i++) send(0, event_word(pad_linear, 301, 1'b0, stamp(), int'(origin) + 101));
    wait_quiet();

    // four links onto one row
    for (int l = 0; l < LINKS; l++) send_events(l, 6, pixel_add(origin, 20), 1, cycle + 4);
    for (int l = 0; l < LINKS; l++) send_events(l, 6, pixel_add(origin, 21), 2, 0);
    wait_quiet();
    check_counters();

    // first events after a clear
    flush_scan(pixel_add(origin, 120));
    check_counters();
    clear_tables(0, 1);
    host_write(ADDR_RESOLVE_TIME, 32'd120);
    start_scan(pixel_add(origin, 200));
    foreach (pad_first[i])
      send(i % 2, event_word(pad_first[i], energy_for(pad_first[i]), 1'b0, 40, int'(origin) + 201 + i));
    wait_quiet();
    foreach (pad_first[i])
      send(i % 2, event_word(pad_first[i], energy_for(pad_first[i]), 1'b0, 40 + 119 - i, int'(origin) + 201));
    foreach (pad_first[i])
      send(i % 2, event_word(pad_first[i], energy_for(pad_first[i]), 1'b0, 40 + 119 + 120, int'(origin) + 202));
    wait_quiet();
    check_counters();

    // Dropped events move T up to the timestamp wrap, then two links cross it.
    base = int'(model.reference_time[19:0]);
    while (base < 20'hF0000) begin
      base = base + 20'h40000 > 20'hFFF00 ? 20'hFFF00 : base + 20'h40000;
      if (base[18]) send(0, event_word(pad_plain, energy_for(pad_plain), 1'b1, base, int'(origin) + 7));
      else send(1, event_word(387, 5, 1'b0, base, int'(origin) + 7));
      wait_links();
    end
    host_write(ADDR_RESOLVE_TIME, 32'd20);
    send(0, event_word(pad_wrap[0], energy_for(pad_wrap[0]), 1'b0, 20'hFFFF0, int'(origin) + 210), cycle + 6);
    send(1, event_word(pad_wrap[1], energy_for(pad_wrap[1]), 1'b0, 20'hFFFF8, int'(origin) + 210), cycle + 6);
    send(0, event_word(pad_wrap[0], energy_for(pad_wrap[0]), 1'b0, 20'h00002, int'(origin) + 210));
    send(1, event_word(pad_wrap[1], energy_for(pad_wrap[1]), 1'b0, 20'h00010, int'(origin) + 211));
    send(0, event_word(pad_wrap[0], energy_for(pad_wrap[0]), 1'b0, 20'h00020, int'(origin) + 211));
    send(1, event_word(pad_wrap[1], energy_for(pad_wrap[1]), 1'b0, 20'h00023, int'(origin) + 211));
    wait_quiet();
    check_counters();

    // long idle with IDLE_LIMIT
    host_write(ADDR_RESOLVE_TIME, 32'd120);
    base = int'(model.reference_time[19:0]) + 10;
    send(0, event_word(pad_idle, energy_for(pad_idle), 1'b0, base, int'(origin) + 220));
    wait_links();
    host_write(ADDR_IDLE_LIMIT, 32'd4096);
    wait_core(10240 - 40);
    model.idle_advance(2);
    send(0, event_word(pad_idle, energy_for(pad_idle), 1'b0, base + 40, int'(origin) + 220));
    send(0, event_word(pad_idle, energy_for(pad_idle), 1'b0, base + 90, int'(origin) + 220));
    wait_links();
    host_write(ADDR_IDLE_LIMIT, 32'd0);
    wait_quiet();
    check_counters();

    // long idle without IDLE_LIMIT
    base = int'(model.reference_time[19:0]) + 10;
    send(0, event_word(pad_idle_off, energy_for(pad_idle_off), 1'b0, base, int'(origin) + 221));
    wait_links();
    wait_core(10240);
    send(0, event_word(pad_idle_off, energy_for(pad_idle_off), 1'b0, base + 40, int'(origin) + 221));
    wait_quiet();
    check_counters();

    flush_scan(pixel_add(origin, 300));
    check_counters();
    check_conservation();

    // Idle slots have visited every last-time row by now, so rows two wraps old must read
    // invalid.
    wait_core(1200);
    model.scrub_settled();
    note($sformatf("%0d last-time rows valid after the scrub", model.valid_rows()));
    for (int r = 0; r < ROWS; r++) check_read(16'(BASE_LAST + 4 * r));
    check_image_rows(row_up, 2);
  endtask

  // registers, tables and access rules
  task automatic test_tables();
    bit [15:0] bad_addresses [8] = '{16'h0028, 16'h003C, 16'h0060, 16'h0FFC, 16'h2800, 16'h3FFC, 16'h0100, 16'h0804};
    bit [15:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_POSITION, ADDR_RETIRE, ADDR_DRAIN, ADDR_ACCEPTED,
                                 ADDR_MAX_LATENCY};
    bit [15:0] read_write [4] = '{ADDR_START_PIXEL, ADDR_FLUSH_PIXEL, ADDR_RESOLVE_TIME, ADDR_IDLE_LIMIT};
    int rows [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511, 341};
    bit [31:0] data;

    watchdog_cycles = 400000;
    check_reset_values();

    // widths and strobes
    foreach (read_write[i]) begin
      host_write(read_write[i], 32'hFFFF_FFFF);
      check_read(read_write[i]);
      host_write(read_write[i], 32'h1234_5678, 4'b0101);
      check_read(read_write[i]);
      host_write(read_write[i], 32'hA5C3_9E71, 4'b1010);
      check_read(read_write[i]);
      host_write(read_write[i], $urandom, 4'($urandom));
      check_read(read_write[i]);
      host_write(read_write[i], 32'h0, 4'h0);
      check_read(read_write[i]);
    end

    // registers kept through other accesses
    foreach (read_write[i]) host_write(read_write[i], $urandom);
    check_read(ADDR_ID);
    host_write(ADDR_STATUS, $urandom);
    host_write(ADDR_CONTROL, 32'h0);
    host_write(16'(BASE_CAL + 8 * 9), $urandom);
    check_read(16'(BASE_CAL + 8 * 9));
    foreach (read_write[i]) begin
      check_read(read_write[i]);
      check_read(read_write[i]);
    end

    // read-only registers
    foreach (read_only[i]) begin
      host_write(read_only[i], 32'hFFFF_FFFF);
      if (read_only[i] == ADDR_STATUS) expect_status(STATUS_EMPTY, "after a write to it");
      else if (read_only[i] == ADDR_ID) check_read(ADDR_ID);
      else expect_register(read_only[i], 0, $sformatf("read-only 0x%04h after a write", read_only[i]));
    end
    expect_register(ADDR_CONTROL, 0, "CONTROL");

    // unmapped addresses
    foreach (bad_addresses[i]) begin
      host_write(bad_addresses[i], 32'hDEAD_BEEF);
      check_read(bad_addresses[i]);
    end

    // each address bit, partial words
    foreach (rows[i]) begin
      int row;
      row = rows[i];
      host_write(16'(BASE_CAL + 8 * row), $urandom);
      host_write(16'(BASE_CAL + 8 * row + 4), $urandom);
      host_write(16'(BASE_LAST + 4 * row), $urandom);
      for (int m = 0; m < 4; m++)
        for (int w = 0; w < 2; w++)
          host_write(16'(BASE_MATRIX + 4096 * m + 8 * row + 4 * w), $urandom);
      for (int k = 0; k < 8; k++)
        for (int w = 0; w < 2; w++)
          host_write(16'(BASE_IMAGE + 4096 * k + 8 * row + 4 * w), $urandom);
    end
    foreach (rows[i]) begin
      int row;
      row = rows[i];
      host_write(16'(BASE_CAL + 8 * row + 4 * (i % 2)), $urandom, 4'($urandom));
      host_write(16'(BASE_LAST + 4 * row), $urandom, 4'($urandom));
      host_write(16'(BASE_MATRIX + 4096 * (i % 4) + 8 * row + 4 * (i / 4 % 2)), $urandom, 4'($urandom));
      host_write(16'(BASE_IMAGE + 4096 * (i % 8) + 8 * row + 4 * (i / 8 % 2)), $urandom, 4'($urandom));
      host_write(16'(BASE_CAL + 8 * row + 4), 32'h0000_1357, 4'b0011);
      host_write(16'(BASE_CAL + 8 * row), 32'h2468_0000, 4'b1100);
    end
    foreach (rows[i]) begin
      int row;
      row = rows[i];
      check_read(16'(BASE_CAL + 8 * row));
      check_read(16'(BASE_CAL + 8 * row + 4));
      check_read(16'(BASE_LAST + 4 * row));
      for (int m = 0; m < 4; m++)
        for (int w = 0; w < 2; w++)
          check_read(16'(BASE_MATRIX + 4096 * m + 8 * row + 4 * w));
      for (int k = 0; k < 8; k++)
        for (int w = 0; w < 2; w++)
          check_read(16'(BASE_IMAGE + 4096 * k + 8 * row + 4 * w));
    end

    // address before data
    host_write(16'(BASE_CAL + 8 * 77), 32'hCAFE_F00D, 4'hF, 3);
    check_read(16'(BASE_CAL + 8 * 77));
    host_write(ADDR_START_PIXEL, 32'h000A_BCDE, 4'hF, 2);
    check_read(ADDR_START_PIXEL);

    // read and write together
    read_write_together(ADDR_FLUSH_PIXEL, 32'h0001_2345);
    host_write(16'(BASE_MATRIX + 8 * 5), 32'h0F0F_3C3C);
    read_write_together(16'(BASE_MATRIX + 8 * 5), 32'h5555_AAAA);

    // commands while stopped
    command(COMMAND_FLUSH);
    command(COMMAND_START | COMMAND_FLUSH);
    command(COMMAND_START | COMMAND_CLEAR_COUNTERS);
    command(COMMAND_FLUSH | COMMAND_CLEAR_COUNTERS);
    command(32'h0);
    command(32'hFFFF_FFE0);
    host_write(ADDR_CONTROL, COMMAND_START, 4'b0000);
    command(COMMAND_CLEAR_COUNTERS);
    expect_status(STATUS_EMPTY, "after refused commands");

    // commands and accesses during a clear
    command(COMMAND_CLEAR_IMAGE | COMMAND_CLEAR_LAST | COMMAND_CLEAR_COUNTERS);
    command(COMMAND_START);
    command(COMMAND_CLEAR_IMAGE);
    host_write(ADDR_CONTROL, COMMAND_START, 4'b1110);
    host_write(16'(BASE_IMAGE + 8 * 500), 32'h1111_2222);
    model.host_write_uncertain(16'(BASE_IMAGE + 8 * 500), 32'h1111_2222, 4'hF);
    model.image_sum[500][0] = 0;
    model.uncertain_old = 0;
    poll_status(STATUS_CLEARING, allow(STATUS_BUSY | STATUS_CLEARING | STATUS_EMPTY) | allow(STATUS_EMPTY),
                "during a clear");
    clear_in_progress = 0;
    check_read(16'(BASE_IMAGE + 8 * 500));
    check_image_rows(0, 3);
    check_image_rows(509, 3);
    check_read(16'(BASE_LAST + 4 * 511));
    check_read(16'(BASE_LAST + 4 * 256));

    // accesses while running
    bring_up_tables_only();
    start_scan(20'd777);
    command(COMMAND_START);
    command(COMMAND_CLEAR_IMAGE);
    command(COMMAND_CLEAR_LAST);
    command(COMMAND_CLEAR_IMAGE | COMMAND_CLEAR_COUNTERS);
    command(COMMAND_FLUSH | COMMAND_CLEAR_IMAGE);
    host_write(16'(BASE_CAL + 8 * 3), 32'h0);
    host_write(16'(BASE_MATRIX + 8 * 3), 32'h0);
    host_write(16'(BASE_IMAGE + 8 * 3), 32'h0);
    host_write(16'(BASE_LAST + 4 * 3), 32'h0);
    check_read(16'(BASE_CAL + 8 * 3));
    check_read(16'(BASE_IMAGE + 4096 * 7 + 8 * 511 + 4));
    check_read(16'(BASE_LAST + 4 * 3));
    for (int l = 0; l < LINKS; l++) send_events(l, 20, 20'd777, 40);
    wait_quiet();
    check_counters();
    command(COMMAND_CLEAR_COUNTERS);
    check_counters();
    for (int l = 0; l < LINKS; l++) send_events(l, 10, 20'd790, 30);
    wait_quiet();
    check_counters();
    command(COMMAND_START | COMMAND_CLEAR_COUNTERS);
    check_counters();

    // writes and clears right after a flush
    for (int l = 0; l < LINKS; l++) send_events(l, 24, 20'd780, 60);
    wait_core(30);
    flush_scan(20'd900);
    for (int r = 0; r < 4; r++) begin
      host_write(16'(BASE_LAST + 4 * (100 + r)), $urandom);
      host_write(16'(BASE_IMAGE + 4096 * r + 8 * (780 % 512 + r)), $urandom);
    end
    for (int r = 0; r < 4; r++) begin
      check_read(16'(BASE_LAST + 4 * (100 + r)));
      check_read(16'(BASE_IMAGE + 4096 * r + 8 * (780 % 512 + r)));
    end
    check_image_rows(780 % 512 + 8, 2);
    check_counters();
    clear_tables(1, 1);
    check_image_rows(780 % 512, 4);
    check_read(16'(BASE_LAST + 4 * 101));

    // held events enter the next scan
    start_scan(20'd800);
    wait_quiet();
    finish_scan();
    check_conservation();
  endtask

  task automatic bring_up_tables_only();
    load_tables(4, 24, 1000);
  endtask

  // read and write on one edge
  task automatic read_write_together(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit [1:0] response;
    bit done;
    longint read_cycle;
    longint write_cycle;
    bit [31:0] expected_read;
    bit [31:0] unused_mask;
    bit [1:0] unused_response;
    model.host_expect(0, address, '0, 4'h0, clear_in_progress, unused_response, expected_read, unused_mask);
    fork
      begin
        axil_write(address, data, 4'hF, response, done);
        write_cycle = write_accept_bus_cycle;
      end
      begin
        axil_read(address, read_data, response, done);
        read_cycle = read_accept_bus_cycle;
      end
    join
    if (!(read_cycle < write_cycle)) fail($sformatf("write accepted at bus cycle %0d before the read at %0d",
                                                     write_cycle, read_cycle));
    if (read_data !== expected_read)
      fail($sformatf("read served first returned 0x%08h expected 0x%08h", read_data, expected_read));
    apply_write(address, data, 4'hF);
    check_read(address);
  endtask

  int multi_steps [5] = '{2, 5, 17, 3, 40};

  // steps, drain places and jumps
  task automatic test_position();
    bit [19:0] origin;
    longint step_cycle;
    bit [19:0] first;

    watchdog_cycles = 400000;
    bring_up(8, 48, 2500);
    origin = 20'd2000;
    start_scan(origin);

    // single steps
    for (int i = 0; i < 12; i++) begin
      for (int l = 0; l < LINKS; l++) send_events(l, 3, model.position, 3);
      wait_core(8);
      step_position(1);
      wait_core(i % 3 == 0 ? 4 : 30);
    end
    wait_quiet();
    check_quiet_pointers("after single steps");

    // multi-pixel steps
    foreach (multi_steps[i]) begin
      for (int l = 0; l < LINKS; l++) send_events(l, 8, model.position, multi_steps[i] + 2);
      wait_core(20);
      step_position(multi_steps[i]);
      wait_core(10);
    end
    wait_quiet();
    check_quiet_pointers("after multi-pixel steps");

    // sustained drain rate
    for (int l = 0; l < LINKS; l++) send_events(l, 16, model.position, 64);
    wait_links();
    step_cycle = cycle;
    first = model.position;
    step_position(64);
    wait_drains();
    if (pixel_done_cycle - step_cycle > 16 + 64 * 8 + 120)
      fail($sformatf("64 drains took %0d cycles", pixel_done_cycle - step_cycle));

    // stalled and toggling stream
    ready_mode = READY_LOW;
    for (int l = 0; l < LINKS; l++) send_events(l, 6, model.position, 3);
    wait_links();
    step_position(2);
    wait_core(200);
    ready_mode = READY_TOGGLE;
    wait_quiet();
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < LINKS; l++) send_events(l, 4, model.position, 8);
      wait_core(4 * i);
      step_position(i + 1);
      wait_core(12);
    end
    wait_quiet();

    // three drain places
    ready_mode = READY_LOW;
    first = model.retire;
    for (int l = 0; l < LINKS; l++) send_events(l, 6, model.position, 10);
    wait_links();
    wait_core(20);
    step_position(10);
    wait_core(400);
    for (int l = 0; l < LINKS; l++) send_events(l, 4, pixel_add(model.position, 2), 20);
    wait_core(600);
    expect_register(ADDR_DRAIN, {12'h0, pixel_add(first, 3)}, "DRAIN with three places taken");
    expect_register(ADDR_RETIRE, {12'h0, pixel_add(first, 3)}, "RETIRE with three places taken");
    if (completed_pixels != 0 && pixel_done_cycle > cycle - 900) fail("a pixel completed with the stream stalled");
    ready_mode = READY_TOGGLE;
    wait_quiet();
    ready_mode = READY_HIGH;
    check_quiet_pointers("after the stall");

    // positions behind R
    backward_positions();

    // position back behind D before its wait ends
    pass_twice(0, 0);
    pass_twice(3, 1);

    // jump, stream ready
    jump_with_events(512, READY_HIGH, 0);

    // stalled jump, late update
    jump_with_events(1500, READY_LOW, 5);

    // largest jump, high pixel bits
    jump_with_events(HALF_PIXEL_RANGE - 1, READY_RANDOM, 0);
    jump_with_events(pixel_distance(20'hFF5A3, model.retire), READY_RANDOM, 0);
    finish_scan();
    check_conservation();
  endtask

  task automatic backward_positions();
    bit [19:0] retire;
    int distances [4] = '{-1, -600, -HALF_PIXEL_RANGE, -HALF_PIXEL_RANGE + 511};
    retire = model.retire;
    for (int l = 0; l < LINKS; l++) send_events(l, 4, retire, 6);
    wait_quiet();
    foreach (distances[i]) begin
      set_position(pixel_add(retire, distances[i]));
      wait_core(120);
      check_quiet_pointers("after a position behind R");
    end
    set_position(retire);
    wait_core(40);
    step_position(3);
    wait_quiet();
    check_quiet_pointers("after the position came back");
  endtask

  // Link 0 fills while the position is behind D, with an event for D last, and the
  // position then passes D again, straight away or once the link is empty.
  task automatic pass_twice(int back, bit settle);
    bit [19:0] pixel;
    wait_quiet();
    pixel = model.schedule_next;
    set_position(pixel_add(pixel, 1));
    set_position(pixel_add(pixel, -back));
    wait_core(60);
    send_events(0, 20, pixel_add(pixel, 1), 6);
    send(0, good_event(0, pixel));
    while (link_queue[0].size() != 0) @(negedge clk_core);
    if (settle) begin
      wait_links();
      wait_core(40);
    end
    set_position(pixel_add(pixel, 1));
    wait_quiet();
    check_quiet_pointers("after a second pass");
  endtask

  task automatic jump_with_events(int distance, ready_mode_t mode, int late_step);
    bit [19:0] target;
    longint jump_at;
    for (int l = 0; l < LINKS; l++) send_events(l, 10, model.position, 200);
    wait_quiet();
    target = pixel_add(model.retire, distance);
    ready_mode = mode;
    @(negedge clk_core);
    jump_at = cycle + 1;
    set_position_at(target, jump_at);

    // events for the new window
    for (int l = 0; l < LINKS; l++) send_events(l, 12, pixel_add(target, l), 30, jump_at + 2);
    wait_core(10);
    if (mode == READY_LOW) begin
      expect_status(STATUS_RUNNING | STATUS_BUSY | STATUS_JUMP | STATUS_EMPTY, "during a stalled jump");
      command(COMMAND_FLUSH);
      wait_core(1500);
      if (completed_pixels - completed_at_jump != 0) fail("a jump drain completed with the stream stalled");
      ready_mode = READY_TOGGLE;
    end
    if (late_step != 0) set_position(pixel_add(target, late_step));
    wait_quiet();
    ready_mode = READY_HIGH;
    wait_quiet();
    check_quiet_pointers("after a jump");
    check_counters();
  endtask

  // scans, wrap and reset mid-scan
  task automatic test_scans();
    bit [19:0] origin;
    int reset_pixels;

    watchdog_cycles = 300000;
    bring_up(6, 40, 2500);

    // across the pixel wrap
    origin = 20'hFFF80;
    start_scan(origin);
    for (int i = 0; i < 14; i++) begin
      for (int l = 0; l < LINKS; l++) send_events(l, 4, model.position, 40);
      wait_core(30);
      step_position(11);
      wait_core(40);
    end
    wait_quiet();
    check_quiet_pointers("across the pixel wrap");

    // flush with queued events
    link_hold_low = 1;
    for (int l = 0; l < LINKS; l++) send_events(l, 10, pixel_add(model.position, 3), 1);
    for (int l = 0; l < LINKS; l++) send_events(l, 4, pixel_add(model.position, 4), 8);
    @(negedge clk_core);
    link_hold_low = 0;
    wait_core(3);
    flush_scan(pixel_add(model.position, 3));
    wait_core(50);
    check_counters();
    check_image_rows(int'(model.position % 512), 16);
    expect_status(STATUS_EMPTY, "after the flush");

    // second scan behind the old position
    start_scan(20'h00002);
    wait_core(300);
    for (int l = 0; l < LINKS; l++) send_events(l, 6, model.position, 6);
    wait_core(20);
    step_position(1);
    wait_core(60);
    step_position(3);
    wait_quiet();
    check_quiet_pointers("in the second scan");

    // jump over 512
    for (int l = 0; l < LINKS; l++) send_events(l, 6, model.position, 100);
    wait_quiet();
    set_position(pixel_add(model.retire, 2000));
    for (int l = 0; l < LINKS; l++) send_events(l, 6, pixel_add(model.retire, 2000), 50);
    wait_quiet();
    check_quiet_pointers("after the jump");

    // flush behind D
    step_position(4);
    wait_quiet();
    for (int l = 0; l < LINKS; l++) send_events(l, 6, model.position, 10);
    wait_quiet();
    host_write(ADDR_FLUSH_PIXEL, {12'h0, pixel_add(model.position, -10)});
    command(COMMAND_FLUSH);
    set_position(pixel_add(model.position, 3));
    poll_status(STATUS_RUNNING, allow(STATUS_RUNNING | STATUS_BUSY | STATUS_FLUSHING)
                                | allow(STATUS_RUNNING | STATUS_BUSY | STATUS_FLUSHING | STATUS_EMPTY)
                                | allow(STATUS_RUNNING | STATUS_BUSY | STATUS_FLUSHING | STATUS_EMPTY | STATUS_CLEARING)
                                | allow(STATUS_EMPTY), "during a flush");
    wait_drains();
    model.flush_end();
    scan_open = 0;
    expect_register(ADDR_POSITION, {12'h0, model.position}, "POSITION after a flush that ignored an update");
    check_image_rows(int'(model.position % 512), 12);
    check_counters();

    // core reset mid-scan
    start_scan(20'd3000);
    for (int l = 0; l < LINKS; l++) send_events(l, 12, 20'd3000, 30);
    wait_quiet();
    reset_pixels = 30;
    reset_pulse(1, 0);
    model.core_reset(0);
    clear_host_state();
    wait_core(4);
    check_reset_values();
    position_hold = 1;
    position_hold_pixel = 20'd3100;
    wait_core(400);
    position_hold = 0;
    set_position(20'd3050);
    wait_core(100);
    expect_status(STATUS_EMPTY, "after a core reset mid-scan");
    check_image_rows(3000 % 512, reset_pixels);
    for (int l = 0; l < LINKS; l++) check_read(16'(BASE_LAST + 4 * link_pad(l)));
    clear_tables(1, 1);
    start_scan(20'd3000);
    for (int l = 0; l < LINKS; l++) send_events(l, 6, 20'd3000, 20);
    wait_core(20);
    step_position(2);
    finish_scan();
  endtask

  // latency and waits at a pixel change
  task automatic test_burst();
    int latency [2];
    int base_latency;
    bit [19:0] origin;
    int waited;

    watchdog_cycles = 200000;
    bring_up(6, 40, 2500);
    base_latency = 12 + model.revision;
    origin = 20'd9000;
    start_scan(origin);

    // isolated events
    for (int l = 0; l < LINKS; l++) begin
      for (int parity = 0; parity < 2; parity++) begin
        command(COMMAND_CLEAR_COUNTERS);
        @(negedge clk_core);
        send(l, good_event(l, pixel_add(origin, 5)), cycle + 8 + ((cycle + parity) % 2));
        wait_core(60);
        read_latency(latency[parity]);
      end
      if (!((latency[0] == base_latency && latency[1] == base_latency + 1)
            || (latency[1] == base_latency && latency[0] == base_latency + 1)))
        fail($sformatf("link %0d: isolated event latency %0d and %0d, expected %0d and %0d", l, latency[0],
                       latency[1], base_latency, base_latency + 1));
      if (latency[0] > 16 || latency[1] > 16) fail("isolated event latency above 16");
      if (l == 0)
        note($sformatf("revision %0d: an isolated event gives MAX_LATENCY %0d and %0d", model.revision, latency[0],
                       latency[1]));
    end

    // every FIFO entry
    for (int round = 0; round < 10; round++) begin
      command(COMMAND_CLEAR_COUNTERS);
      for (int l = 0; l < LINKS; l++) begin
        @(negedge clk_core);
        send(l, good_event(l, pixel_add(origin, 7)), cycle + 4 + ((cycle + l) % 2));
        wait_core(40);
      end
      read_latency(latency[0]);
      if (latency[0] != base_latency + 1)
        fail($sformatf("round %0d: isolated events on every link give MAX_LATENCY %0d, expected %0d", round,
                       latency[0], base_latency + 1));
    end

    // four links at once
    for (int parity = 0; parity < 2; parity++) begin
      command(COMMAND_CLEAR_COUNTERS);
      @(negedge clk_core);
      for (int l = 0; l < LINKS; l++) send(l, good_event(l, pixel_add(origin, 6)), cycle + 8 + ((cycle + parity) % 2));
      wait_core(80);
      read_latency(latency[parity]);
    end
    note($sformatf("revision %0d: four events at once give MAX_LATENCY %0d and %0d", model.revision, latency[0],
                   latency[1]));
    if (!((latency[0] == base_latency + 6 && latency[1] == base_latency + 7)
          || (latency[1] == base_latency + 6 && latency[0] == base_latency + 7)))
      fail($sformatf("four events at once: latency %0d and %0d, expected %0d and %0d", latency[0], latency[1],
                     base_latency + 6, base_latency + 7));
    wait_quiet();
    check_counters();

    // four links at a pixel change
    for (int round = 0; round < 3; round++) begin
      longint at;
      @(negedge clk_core);
      at = cycle + 6;
      for (int l = 0; l < LINKS; l++) send(l, good_event(l, model.position), at);
      set_position_at(pixel_add(model.position, 1), at + 1 + round);
      wait_core(12);
      wait_quiet();
    end

    // full FIFOs at a pixel change
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LINKS; l++) send_events(l, 20, model.position, 1);
      waited = 0;
      forever begin
        @(negedge clk_core);
        if (link_valid == 4'hF && link_ready == 4'h0) break;
        if (++waited > 400) begin
          fail("links never all full");
          break;
        end
      end
      for (int l = 0; l < LINKS; l++)
        while (link_queue[l].size() > 1) void'(link_queue[l].pop_back());
      set_position_at(pixel_add(model.position, 1 + round), cycle + 1);
      wait_core(4);
      for (int l = 0; l < LINKS; l++) send_events(l, 6, pixel_add(model.position, 0), 4);
      wait_quiet();
      check_counters();
    end

    // core reset with full FIFOs
    for (int l = 0; l < LINKS; l++) send_events(l, 16, model.position, 3);
    for (waited = 0; waited < 400 && !(link_valid == 4'hF && link_ready == 4'h0); waited++) @(negedge clk_core);
    reset_pulse(1, 0);
    model.core_reset(1);
    clear_host_state();
    foreach (link_queue[l]) link_queue[l].delete();
    check_reset_values();
    clear_tables(1, 1);
    start_scan(origin);
    for (int l = 0; l < LINKS; l++) send_events(l, 5, model.position, 4);
    wait_quiet();
    check_counters();
    step_position(4);
    wait_quiet();
    check_counters();

    // full FIFOs with drops
    for (int l = 0; l < LINKS; l++)
      for (int i = 0; i < 16; i++) begin
        int pad;
        pad = link_pad(l);
        send(l, event_word(i % 5 == 0 ? 390 + l : pad, energy_for(pad), i % 7 == 3, stamp(),
                           int'(model.position) + (i % 6 == 1 ? 600 : i % 9)));
      end
    wait_core(20);
    step_position(3);
    wait_quiet();
    check_counters();
    finish_scan();
    check_conservation();
  endtask

  bit [15:0] read_write_registers [4] = '{ADDR_START_PIXEL, ADDR_FLUSH_PIXEL, ADDR_RESOLVE_TIME, ADDR_IDLE_LIMIT};

  // reset runs
  task automatic test_reset_core();
    watchdog_cycles = 400000;
    bring_up(6, 32, 2000);
    traffic_then_reset(1, 0);
    reset_sweep(1, 0, 26);

    // registers written just before a reset return to their reset values
    foreach (reset_registers[i]) begin
      host_write(ADDR_START_PIXEL, 32'h000A_5A5A);
      host_write(reset_registers[i], 32'hFFFF_FFFF);
      reset_pulse(1, 0);
      model.core_reset(0);
      clear_host_state();
      check_reset_values();
    end

    // each register written last, then read after the core has idled
    foreach (read_write_registers[i]) begin
      host_write(read_write_registers[i], 32'h000C_3A5F);
      reset_pulse(1, 0);
      model.core_reset(0);
      clear_host_state();
      wait_bus(12);
      expect_register(read_write_registers[i], 0, $sformatf("register 0x%04h written last before a reset",
                                                             read_write_registers[i]));
      check_reset_values();
    end
  endtask

  task automatic test_reset_bus();
    watchdog_cycles = 400000;
    bring_up(6, 32, 2000);
    traffic_then_reset(0, 1);
    reset_sweep(0, 1, 26);
  endtask

  task automatic test_reset_both();
    watchdog_cycles = 400000;
    bring_up(6, 32, 2000);
    traffic_then_reset(1, 1);
    reset_sweep(1, 1, 22);
  endtask

  // reset in mid-traffic
  task automatic traffic_then_reset(bit core, bit bus);
    bit [31:0] data;
    bit [1:0] response;
    bit done;

    start_scan(20'd12000);
    generating = 1;
    generate_near = 4;
    generate_far = 60;
    fork
      generator();
    join_none
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 8; i++) begin
      step_position(2);
      wait_core(50);
    end

    fork
      begin
        axil_read(ADDR_ACCEPTED, data, response, done);
        if (done && bus) fail("a read response survived a bus reset");
        if (!done && !bus) fail("a read response was lost in a core reset");
      end
      begin
        wait_bus(3);
        if (core) generating = 0;
        reset_pulse(core, bus);
        if (core) begin
          model.core_reset(1);
          clear_host_state();
          foreach (link_queue[l]) link_queue[l].delete();
        end
      end
    join

    // access right after the reset
    check_read(ADDR_ID);

    if (core) begin
      check_reset_values();
      position_hold = 1;
      position_hold_pixel = 20'd12100;
      wait_core(300);
      position_hold = 0;
      clear_tables(1, 1);
      start_scan(20'd20000);
      generating = 1;
      fork
        generator();
      join_none
      for (int i = 0; i < 6; i++) begin
        step_position(2);
        wait_core(60);
      end
    end
    else begin
      for (int i = 0; i < 6; i++) begin
        step_position(2);
        wait_core(60);
      end
    end
    generating = 0;
    ready_mode = READY_HIGH;
    finish_scan(80);
    check_conservation();
  endtask

  // reset across each access cycle
  task automatic reset_sweep(bit core, bit bus, int span);
    int okay_count;
    int error_count_slave;
    int lost_count;
    okay_count = 0;
    error_count_slave = 0;
    lost_count = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int delay = 0; delay < span; delay++) begin
        bit [15:0] address;
        bit [31:0] value;
        bit [31:0] data;
        bit [1:0] response;
        bit done;
        longint response_cycle;

        address = kind < 2 ? 16'(BASE_CAL + 8 * (200 + delay) + 4 * kind) : ADDR_RESOLVE_TIME;
        value = $urandom;
        if (kind == 2) host_write(ADDR_RESOLVE_TIME, 32'd55);
        write_outstanding = 0;
        read_outstanding = 0;
        @(posedge clk_bus);
        fork
          begin
            if (kind == 0 || kind == 2) axil_write(address, value, 4'hF, response, done);
            else axil_read(address, data, response, done);
            response_cycle = cycle;
          end
          begin
            wait_core(delay);
            reset_pulse(core, bus);
            if (core) begin
              model.core_reset(0);
              clear_host_state();
            end
          end
        join
        if (!done) lost_count++;
        else if (response == RESPONSE_OKAY) okay_count++;
        else error_count_slave++;

        // allowed outcomes
        if (!bus && !done) fail($sformatf("access 0x%04h lost in a core reset", address));
        if (done && !bus && core && response == RESPONSE_OKAY && kind == 1) begin
          string error;
          error = model.check_read(address, data);
          if (error != "") fail(error);
        end
        if (kind == 0 || kind == 2) begin
          if (done && response == RESPONSE_OKAY && (!core || response_cycle < reset_assert_cycle)) apply_write(address, value, 4'hF);
          else model.host_write_uncertain(address, value, 4'hF);
        end
        if (core && done && response == RESPONSE_SLVERR && response_rise_cycle > reset_assert_cycle + 4)
          fail($sformatf("SLVERR for 0x%04h came %0d core cycles after the core reset", address,
                         response_rise_cycle - reset_assert_cycle));
        if (core) model.core_reset(0);

        // state after the reset
        check_read(address);
        if (core) expect_status(STATUS_EMPTY, "after a reset in an access");
        if (kind == 2) check_read(ADDR_RESOLVE_TIME);
      end
    note($sformatf("reset sweep: %0d OKAY, %0d SLVERR, %0d responses lost", okay_count, error_count_slave,
                   lost_count));
    if (core && !bus && error_count_slave == 0) fail("no access in the sweep completed with SLVERR");
    if (bus && lost_count == 0) fail("no response in the sweep was lost to the bus reset");
  endtask

  // each reset asserted in each core cycle of one access
  typedef enum int {ACCESS_TABLE_READ, ACCESS_REGISTER_READ, ACCESS_COMMAND} access_kind_t;

  bit [15:0] access_table_address = 16'(BASE_CAL + 8 * 300 + 4);

  function automatic bit [15:0] access_address(access_kind_t kind);
    case (kind)
      ACCESS_TABLE_READ: return access_table_address;
      ACCESS_REGISTER_READ: return ADDR_START_PIXEL;
      default: return ADDR_CONTROL;
    endcase
  endfunction

  // The reset is requested delay core cycles after the bus edge before the access, and a delay below
  // zero asks for none. The internal reset asserts two edges of its clock after the request.
  task automatic access_with_reset(access_kind_t kind, bit core, bit bus, int delay, output bit [1:0] response,
                                   output bit [31:0] data, output bit done, output longint length);
    longint start_cycle;
    data = '0;
    length = 0;
    if (kind == ACCESS_COMMAND) start_scan_state();
    write_outstanding = 0;
    read_outstanding = 0;
    @(posedge clk_bus);
    start_cycle = cycle;
    fork
      begin
        if (kind == ACCESS_COMMAND) axil_write(ADDR_CONTROL, COMMAND_START, 4'hF, response, done);
        else axil_read(access_address(kind), data, response, done);
        // the monitor notes the response at the same edge
        #(INPUT_DELAY);
        length = response_rise_cycle - start_cycle;
      end
      begin
        if (delay >= 0) begin
          wait_core(delay);
          reset_pulse(core, bus);
        end
      end
    join
  endtask

  // outcome against the model, then the state after the reset. An access that a core reset held off is
  // served after it, against the registers' reset values.
  task automatic settle_access(access_kind_t kind, bit core, bit bus, bit [1:0] response, bit [31:0] data,
                               bit done);
    bit [15:0] address;
    bit [31:0] status;
    bit served_after;
    string error;
    address = access_address(kind);
    served_after = core && done && response_rise_cycle > reset_assert_cycle + 4;
    if (!done && !bus) fail($sformatf("access 0x%04h lost without a bus reset", address));
    if (done && response == RESPONSE_SLVERR && !core)
      fail($sformatf("SLVERR for 0x%04h without a core reset", address));
    if (done && response == RESPONSE_SLVERR && served_after)
      fail($sformatf("SLVERR for 0x%04h came %0d core cycles after the core reset", address,
                     response_rise_cycle - reset_assert_cycle));
    if (done && response == RESPONSE_OKAY && kind != ACCESS_COMMAND && !served_after) begin
      error = model.check_read(address, data);
      if (error != "") fail(error);
    end

    if (core) model.core_reset(0);
    if (done && response == RESPONSE_OKAY && kind != ACCESS_COMMAND && served_after) begin
      error = model.check_read(address, data);
      if (error != "") fail(error);
    end

    // a START that met a reset may or may not have taken effect, unless it was answered after the reset
    if (kind == ACCESS_COMMAND) begin
      read_value(ADDR_STATUS, status);
      if (done && response == RESPONSE_OKAY && !status[0] && (!core || served_after))
        fail("START answered OKAY but the scan is stopped");
      if (status[0]) begin
        start_scan_state();
        model.start();
        check_quiet_pointers("after a START that met a reset");
        expect_status(STATUS_RUNNING | STATUS_EMPTY, "after a START that met a reset");
        reset_pulse(1, 0);
        model.core_reset(0);
      end
    end
    if (core || kind == ACCESS_COMMAND) clear_host_state();

    if (kind != ACCESS_COMMAND) check_read(address);
    expect_status(STATUS_EMPTY, "after a reset in an access");
    check_read(ADDR_ID);
  endtask

  task automatic reset_access_sweep(access_kind_t kind, bit core, bit bus);
    bit [1:0] response;
    bit [31:0] data;
    bit done;
    longint length;
    longint ignored;
    int okay_count;
    int slave_errors;
    int lost_count;

    // the access alone gives the span to sweep
    if (kind == ACCESS_REGISTER_READ) host_write(ADDR_START_PIXEL, 32'($urandom_range(20'hFFFFF, 1)));
    access_with_reset(kind, 0, 0, -1, response, data, done, length);
    if (!done || response != RESPONSE_OKAY) fail($sformatf("%s without a reset: response %0d", kind.name(), response));
    settle_access(kind, 0, 0, response, data, done);

    okay_count = 0;
    slave_errors = 0;
    lost_count = 0;
    for (int delay = 0; delay <= length + 1; delay++) begin
      if (kind == ACCESS_REGISTER_READ) host_write(ADDR_START_PIXEL, 32'($urandom_range(20'hFFFFF, 1)));
      access_with_reset(kind, core, bus, delay, response, data, done, ignored);
      if (!done) lost_count++;
      else if (response == RESPONSE_OKAY) okay_count++;
      else slave_errors++;
      settle_access(kind, core, bus, response, data, done);
    end
    note($sformatf("%s, %s reset over %0d core cycles: %0d OKAY, %0d SLVERR, %0d responses lost", kind.name(),
                   core && bus ? "both" : core ? "core" : "bus", length + 2, okay_count, slave_errors, lost_count));
    if (core && !bus && slave_errors == 0) fail($sformatf("no %s met the core reset with SLVERR", kind.name()));
    if (bus && lost_count == 0) fail($sformatf("no %s lost its response to the bus reset", kind.name()));
  endtask

  task automatic test_reset_access();
    watchdog_cycles = 400000;
    check_reset_values();
    clear_tables(1, 1);
    host_write(access_table_address, $urandom);
    for (int mode = 0; mode < 3; mode++)
      for (int kind = 0; kind < 3; kind++)
        reset_access_sweep(access_kind_t'(kind), mode != 1, mode != 0);
    check_reset_values();
  endtask

  // random traffic
  task automatic test_random();
    int rounds;
    bit [19:0] origin;
    watchdog_cycles = 300000;
    bring_up(8, 48, 32767);
    origin = 20'($urandom);
    start_scan(origin);
    rounds = 40;
    for (int round = 0; round < rounds; round++) begin
      int action;
      foreach (link_rate[l]) link_rate[l] = $urandom_range(100, 20);
      ready_mode = ready_mode_t'($urandom_range(3, 0));
      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < $urandom_range(12, 0); i++) begin
          int pad;
          int pick;
          int pixel;
          pick = $urandom_range(99, 0);
          pad = pick < 4 ? 384 + $urandom_range(127, 0) : link_pad(l);
          pixel = int'(model.position) + $urandom_range(pick < 8 ? 700 : 120, 0) - (pick < 10 ? 30 : 0);
          if (model.classify_pixel(20'(pixel), model.retire_bound(model.position)) == OUTCOME_EITHER_PIXEL
              && model.free_options_on(20'(pixel)) >= 2)
            pixel = int'(model.position) + 40;
          send(l, event_word(pad, pad < PADS ? energy_for(pad) : $urandom_range(16383, 0), pick >= 95, stamp(),
                             pixel));
        end
      action = $urandom_range(99, 0);
      wait_core($urandom_range(60, 0));
      if (action < 55) step_position($urandom_range(6, 1));
      else if (action < 65) step_position($urandom_range(40, 7));
      else if (action < 68) begin
        wait_quiet();
        set_position(pixel_add(model.retire, $urandom_range(900, 520)));
      end
      else if (action < 75) begin
        wait_quiet();
        host_write(ADDR_RESOLVE_TIME, $urandom_range(40, 0));
      end
      else if (action < 78) begin
        wait_quiet();
        check_counters();
      end
      wait_core($urandom_range(80, 0));
    end
    foreach (link_rate[l]) link_rate[l] = 100;
    ready_mode = READY_HIGH;
    finish_scan();
    check_conservation();
  endtask

  // exact timing

  // to the falling edge in core cycle at, so that an input set there is sampled at edge at + 1
  task automatic at_negedge(longint at);
    if (cycle >= at) fail($sformatf("test fault: cycle %0d is already past at %0d", at, cycle));
    do @(negedge clk_core); while (cycle < at);
  endtask

  // one-pixel steps every period cycles, the last sampled at cycle last
  task automatic steps_until(longint last, int count, int period);
    for (int i = count - 1; i >= 0; i--) begin
      at_negedge(last - period * i - 1);
      set_position_at(pixel_add(model.position, 1), last - period * i);
    end
  endtask

  bit stepping = 0;

  // the position moves by the two steps in turn, one every period cycles, while stepping is set
  task automatic step_loop(int period, int first_step, int second_step);
    longint next;
    bit second;
    @(negedge clk_core);
    next = cycle + 2;
    second = 0;
    while (stepping) begin
      at_negedge(next - 1);
      if (!stepping) break;
      set_position_at(pixel_add(model.position, second ? second_step : first_step), next);
      second = !second;
      next += period;
    end
  endtask

  task automatic watch_links_close(longint since, output longint close);
    close = 0;
    forever begin
      @(posedge clk_core);
      if (link_ready == 0) begin
        close = cycle;
        return;
      end
      if (cycle > since + 200) begin
        fail("links stay open after FLUSH");
        return;
      end
    end
  endtask

  // A normal drain that is issued and has not reached the range check when a jump or flush is taken
  // has moved the window by one pixel, so the jump or flush drains one pixel further. The events for
  // the pixels 508 to 511 beyond the last step are in range only when such a drain has passed the
  // check before them, and must then be drained with their pixels.
  int in_flight_cases = 16;

  task automatic jump_in_flight(bit [19:0] origin, int offset);
    bit [19:0] last_pixel;
    bit [19:0] target;
    longint last;
    longint update;
    start_scan(origin);
    command(COMMAND_CLEAR_COUNTERS);
    last_pixel = pixel_add(origin, 16);
    target = pixel_add(last_pixel, 560);
    @(negedge clk_core);
    last = cycle + 20 + 8 * 15;
    update = last + offset;
    for (int l = 0; l < LINKS; l++) send(l, good_event(l, pixel_add(last_pixel, 508 + l)), update - 1);
    steps_until(last, 16, 8);
    at_negedge(update - 1);
    set_position_at(target, update);
    wait_quiet();
    note_in_range($sformatf("jump %0d cycles after the last step", offset), last_pixel);
    check_counters();
    check_quiet_pointers($sformatf("after a jump %0d cycles after the last step", offset));
    flush_scan(target);
    check_counters();
  endtask

  task automatic note_in_range(string phase, bit [19:0] last_pixel);
    bit [31:0] accepted;
    read_value(ADDR_ACCEPTED, accepted);
    note($sformatf("%s: %0d of the events beyond the window in range, drained to the last step's pixel + %0d",
                   phase, accepted, pixel_distance(last_drained_pixel, last_pixel)));
  endtask

  // The flush is requested at a fixed bus edge. The last step comes gap cycles before the cycle
  // in which the links are seen to close, less one, and the events enter in that cycle.
  task automatic flush_in_flight(bit [19:0] origin, int gap, longint close_delay, output longint close);
    bit [19:0] last_pixel;
    longint command_cycle;
    longint last;
    start_scan(origin);
    command(COMMAND_CLEAR_COUNTERS);
    last_pixel = pixel_add(origin, 16);
    host_write(ADDR_FLUSH_PIXEL, {12'h0, gap >= 0 ? pixel_add(last_pixel, 690) : origin});
    @(posedge clk_bus);
    command_cycle = cycle + 2 * 90;
    if (gap >= 0) begin
      last = command_cycle + close_delay - 1 - gap;
      if (last >= command_cycle) fail($sformatf("test fault: gap %0d leaves a step after the FLUSH request", gap));
      for (int l = 0; l < LINKS; l++)
        send(l, good_event(l, pixel_add(last_pixel, 508 + l)), command_cycle + close_delay - 1);
      steps_until(last, 16, 8);
    end
    at_negedge(command_cycle);
    fork
      command(COMMAND_FLUSH);
      watch_links_close(command_cycle, close);
    join
    close = close - command_cycle;
    finish_flush();
    if (gap >= 0) note_in_range($sformatf("flush %0d cycles after the last step", gap), last_pixel);
    check_counters();
    check_quiet_pointers($sformatf("after a flush %0d cycles after the last step", gap));
    check_conservation();
  endtask

  task automatic test_drain_in_flight();
    longint close_delay;
    longint close;
    watchdog_cycles = 600000;
    bring_up(6, 40, 2500);
    for (int offset = 1; offset <= in_flight_cases; offset++)
      jump_in_flight(pixel_add(20'd30000, 2048 * offset), offset);
    flush_in_flight(20'd70000, -1, 0, close_delay);
    note($sformatf("links close %0d cycles after the FLUSH request", close_delay));
    for (int gap = 0; gap < in_flight_cases; gap++) begin
      flush_in_flight(pixel_add(20'd80000, 2048 * gap), int'(close_delay) + gap, close_delay, close);
      if (close != close_delay)
        fail($sformatf("test fault: links closed %0d cycles after the FLUSH request, not %0d", close, close_delay));
    end
    check_conservation();
  endtask

  // A FLUSH and an update that starts a jump, from four cycles before the write to two after its
  // response. The stream is held and the update kept back until the response tells which was taken.
  task automatic flush_meets_jump(bit [19:0] origin, bit update, int offset, output longint response_delay,
                                  output bit [1:0] response);
    bit [19:0] target;
    bit done;
    longint write_cycle;
    longint update_cycle;
    longint response_cycle;
    string phase;
    start_scan(origin);
    host_write(ADDR_FLUSH_PIXEL, {12'h0, pixel_add(origin, 5)});
    target = pixel_add(origin, 600);
    phase = update ? $sformatf("with the update %0d cycles after the FLUSH write", offset) : "without an update";
    @(posedge clk_bus);
    write_cycle = cycle + 20;
    update_cycle = write_cycle + offset;
    ready_mode = READY_LOW;
    stream_deferred = 1;
    position_deferred = 1;
    fork
      begin
        at_negedge(write_cycle);
        axil_write(ADDR_CONTROL, COMMAND_FLUSH, 4'hF, response, done);
        #(INPUT_DELAY);
        response_cycle = response_rise_cycle;
      end
      if (update) begin
        at_negedge(update_cycle - 1);
        set_position_at(target, update_cycle);
      end
    join
    while (cycle <= update_cycle) @(negedge clk_core);
    response_delay = response_cycle - write_cycle;
    if (!done) fail({"FLUSH got no response ", phase});

    // one outcome or the other
    if (update && response == RESPONSE_OKAY) note({"FLUSH taken ", phase});
    else if (update) note({"FLUSH refused ", phase});
    position_deferred = 0;
    if (response == RESPONSE_OKAY) begin
      if (update && update_cycle <= write_cycle) fail({"FLUSH answered OKAY during a jump ", phase});
      deferred_positions.delete();
      apply_write(ADDR_CONTROL, COMMAND_FLUSH, 4'hF);
      flush_response_cycle = response_cycle;
    end
    else begin
      if (!update || update_cycle > response_cycle) fail({"FLUSH refused ", phase});
      foreach (deferred_positions[i]) position_apply(deferred_positions[i].pixel, deferred_positions[i].cycle);
      deferred_positions.delete();
    end
    stream_deferred = 0;
    ready_mode = READY_HIGH;

    // the state that follows, and a later command
    if (response == RESPONSE_OKAY) begin
      finish_flush();
      check_quiet_pointers({"after a FLUSH ", phase});
      check_counters();
      start_scan(pixel_add(origin, 1000));
      flush_scan(pixel_add(origin, 1003));
    end
    else begin
      poll_status(STATUS_JUMP, allow(STATUS_RUNNING | STATUS_BUSY | STATUS_JUMP)
                               | allow(STATUS_RUNNING | STATUS_BUSY | STATUS_JUMP | STATUS_EMPTY)
                               | allow(STATUS_RUNNING | STATUS_EMPTY), {"during a jump ", phase});
      wait_quiet();
      check_quiet_pointers({"after a jump ", phase});
      flush_scan(pixel_add(target, 3));
    end
    check_counters();
  endtask

  task automatic test_flush_meets_jump();
    longint response_delay;
    longint ignored;
    bit [1:0] response;
    int refused;
    int taken;
    watchdog_cycles = 600000;
    bring_up(4, 24, 2000);
    flush_meets_jump(20'd100000, 0, 0, response_delay, response);
    note($sformatf("FLUSH answered %0d cycles after the write", response_delay));
    refused = 0;
    taken = 0;
    for (int offset = -4; offset <= response_delay + 2; offset++) begin
      flush_meets_jump(pixel_add(20'd110000, 4096 * (offset + 4)), 1, offset, ignored, response);
      if (response == RESPONSE_OKAY) taken++;
      else refused++;
    end
    note($sformatf("FLUSH met an update in %0d cycles: %0d taken, %0d refused", taken + refused, taken, refused));
    if (taken == 0 || refused == 0) fail("the sweep did not reach both outcomes");
    check_conservation();
  endtask

  // drains over a window of cycles, with the position's lead over the pixel after the last drained
  task automatic drain_window(int cycles, output int drains, output int lead_start, output int lead_end,
                              output int partial_cycles, output int longest_gap);
    longint completed_start;
    longint completed_last;
    longint last_change;
    @(negedge clk_core);
    completed_start = completed_pixels;
    completed_last = completed_pixels;
    last_change = cycle;
    lead_start = pixel_distance(model.position, pixel_add(last_drained_pixel, 1));
    partial_cycles = 0;
    longest_gap = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      if (link_valid != 4'hF) partial_cycles++;
      if (completed_pixels != completed_last) begin
        if (cycle - last_change > longest_gap) longest_gap = int'(cycle - last_change);
        completed_last = completed_pixels;
        last_change = cycle;
      end
    end
    @(negedge clk_core);
    if (cycle - last_change > longest_gap) longest_gap = int'(cycle - last_change);
    drains = int'(completed_pixels - completed_start);
    lead_end = pixel_distance(model.position, pixel_add(last_drained_pixel, 1));
  endtask

  // Four links valid in every cycle with events just ahead of the position, which leads D by 300
  // pixels and moves one pixel every 8 cycles. Latency figures come first.
  task automatic test_full_load();
    int latency;
    bit [19:0] origin;
    int drains;
    int lead_start;
    int lead_end;
    int partial_cycles;
    int longest_gap;
    watchdog_cycles = 200000;
    bring_up(8, 48, 2000);
    origin = 20'd300000;
    start_scan(origin);

    // lone events in both cycle parities, then six on one link
    for (int parity = 0; parity < 2; parity++) begin
      longint at;
      command(COMMAND_CLEAR_COUNTERS);
      @(negedge clk_core);
      at = cycle + 8;
      if ((at - core_release_cycle) % 2 != parity) at++;
      send(0, good_event(0, pixel_add(origin, 5)), at);
      wait_core(60);
      if (handshake_cycle[0] != at) fail($sformatf("test fault: the lone event entered at %0d, not %0d",
                                                  handshake_cycle[0], at));
      read_latency(latency);
      if (parity) $display("FIGURE latency_lone_odd %0d", latency);
      else $display("FIGURE latency_lone_even %0d", latency);
    end
    command(COMMAND_CLEAR_COUNTERS);
    @(negedge clk_core);
    send_events(0, 6, pixel_add(origin, 6), 4, cycle + 8);
    wait_core(80);
    read_latency(latency);
    $display("FIGURE latency_burst_6 %0d", latency);
    command(COMMAND_CLEAR_COUNTERS);

    // full load
    generate_near = 1;
    generate_far = 8;
    generate_depth = 3;
    generating = 1;
    fork
      generator();
    join_none
    set_position(pixel_add(origin, 300));
    stepping = 1;
    fork
      step_loop(8, 1, 1);
    join_none
    wait_core(2000);
    drain_window(20000, drains, lead_start, lead_end, partial_cycles, longest_gap);
    read_latency(latency);
    $display("FIGURE latency_full_load %0d", latency);
    note($sformatf("full link load: %0d drains in 20000 cycles, lead %0d then %0d pixels, at most %0d cycles between two",
                   drains, lead_start, lead_end, longest_gap));
    if (partial_cycles != 0) fail($sformatf("test fault: links not all valid in %0d cycles", partial_cycles));
    if (drains < 2500 - 4) fail($sformatf("%0d drains in 20000 cycles under full link load, expected 2500", drains));
    if (lead_end > lead_start + 4)
      fail($sformatf("the position's lead grew from %0d to %0d pixels under full link load", lead_start, lead_end));
    stepping = 0;
    generating = 0;
    wait_core(20);
    finish_scan(20);
    check_conservation();
  endtask

  // No events, the position 100 pixels beyond D, and every 4 cycles a step of +2 and then -1.
  task automatic test_position_dither();
    bit [19:0] origin;
    int drains;
    int lead_start;
    int lead_end;
    int partial_cycles;
    int longest_gap;
    watchdog_cycles = 100000;
    bring_up(4, 24, 2000);
    origin = 20'd400000;
    start_scan(origin);
    set_position(pixel_add(origin, 100));
    stepping = 1;
    fork
      step_loop(4, 2, -1);
    join_none
    wait_core(200);
    drain_window(2400, drains, lead_start, lead_end, partial_cycles, longest_gap);
    note($sformatf("dithered position: %0d drains in 2400 cycles, lead %0d then %0d pixels, at most %0d cycles between two",
                   drains, lead_start, lead_end, longest_gap));
    if (drains < 300 - 4) fail($sformatf("%0d drains in 2400 cycles with a dithered position, expected 300", drains));
    if (lead_end > lead_start + 4)
      fail($sformatf("the position's lead grew from %0d to %0d pixels while it dithered", lead_start, lead_end));
    stepping = 0;
    wait_core(20);

    // past the pixel that the last step back left due
    step_position(2);
    finish_scan();
    check_conservation();
  endtask

  // A jump to J = D+600 and, delay cycles later, an update to J+700 with 40 events for that pixel.
  // Without the update, an event for J held at link 0 shows when the links open.
  task automatic update_in_jump(bit [19:0] origin, longint delay, output longint open_delay);
    bit [19:0] target;
    bit [19:0] held;
    longint first;
    start_scan(origin);
    command(COMMAND_CLEAR_COUNTERS);
    target = pixel_add(origin, 600);
    held = pixel_add(target, 700);
    @(negedge clk_core);
    first = cycle + 4;
    at_negedge(first - 1);
    set_position_at(target, first);
    if (delay < 0) send(0, good_event(0, target), first + 2);
    else begin
      at_negedge(first + delay - 1);
      set_position_at(held, first + delay);
      for (int i = 0; i < 40; i++) send(i % LINKS, good_event(i % LINKS, held), first + delay + 2 + 20 * i);
    end
    wait_quiet();
    open_delay = handshake_cycle[0] - first;
    if (delay >= 0) begin
      bit [31:0] accepted;
      bit [31:0] dropped;
      read_value(ADDR_ACCEPTED, accepted);
      read_value(ADDR_DROP_PIXEL, dropped);
      note($sformatf("update %0d cycles into a jump: %0d events at the held position added, %0d dropped for range",
                     delay, accepted, dropped));
    end
    check_quiet_pointers($sformatf("after an update %0d cycles into a jump", delay));
    check_counters();
    flush_scan(model.position);
    check_counters();
  endtask

  task automatic test_update_in_jump();
    longint open_delay;
    longint ignored;
    watchdog_cycles = 600000;
    bring_up(4, 24, 2000);
    update_in_jump(20'd200000, -1, open_delay);
    note($sformatf("links open %0d cycles after the jump", open_delay));
    update_in_jump(20'd210000, 20, ignored);
    for (longint delay = open_delay - 8; delay <= open_delay + 3; delay++)
      update_in_jump(pixel_add(20'd220000, 4096 * int'(delay - open_delay + 8)), delay, ignored);
    check_conservation();
  endtask

  // Each test runs in its own process, which keeps every compiled block small.
  string test_names [16] = '{"workload", "drops", "tables", "position", "scans", "burst", "reset_core", "reset_bus",
                             "reset_both", "random", "reset_access", "drain_in_flight", "flush_meets_jump",
                             "full_load", "position_dither", "update_in_jump"};

  function automatic bit known_test(string name);
    foreach (test_names[i])
      if (test_names[i] == name) return 1;
    return 0;
  endfunction

  initial begin : run_first
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      case (test_name)
        "workload": test_workload();
        "drops": test_drops();
        default: ;
      endcase
      if (test_name == "workload" || test_name == "drops") test_finished = 1;
    end
  end

  initial begin : run_second
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      case (test_name)
        "tables": test_tables();
        "position": test_position();
        default: ;
      endcase
      if (test_name == "tables" || test_name == "position") test_finished = 1;
    end
  end

  initial begin : run_third
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      case (test_name)
        "scans": test_scans();
        "burst": test_burst();
        default: ;
      endcase
      if (test_name == "scans" || test_name == "burst") test_finished = 1;
    end
  end

  initial begin : run_resets
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      case (test_name)
        "reset_core": test_reset_core();
        "reset_bus": test_reset_bus();
        "reset_both": test_reset_both();
        "reset_access": test_reset_access();
        default: ;
      endcase
      if (test_name == "reset_core" || test_name == "reset_bus" || test_name == "reset_both"
          || test_name == "reset_access")
        test_finished = 1;
    end
  end

  initial begin : run_random
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      if (test_name == "random") begin
        test_random();
        test_finished = 1;
      end
    end
  end

  initial begin : run_jumps
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      case (test_name)
        "drain_in_flight": test_drain_in_flight();
        "flush_meets_jump": test_flush_meets_jump();
        "update_in_jump": test_update_in_jump();
        default: ;
      endcase
      if (test_name == "drain_in_flight" || test_name == "flush_meets_jump" || test_name == "update_in_jump")
        test_finished = 1;
    end
  end

  initial begin : run_rates
    int seen;
    seen = 0;
    forever begin
      wait (test_serial != seen);
      seen = test_serial;
      case (test_name)
        "full_load": test_full_load();
        "position_dither": test_position_dither();
        default: ;
      endcase
      if (test_name == "full_load" || test_name == "position_dither") test_finished = 1;
    end
  end
