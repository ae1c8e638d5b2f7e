module image_ctrl #(
  parameter int NUM_ELEMENTS = 16
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // settings and commands
  input  logic [19:0]                start_pixel,
  input  logic [19:0]                flush_pixel,
  input  logic                       cmd_start,
  input  logic                       cmd_flush,

  // scan position
  input  logic                       pos_valid,
  input  logic [19:0]                pos_pixel,

  // links
  output logic                       link_open,
  input  logic                       links_empty,
  input  logic [15:0]                accept_counts,
  input  logic [3:0]                 fifo_pop,

  // merge
  output logic [19:0]                drain_pointer,
  output logic                       drain_request,
  input  logic                       drain_issue,
  output logic                       flush_clear,
  input  logic                       image_clear_busy,
  input  logic [7:0]                 cycle,

  // range check
  output logic [19:0]                retire_pointer,
  input  logic                       range_drain,

  // slot after the checks
  input  dap_pkg::slot_kind_t        checked_kind,
  input  logic                       checked_accept,
  input  logic [19:0]                checked_pixel,
  input  logic [7:0]                 checked_stamp,

  // host table access
  input  dap_pkg::table_t            host_table,
  input  logic [2:0]                 host_macro,
  input  logic [7:0]                 host_byte_mask,
  output logic                       host_rvalid,
  output logic [63:0]                host_rdata,

  // image macros
  output logic [8:0]                 image_addr,
  output logic [(NUM_ELEMENTS+1)/2-1:0] image_enable,
  output logic [(NUM_ELEMENTS+1)/2-1:0] image_write,
  output logic [63:0]                image_wmask,

  // lanes
  output logic                       lane_add,
  output logic                       lane_zero,
  output logic [(NUM_ELEMENTS+1)/2-1:0] lane_host,
  output logic                       lane_forward,
  output logic                       lane_drain,
  input  logic [(NUM_ELEMENTS+1)/2*64-1:0] lane_read_data,

  // drain stream
  output logic                       drain_load,
  output logic [19:0]                drain_pixel,

  // latency and status
  output logic                       lat_valid,
  output logic [7:0]                 lat_cycles,
  output logic                       st_running,
  output logic                       st_jump,
  output logic                       st_flushing,
  output logic [19:0]                st_position,
  output logic [19:0]                st_retire,
  output logic [19:0]                st_drain,
  output logic                       events_in_flight
);

  import dap_pkg::*;

  localparam int LANES = (NUM_ELEMENTS + 1) / 2;
  localparam logic [4:0] WAIT_DONE = 5'(DRAIN_WAIT);

  // edges from the merge register to s7, one more with the quadratic stage
  localparam int SLOT_TO_S7 = (REVISION == 0) ? 5 : 6;

  // a record of one forward move of the position
  typedef struct packed {
    logic        valid;
    logic [19:0] position;
    logic [4:0]  age;
    logic [15:0] snapshot;
    logic [3:0]  caught;
  } passing_t;

  logic        running;
  logic        jump;
  logic        flushing;
  logic        flush_clearing;
  logic [19:0] position;
  logic [19:0] retire;
  logic [19:0] drain;
  logic [19:0] jump_target;
  logic [19:0] jump_end;
  logic [19:0] flush_end;
  logic        start_take;
  logic        flush_take;
  logic        pos_take;
  logic [19:0] pos_ahead;
  logic [19:0] pos_step;
  logic        jump_detect;
  logic        jump_finish;
  logic        jump_ending;
  logic        jump_chain;
  logic        jump_open;
  logic [19:0] held_ahead;
  logic        jump_reloaded;
  logic        pos_moved;
  logic        pos_forward;
  logic [19:0] drain_next;
  logic [19:0] flush_last;
  logic [19:0] flush_ahead;
  logic [19:0] flush_span;
  logic [15:0] issued_counts;
  logic [3:0]  new_caught;
  logic        record_event;
  logic        record_reset;
  logic        record_back;
  logic        promote;
  logic        normal_ready;
  logic        jump_ready;
  logic        flush_ready;
  logic        normal_wanted;
  logic        special_wanted;
  passing_t    record_a;
  passing_t    record_b;
  passing_t    record_c;
  passing_t    aged_a;
  passing_t    aged_b;
  passing_t    aged_c;
  passing_t    fresh;
  passing_t    record_a_next;
  passing_t    record_b_next;
  passing_t    record_c_next;
  logic        position_load;
  logic        pointer_load;
  logic        record_load;
  logic        position_clock;
  logic        pointer_clock;
  logic        record_clock;

  function automatic logic beyond(input logic [19:0] ahead, input logic [19:0] pixel);
    logic [19:0] distance;
    distance = ahead - pixel;
    return !distance[19] && distance != '0;
  endfunction

  function automatic passing_t age_record(input passing_t record, input logic [15:0] issued);
    passing_t result;
    result = record;
    if (record.age != WAIT_DONE) begin
      result.age = record.age + 1'b1;
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (issued[l*4 +: 4] == record.snapshot[l*4 +: 4]) begin
        result.caught[l] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic waited(input passing_t record);
    return (record.age == WAIT_DONE) & (&record.caught);
  endfunction

  function automatic passing_t held_back(input passing_t record, input logic [19:0] limit);
    passing_t result;
    result = record;
    if (beyond(record.position, limit)) begin
      result.position = limit;
    end
    return result;
  endfunction

  // commands
  assign start_take = cmd_start & ~running;
  assign flush_take = cmd_flush & running & ~jump & ~flushing;

  // the window is judged from the drain pointer as it stands after this cycle's issue, because R lags it by
  // the drains in flight and no normal drain issues after a jump or flush is taken
  assign drain_next = drain + {19'd0, drain_issue};

  // position updates, ignored in the cycle a flush is taken
  assign pos_take = pos_valid & running & ~flushing & ~flush_take;
  assign pos_ahead = pos_pixel - drain_next;
  assign pos_step = pos_pixel - position;

  // a jump's last drain loads the new window, and in the next cycle, with the links still closed, the jump
  // ends or goes on to the position held by then when that is a jump away from the window. An update in
  // that cycle is judged as after the jump, so the held position is taken from registers only
  assign jump_finish = jump & ~jump_reloaded & links_empty & (retire == jump_end) & (drain == jump_end);
  assign jump_ending = jump & jump_reloaded;
  assign held_ahead = position - drain;
  assign jump_chain = jump_ending & (held_ahead >= 20'd512) & (held_ahead < 20'h8_0000);
  assign jump_open = ~jump | (jump_ending & ~jump_chain);
  assign jump_detect = pos_take & jump_open & (pos_ahead >= 20'd512) & (pos_ahead < 20'h8_0000);

  // flush range
  assign flush_ahead = flush_pixel - drain_next;
  assign flush_span = flush_ahead;
  assign flush_last = (flush_span < 20'd512) ? flush_pixel : drain_next + 20'd511;

  // the image clear follows the last drain of the flush
  assign flush_clear = flushing & ~flush_clearing & links_empty & ~beyond(flush_end, drain);

  // scan state
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      jump <= 1'b0;
      flushing <= 1'b0;
      flush_clearing <= 1'b0;
      jump_reloaded <= 1'b0;
      pos_moved <= 1'b0;
      pos_forward <= 1'b0;
    end else begin
      jump_reloaded <= jump_finish;
      pos_moved <= pos_take & (pos_step != '0);
      pos_forward <= ~pos_step[19];

      if (start_take) begin
        running <= 1'b1;
      end else if (flush_clearing && !image_clear_busy) begin
        running <= 1'b0;
        flushing <= 1'b0;
        flush_clearing <= 1'b0;
      end

      if (flush_take) begin
        flushing <= 1'b1;
      end

      if (flush_clear) begin
        flush_clearing <= 1'b1;
      end

      if (jump_detect || jump_chain) begin
        jump <= 1'b1;
      end else if (jump_ending) begin
        jump <= 1'b0;
      end
    end
  end

  // position and scan limits
  // gates of registers with a reset stay open while it is asserted, since a reset held low from
  // power-up has no falling edge and acts in simulation only on a clock edge
  assign position_load = ~rst_n | cmd_start | pos_take | flush_take | jump_reloaded;

  clock_gate u_position_gate (
    .clk     (clk_core),
    .enable  (position_load),
    .scan_en (scan_en),
    .gclk    (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      jump_target <= '0;
      jump_end <= '0;
      flush_end <= '0;
      position <= '0;
    end else begin
      if (flush_take) begin
        if (flush_ahead >= 20'h8_0000) begin
          flush_end <= drain_next;
        end else begin
          flush_end <= flush_last + 1'b1;
        end
      end

      if (jump_detect) begin
        jump_target <= pos_pixel;
      end else if (jump_chain) begin
        jump_target <= position;
      end

      if (jump_detect || jump_chain) begin
        jump_end <= drain_next + 20'd512;
      end

      if (start_take) begin
        position <= start_pixel;
      end else if (pos_take) begin
        position <= pos_pixel;
      end
    end
  end

  // drain and retire pointers, where a jump ends only while jump is set
  assign pointer_load = ~rst_n | cmd_start | jump | drain_issue | range_drain;

  clock_gate u_pointer_gate (
    .clk     (clk_core),
    .enable  (pointer_load),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      retire <= '0;
      drain <= '0;
    end else begin
      if (start_take) begin
        drain <= start_pixel;
      end else if (jump_finish) begin
        drain <= jump_target;
      end else if (drain_issue) begin
        drain <= drain + 1'b1;
      end

      if (start_take) begin
        retire <= start_pixel;
      end else if (jump_finish) begin
        retire <= jump_target;
      end else if (range_drain) begin
        retire <= retire + 1'b1;
      end
    end
  end

  // events issued per link, to compare with the links' accept counts
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issued_counts <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (fifo_pop[l]) begin
          issued_counts[l*4 +: 4] <= issued_counts[l*4 +: 4] + 1'b1;
        end
      end
    end
  end

  // records of forward moves, oldest first: A is the latest whose wait is over or the oldest still waiting,
  // C the latest move. A record claims that the position passed every pixel below its own at or before
  // its moment, so a waited B supersedes A, and a backward move pulls every record back to the position.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      new_caught[l] = issued_counts[l*4 +: 4] == accept_counts[l*4 +: 4];
    end
  end

  assign fresh = '{valid: beyond(position, drain), position: position, age: 5'd0,
                   snapshot: accept_counts, caught: new_caught};

  assign record_event = (pos_moved & running & ~jump & ~flushing) | jump_reloaded;
  assign record_reset = jump_reloaded;
  assign record_back = ~pos_forward & ~jump_reloaded;
  assign promote = (record_a.valid & ~beyond(record_a.position, drain)) | (record_b.valid & waited(record_b));

  assign aged_a = age_record(record_a, issued_counts);
  assign aged_b = age_record(record_b, issued_counts);
  assign aged_c = age_record(record_c, issued_counts);

  always_comb begin
    record_a_next = aged_a;
    record_b_next = aged_b;
    record_c_next = aged_c;

    if (promote) begin
      record_a_next = aged_b;
      record_b_next = aged_c;
      record_c_next.valid = 1'b0;
    end

    if (record_event) begin
      if (record_reset) begin
        record_a_next = fresh;
        record_b_next.valid = 1'b0;
        record_c_next.valid = 1'b0;
      end else if (record_back) begin
        record_a_next = held_back(record_a_next, position);
        record_b_next = held_back(record_b_next, position);
        record_c_next = held_back(record_c_next, position);
      end else if (!record_a_next.valid) begin
        record_a_next = fresh;
      end else if (!record_b_next.valid) begin
        record_b_next = fresh;
      end else begin
        record_c_next = fresh;
      end
    end

    if (start_take) begin
      record_a_next.valid = 1'b0;
      record_b_next.valid = 1'b0;
      record_c_next.valid = 1'b0;
    end
  end

  // a record changes only by an event, a start, a promotion, or while it ages or waits for a link
  assign record_load = ~rst_n | record_event | cmd_start | promote
                     | ~waited(record_a) | ~waited(record_b) | ~waited(record_c);

  clock_gate u_record_gate (
    .clk     (clk_core),
    .enable  (record_load),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_a <= '0;
      record_b <= '0;
      record_c <= '0;
    end else begin
      record_a <= record_a_next;
      record_b <= record_b_next;
      record_c <= record_c_next;
    end
  end

  // drain requests, where a normal request registered in the cycle a jump or flush is taken is dropped
  assign normal_ready = running & ~jump & ~flushing & record_a.valid & beyond(record_a.position, drain)
                      & beyond(position, drain) & waited(record_a);
  assign jump_ready = jump & links_empty & beyond(jump_end, drain);
  assign flush_ready = flushing & ~flush_clearing & links_empty & beyond(flush_end, drain);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      normal_wanted <= 1'b0;
      special_wanted <= 1'b0;
    end else begin
      normal_wanted <= normal_ready;
      special_wanted <= jump_ready | flush_ready;
    end
  end

  assign drain_request = (normal_wanted & ~jump & ~flushing) | special_wanted;

  assign link_open = running & ~jump & ~flushing;
  assign drain_pointer = drain;
  assign retire_pointer = retire;

  // image slot pipeline
  logic       s7_read_all;
  logic       s7_host_read;
  logic       s7_write_all;
  logic       s7_host_write;
  logic       s7_add;
  logic       s7_zero;
  logic       s7_drain;
  logic [19:0] s7_pixel;
  logic [7:0] s7_stamp;
  logic       s8_write_all;
  logic       s8_host_write;
  logic       s8_host_read;
  logic       s8_add;
  logic       s8_zero;
  logic       s8_drain;
  logic [19:0] s8_pixel;
  logic [7:0] s8_stamp;
  logic       s9_write_all;
  logic       s9_host_write;
  logic       s9_host_read;
  logic       s9_add;
  logic       s9_zero;
  logic       s9_drain;
  logic [19:0] s9_pixel;
  logic [7:0] s9_stamp;
  logic       s10_write_all;
  logic       s10_host_write;
  logic       s10_host_read;
  logic       s10_add;
  logic       s10_drain;
  logic [19:0] s10_pixel;
  logic [7:0] s10_stamp;
  logic       s11_write_all;
  logic       s11_add;
  logic [8:0] s11_row;
  logic [7:0] s11_stamp;
  logic       host_image;
  logic [LANES-1:0] host_lane;
  logic [7:0] byte_mask;
  logic [63:0] host_lane_data;
  logic       stage_odd_load;
  logic       stage_even_load;
  logic       stage_odd_clock;
  logic       stage_even_clock;
  logic       drain_pixel_clock;
  logic       host_read_clock;
  logic       read_forwarded;

  assign host_image = host_table == TABLE_IMAGE;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      host_lane[k] = host_macro == 3'(k);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s7_read_all <= 1'b0;
      s7_host_read <= 1'b0;
      s7_write_all <= 1'b0;
      s7_host_write <= 1'b0;
      s7_add <= 1'b0;
      s7_zero <= 1'b0;
      s7_drain <= 1'b0;
      s8_write_all <= 1'b0;
      s8_host_write <= 1'b0;
      s8_host_read <= 1'b0;
      s8_add <= 1'b0;
      s8_zero <= 1'b0;
      s8_drain <= 1'b0;
      s9_write_all <= 1'b0;
      s9_host_write <= 1'b0;
      s9_host_read <= 1'b0;
      s9_add <= 1'b0;
      s9_zero <= 1'b0;
      s9_drain <= 1'b0;
      s10_write_all <= 1'b0;
      s10_host_write <= 1'b0;
      s10_host_read <= 1'b0;
      s10_add <= 1'b0;
      s10_drain <= 1'b0;
      s11_write_all <= 1'b0;
      s11_add <= 1'b0;
    end else begin
      s7_read_all <= checked_accept | (checked_kind == SLOT_DRAIN);
      s7_host_read <= (checked_kind == SLOT_HOST_READ) & host_image;
      s7_write_all <= checked_accept | (checked_kind == SLOT_DRAIN) | (checked_kind == SLOT_CLEAR_IMAGE);
      s7_host_write <= (checked_kind == SLOT_HOST_WRITE) & host_image;
      s7_add <= checked_accept;
      s7_zero <= (checked_kind == SLOT_DRAIN) | (checked_kind == SLOT_CLEAR_IMAGE);
      s7_drain <= checked_kind == SLOT_DRAIN;

      s8_write_all <= s7_write_all;
      s8_host_write <= s7_host_write;
      s8_host_read <= s7_host_read;
      s8_add <= s7_add;
      s8_zero <= s7_zero;
      s8_drain <= s7_drain;

      s9_write_all <= s8_write_all;
      s9_host_write <= s8_host_write;
      s9_host_read <= s8_host_read;
      s9_add <= s8_add;
      s9_zero <= s8_zero;
      s9_drain <= s8_drain;

      s10_write_all <= s9_write_all;
      s10_host_write <= s9_host_write;
      s10_host_read <= s9_host_read;
      s10_add <= s9_add;
      s10_drain <= s9_drain;

      s11_write_all <= s10_write_all;
      s11_add <= s10_add;
    end
  end

  // the merge loads a slot's pixel and stamp only on edges where cycle[0] is 1, so the stage N edges
  // after it can change only when cycle[0] was 1 N edges earlier. Within N edges of a reset or a wrap
  // of the cycle count that is not known, and the stage loads on every edge.
  assign stage_odd_load = (cycle < 8'(SLOT_TO_S7 + 4)) | (cycle[0] ^ 1'(SLOT_TO_S7 % 2));
  assign stage_even_load = (cycle < 8'(SLOT_TO_S7 + 3)) | (cycle[0] ^ 1'((SLOT_TO_S7 + 1) % 2));

  clock_gate u_stage_odd_gate (
    .clk     (clk_core),
    .enable  (stage_odd_load),
    .scan_en (scan_en),
    .gclk    (stage_odd_clock)
  );

  clock_gate u_stage_even_gate (
    .clk     (clk_core),
    .enable  (stage_even_load),
    .scan_en (scan_en),
    .gclk    (stage_even_clock)
  );

  always_ff @(posedge stage_odd_clock) begin
    s7_pixel <= checked_pixel;
    s7_stamp <= checked_stamp;
    s9_pixel <= s8_pixel;
    s9_stamp <= s8_stamp;
    s11_row <= s10_pixel[8:0];
    s11_stamp <= s10_stamp;
  end

  always_ff @(posedge stage_even_clock) begin
    s8_pixel <= s7_pixel;
    s8_stamp <= s7_stamp;
    s10_pixel <= s9_pixel;
    s10_stamp <= s9_stamp;
  end

  // a slot that the lane will forward to (lane_forward two cycles early) skips its read, because neither
  // the sum nor the drain capture uses the macro output then; host reads always read
  assign read_forwarded = s9_write_all & (s9_pixel[8:0] == s7_pixel[8:0]);

  // image macro controls, reads on odd edges and writes on even edges
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      image_enable <= '0;
      image_write <= '0;
      byte_mask <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        image_enable[k] <= (s7_read_all & ~read_forwarded) | (s7_host_read & host_lane[k]) | s10_write_all
                         | (s10_host_write & host_lane[k]);
        image_write[k] <= s10_write_all | (s10_host_write & host_lane[k]);
      end
      byte_mask <= s10_host_write ? host_byte_mask : 8'hff;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s7_read_all || s7_host_read) begin
      image_addr <= s7_pixel[8:0];
    end else begin
      image_addr <= s10_pixel[8:0];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign image_wmask[b*8 +: 8] = {8{byte_mask[b]}};
  end

  // lane controls, registered in the lanes
  assign lane_add = s9_add;
  assign lane_zero = s9_zero;

  // only a full-row write of the previous slot is forwarded
  assign lane_forward = s11_write_all & (s11_row == s9_pixel[8:0]);
  assign lane_drain = s9_drain;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_host
    assign lane_host[k] = s9_host_write & host_lane[k];
  end

  // drained pixel
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drain_load <= 1'b0;
    end else begin
      drain_load <= s10_drain;
    end
  end

  clock_gate u_drain_pixel_gate (
    .clk     (clk_core),
    .enable  (~rst_n | s10_drain),
    .scan_en (scan_en),
    .gclk    (drain_pixel_clock)
  );

  always_ff @(posedge drain_pixel_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_pixel <= '0;
    end else begin
      drain_pixel <= s10_pixel;
    end
  end

  // host image read
  always_comb begin
    host_lane_data = '0;
    for (int k = 0; k < LANES; k++) begin
      if (host_lane[k]) begin
        host_lane_data = lane_read_data[k*64 +: 64];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      host_rvalid <= 1'b0;
    end else begin
      host_rvalid <= s10_host_read;
    end
  end

  // the data is zero again one edge after the read, and then holds
  clock_gate u_host_read_gate (
    .clk     (clk_core),
    .enable  (~rst_n | s10_host_read | host_rvalid),
    .scan_en (scan_en),
    .gclk    (host_read_clock)
  );

  always_ff @(posedge host_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else begin
      host_rdata <= s10_host_read ? host_lane_data : '0;
    end
  end

  // latency at the image write
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_cycles <= '0;
    end else begin
      lat_valid <= s11_add;
      lat_cycles <= cycle - s11_stamp;
    end
  end

  // status
  assign st_running = running;
  assign st_jump = jump;
  assign st_flushing = flushing;
  assign st_position = position;
  assign st_retire = retire;
  assign st_drain = drain;
  assign events_in_flight = s7_add | s8_add | s9_add | s10_add | s11_add;

endmodule
