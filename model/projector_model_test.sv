module projector_model_test;
  import projector_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(longint observed, longint expected, string what);
    if (observed != expected) begin
      failures++;
      $display("MISMATCH %s: got %0d expected %0d", what, observed, expected);
    end
  endtask

  task automatic expect_text(string observed, bit empty, string what);
    if ((observed == "") != empty) begin
      failures++;
      $display("MISMATCH %s: '%s'", what, observed);
    end
  endtask

  function automatic projector_model fresh(int revision);
    projector_model model;
    model = new();
    model.revision = revision;
    model.clear_image();
    model.clear_last();
    for (int pad = 0; pad < 8; pad++) model.set_table_word(TABLE_CAL, 0, pad, 0, 32'h0, 4'hF);
    for (int pad = 0; pad < 8; pad++) model.set_table_word(TABLE_CAL, 0, pad, 1, 32'h0, 4'hF);
    for (int channel = 0; channel < 512; channel++)
      for (int m = 0; m < 4; m++) begin
        model.set_table_word(TABLE_MATRIX, m, channel, 0, {16'(4 * m + 1), 16'(4 * m)}, 4'hF);
        model.set_table_word(TABLE_MATRIX, m, channel, 1, {16'(4 * m + 3), 16'(4 * m + 2)}, 4'hF);
      end
    return model;
  endfunction

  initial begin
    projector_model model;
    string error;
    outcome_t outcome;
    int observed [MAX_ELEMENTS];
    drain_record record;

    // calibration
    model = fresh(0);
    model.cal_row[1] = {16'h0, 16'sh7FFF, -16'sd3, 16'd2048};
    expect_equal(model.channel_of(9'd1, 14'd1000), (1000 * 2048 - 768) >>> 16, "base channel");
    model.cal_row[2] = {32'h0, -16'sd1, 16'd0};
    expect_equal(model.channel_of(9'd2, 14'd0), -1, "value -256 gives channel -1");
    model.revision = 1;
    model.cal_row[3] = {16'h0, -16'sd4, 16'd0, 16'd0};
    expect_equal(model.channel_of(9'd3, 14'd3), -1, "floor of -36/2^14 is -1");
    model.cal_row[4] = {16'h0, 16'sd16384, 16'd0, 16'd0};
    expect_equal(model.channel_of(9'd4, 14'd16383), longint'(16383) * 16383 >>> 16, "quad term");
    model.revision = 0;
    expect_equal(model.channel_of(9'd4, 14'd16383), 0, "base ignores the coefficient");

    // extended time
    model = fresh(0);
    model.reference_time = 31'h005F_FFF0;
    expect_equal(model.extend_time(20'h00010), 31'h0060_0010, "timestamp after the wrap");
    expect_equal(model.extend_time(20'hFFF00), 31'h005F_FF00, "timestamp just behind");
    model.reference_time = 0;
    expect_equal(model.extend_time(20'hFFFFF), 31'h7FFF_FFFF, "behind zero wraps the 31 bits");
    model.advance_reference(31'h7FFF_FFFF);
    expect_equal(model.reference_time, 0, "a time behind T leaves T");
    model.advance_reference(31'h0007_FFFF);
    expect_equal(model.reference_time, 31'h0007_FFFF, "a time ahead by 2^19-1 moves T");
    model.idle_advance(2);
    expect_equal(model.reference_time, 31'h0047_FFFF, "idle advance of two wraps");

    // drop order
    model = fresh(0);
    model.start_pixel = 20'd100;
    model.start();
    model.resolve_time = 19'd50;
    model.cal_row[5] = {32'h0, 16'd256, 16'hFFFF};
    outcome = model.process_event(event_word(400, 10, 1, 0, 100), 20'd100, error);
    expect_equal(outcome, OUTCOME_DROP_PAD, "pad before flag");
    outcome = model.process_event(event_word(5, 10, 1, 10, 900), 20'd100, error);
    expect_equal(outcome, OUTCOME_DROP_FLAG, "flag before pixel");
    outcome = model.process_event(event_word(5, 10, 0, 59, 900), 20'd100, error);
    expect_equal(outcome, OUTCOME_DROP_RESOLVE, "flagged event sets the last time");
    outcome = model.process_event(event_word(5, 700, 0, 109, 900), 20'd100, error);
    expect_equal(outcome, OUTCOME_DROP_PIXEL, "pixel before channel");
    outcome = model.process_event(event_word(5, 700, 0, 200, 100), 20'd100, error);
    expect_equal(outcome, OUTCOME_DROP_CHANNEL, "channel 700");
    outcome = model.process_event(event_word(5, 511, 0, 260, 611), 20'd100, error);
    expect_equal(outcome, OUTCOME_ACCEPT, "channel 511 at the window's end");
    outcome = model.process_event(event_word(5, 3, 0, 309, 100), 20'd100, error);
    expect_equal(outcome, OUTCOME_DROP_RESOLVE, "age 49 below 50");
    outcome = model.process_event(event_word(5, 3, 0, 359, 100), 20'd100, error);
    expect_equal(outcome, OUTCOME_ACCEPT, "age 50 not below 50");
    expect_equal(model.last_row[400], 0, "pad 400 leaves its row");
    expect_equal(model.last_row[5], {11'h0, 1'b1, 20'd359}, "row holds the extended time");
    expect_text(model.check_counter(ADDR_ACCEPTED, 2), 1, "ACCEPTED 2");
    expect_text(model.check_counter(ADDR_DROP_RESOLVE, 1), 0, "DROP_RESOLVE 1 is wrong");
    expect_equal(model.events_counted(), 8, "every event counted once");

    // saturation
    model.image_sum[100 % 512][0] = 32'sh7FFF_FFFE;
    model.image_sum[100 % 512][1] = -32'sh7FFF_FFFF;
    model.matrix_row[0][2] = {16'sd5, 16'sd5, -16'sd9, 16'sd7};
    outcome = model.process_event(event_word(5, 2, 0, 500, 100), 20'd100, error);
    expect_equal(model.image_sum[100][0], 32'sh7FFF_FFFF, "saturates high");
    expect_equal(model.image_sum[100][1], -64'sd2147483648, "saturates low");

    // window classes
    expect_equal(model.classify_pixel(20'd104, 20'd104), OUTCOME_ACCEPT, "at R_hi");
    expect_equal(model.classify_pixel(20'd611, 20'd104), OUTCOME_ACCEPT, "at R_lo+511");
    expect_equal(model.classify_pixel(20'd612, 20'd104), OUTCOME_EITHER_PIXEL, "beyond R_lo+511");
    expect_equal(model.classify_pixel(20'd615, 20'd104), OUTCOME_EITHER_PIXEL, "at R_hi+511");
    expect_equal(model.classify_pixel(20'd616, 20'd104), OUTCOME_DROP_PIXEL, "beyond R_hi+511");
    expect_equal(model.classify_pixel(20'd102, 20'd104), OUTCOME_EITHER_PIXEL, "passed, not drained");
    expect_equal(model.classify_pixel(20'd99, 20'd104), OUTCOME_DROP_PIXEL, "behind R_lo");

    // free events at a drain
    model = fresh(0);
    model.start_pixel = 20'hFFFFE;
    model.start();
    model.cal_row[6] = {32'h0, 16'd256, 16'hFFFF};
    outcome = model.process_event(event_word(6, 9, 0, 1, 20'hFFFFE), 20'hFFFFE, error);
    expect_equal(model.position_update(20'h00001), POSITION_STEP, "step across the pixel wrap");
    expect_equal(model.due.size(), 3, "three pixels due across the wrap");
    outcome = model.process_event(event_word(6, 10, 0, 2, 20'hFFFFE), 20'h00001, error);
    expect_equal(outcome, OUTCOME_EITHER_PIXEL, "event after the pass is free");
    record = model.front_drain();
    expect_equal(record.pixel, 20'hFFFFE, "first due pixel");
    expect_equal(record.options.size(), 1, "one free event on it");
    foreach (observed[e]) observed[e] = e;
    expect_text(model.finish_drain(observed), 1, "sums with the first event only");
    expect_text(model.check_counter(ADDR_DROP_PIXEL, 1), 1, "free event resolved as dropped");
    foreach (observed[e]) observed[e] = 0;
    observed[0] = 1;
    expect_text(model.finish_drain(observed), 0, "a wrong sum is reported");
    expect_equal(model.retire, 20'h00000, "R follows the drains across the wrap");

    // jump
    model = fresh(0);
    model.start_pixel = 20'd1000;
    model.start();
    expect_equal(model.position_update(20'd1511), POSITION_STEP, "lead of 511 is a step");
    model.due.delete();
    model.schedule_next = 20'd1000;
    model.position = 20'd1000;
    expect_equal(model.position_update(20'd1512), POSITION_JUMP, "lead of 512 is a jump");
    expect_equal(model.due.size(), 512, "a jump drains 512 pixels");
    expect_equal(model.due[511].pixel, 20'd1511, "up to R+511");
    expect_equal(model.position_update(20'd1520), POSITION_DURING_JUMP, "update during a jump");
    model.jump_snapshot();
    model.jump_end();
    expect_equal(model.retire, 20'd1512, "jump ends at its own P");
    expect_equal(model.due.size(), 520, "pixels behind the later P follow");

    // jump with drains in flight
    model = fresh(0);
    model.start_pixel = 20'd2000;
    model.start();
    expect_equal(model.position_update(20'd2003), POSITION_STEP, "three pixels passed");
    record = model.front_drain();
    foreach (observed[e]) observed[e] = 0;
    expect_text(model.finish_drain(observed), 1, "pixel 2000 drained");
    expect_equal(model.drain_low(), 2001, "D from the first pixel not seen");
    expect_equal(model.position_update(20'd2514), POSITION_AMBIGUOUS, "a jump for only some drains in flight");
    model.position = 20'd2003;
    expect_equal(model.position_update(20'd2563), POSITION_JUMP, "a jump for every drain in flight");
    expect_equal(model.due.size(), 514, "two pixels due and 512 more");
    expect_equal(model.due[511].pixel, 20'd2512, "up to D+511 for the lowest D");
    expect_equal(model.due[511].optional, 0, "the lowest D's window is drained");
    expect_equal(model.due[512].optional, 1, "beyond it optional");
    expect_equal(model.due[513].pixel, 20'd2514, "up to D+511 for the highest D");
    model.cal_row[7] = {32'h0, 16'd256, 16'hFFFF};
    outcome = model.process_event(event_word(7, 9, 0, 1, 2513), 20'd2003, error);
    expect_equal(outcome, OUTCOME_EITHER_PIXEL, "an event on an optional pixel is free");
    model.jump_snapshot();
    for (int i = 0; i < 512; i++) begin
      record = model.front_drain_for(model.due[0].pixel);
      void'(model.finish_drain(observed));
    end
    record = model.front_drain_for(20'd2563);
    expect_equal(record == null, 1, "optional drains end at another pixel");
    expect_text(model.check_counter(ADDR_DROP_PIXEL, 1), 1, "the free event was dropped");
    expect_equal(model.jump_end(), 0, "no jump follows");
    expect_equal(model.retire, 20'd2563, "the jump ends at its own P");

    // jump that starts another
    model = fresh(0);
    model.start_pixel = 20'd3000;
    model.start();
    expect_equal(model.position_update(20'd3600), POSITION_JUMP, "jump of 600");
    expect_equal(model.position_update(20'd4300), POSITION_DURING_JUMP, "update 700 beyond it");
    model.jump_snapshot();
    model.due.delete();
    expect_equal(model.jump_end(), 1, "the held position starts another jump");
    expect_equal(model.jumping, 1, "links stay closed");
    expect_equal(model.due.size(), 512, "the new window is drained");
    expect_equal(model.due[0].pixel, 20'd3600, "from the first jump's P");
    expect_equal(model.retire, 20'd3600, "R at the first jump's P meanwhile");
    model.jump_snapshot();
    model.due.delete();
    expect_equal(model.jump_end(), 0, "the second jump ends");
    expect_equal(model.retire, 20'd4300, "R at the held position");
    expect_equal(model.schedule_next, 20'd4300, "D at the held position");

    // flush with drains in flight
    model = fresh(0);
    model.start_pixel = 20'd100;
    model.start();
    void'(model.position_update(20'd103));
    record = model.front_drain();
    foreach (observed[e]) observed[e] = 0;
    void'(model.finish_drain(observed));
    model.flush_pixel = 20'd900;
    model.flush_start();
    expect_equal(model.due.size(), 514, "two due, 510 to D+511 and two optional");
    expect_equal(model.due[512].pixel, 20'd613, "pixel 613 after D+511");
    expect_equal(model.due[512].optional, 1, "pixel 613 optional");
    expect_equal(model.due[511].taken, 0, "a flush takes no drain early");
    for (int i = 0; i < 512; i++) begin
      record = model.front_drain_for(model.due[0].pixel);
      void'(model.finish_drain(observed));
    end
    record = model.front_drain_for(20'd613);
    void'(model.finish_drain(observed));
    model.flush_end();
    expect_equal(model.retire, 20'd614, "R after the flush's last pixel");
    expect_equal(model.schedule_next, 20'd614, "D after the flush's last pixel");

    // flush range
    model = fresh(0);
    model.start_pixel = 20'd50;
    model.start();
    model.flush_pixel = 20'd52;
    model.flush_start();
    expect_equal(model.due.size(), 3, "flush of three pixels");
    model = fresh(0);
    model.start_pixel = 20'd50;
    model.start();
    model.flush_pixel = 20'd49;
    model.flush_start();
    expect_equal(model.due.size(), 0, "flush behind D drains nothing");
    model.flush_pixel = 20'd5000;
    model.flushing = 0;
    model.flush_start();
    expect_equal(model.due.size(), 512, "flush stops at the window's end");

    // host rules
    model = fresh(0);
    expect_equal(model.decode(16'h2804, observed[0], observed[1], observed[2]), TABLE_NONE, "gap after u_last");
    expect_equal(model.decode(16'h0028, observed[0], observed[1], observed[2]), TABLE_NONE, "register gap");
    expect_equal(model.decode(16'hF00C, observed[0], observed[1], observed[2]), TABLE_IMAGE, "image macro 7");
    expect_equal(observed[0] * 1000 + observed[1] * 10 + observed[2], 7011, "macro 7 row 1 word 1");
    model.elements = 12;
    expect_equal(model.decode(16'hE000, observed[0], observed[1], observed[2]), TABLE_NONE, "image macro 6 of 6");
    expect_equal(model.decode(16'h7000, observed[0], observed[1], observed[2]), TABLE_NONE, "matrix macro 3 of 3");
    model.write_register(ADDR_RESOLVE_TIME, 32'hFFFF_FFFF, 4'b0101);
    expect_equal(model.resolve_time, 19'h7_00FF, "strobes and field width");
    expect_equal(model.command_allowed(5'(COMMAND_START | COMMAND_CLEAR_COUNTERS), 0), 0, "START not alone");
    expect_equal(model.command_allowed(5'(COMMAND_START), 1), 0, "START during a clear");
    expect_equal(model.command_allowed(5'(COMMAND_FLUSH), 0), 0, "FLUSH while stopped");
    expect_equal(model.command_allowed(5'(COMMAND_CLEAR_IMAGE | COMMAND_CLEAR_LAST | COMMAND_CLEAR_COUNTERS), 0), 1,
                 "clears together");
    expect_equal(model.command_allowed(5'(COMMAND_CLEAR_IMAGE), 1), 0, "a clear during a clear");
    expect_equal(model.commands_of(32'h1, 4'b1110), 0, "commands need byte 0");
    model.start();
    expect_equal(model.command_allowed(5'(COMMAND_FLUSH | COMMAND_CLEAR_COUNTERS), 0), 1, "FLUSH with counters");
    expect_equal(model.command_allowed(5'(COMMAND_FLUSH | COMMAND_CLEAR_IMAGE), 0), 0, "FLUSH with a clear");
    expect_equal(model.command_allowed(5'(COMMAND_CLEAR_LAST), 0), 0, "clear while running");

    // uncertain write
    model = fresh(0);
    model.host_write_uncertain(16'h1008, 32'hABCD_0000, 4'b1100);
    expect_text(model.check_read(16'h1008, 32'h1234_0000), 0, "neither value");
    expect_text(model.check_read(16'h1008, 32'hABCD_0000), 1, "the new value");
    expect_text(model.check_read(16'h1008, 32'h0000_0000), 0, "resolved to the new value");

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL: %0d mismatches", failures);
    $finish;
  end

endmodule
