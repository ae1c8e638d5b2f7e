module calib (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // settings
  input  logic [18:0]          resolve_time,
  input  logic [23:0]          idle_limit,

  // merge register
  input  logic                 slot_load,
  input  dap_pkg::slot_kind_t  slot_kind,
  input  logic                 slot_scrub,
  input  logic                 slot_cal_enable,
  input  logic                 slot_cal_write,
  input  logic                 slot_last_read,
  input  logic [8:0]           slot_row,
  input  logic [13:0]          slot_energy,
  input  logic                 slot_pileup,
  input  logic [19:0]          slot_time,
  input  logic [19:0]          slot_pixel,
  input  logic [7:0]           slot_stamp,
  input  dap_pkg::table_t      host_table,
  input  logic [7:0]           host_byte_mask,
  input  logic [31:0]          host_wdata,

  // calibration table
  output logic                 cal_enable,
  output logic                 cal_write,
  output logic [8:0]           cal_addr,
  output logic [63:0]          cal_wdata,
  output logic [63:0]          cal_wmask,
  input  logic [63:0]          cal_rdata,

  // last-time table
  output logic                 last_enable,
  output logic                 last_write,
  output logic [8:0]           last_addr,
  output logic [31:0]          last_wdata,
  output logic [31:0]          last_wmask,
  input  logic [31:0]          last_rdata,

  // range check
  input  logic [19:0]          retire_pointer,
  output logic                 range_drain,

  // slot after the checks
  output dap_pkg::slot_kind_t  checked_kind,
  output logic                 checked_accept,
  output logic [8:0]           checked_channel,
  output logic [19:0]          checked_pixel,
  output logic [7:0]           checked_stamp,
  output logic                 checked_matrix_host,
  output logic                 checked_matrix_write,

  // counters
  output logic                 cnt_accepted,
  output logic                 cnt_drop_flag,
  output logic                 cnt_drop_resolve,
  output logic                 cnt_drop_pad,
  output logic                 cnt_drop_channel,
  output logic                 cnt_drop_pixel,

  // host table read
  output logic                 host_rvalid,
  output logic [63:0]          host_rdata,

  output logic                 events_in_flight
);

  import dap_pkg::*;

  localparam logic [30:0] IDLE_ADVANCE = 31'h0020_0000;
  localparam logic [31:0] VALID_MASK = 32'h0010_0000;

  logic [30:0] reference;
  logic [23:0] idle_count;
  logic [19:0] time_delta;
  logic [30:0] time_ext;
  logic        slot_event;
  logic        pad_ok;
  logic        host_last_write;
  logic [31:0] host_last_mask;
  logic        scrub_clear;
  logic        writeback;
  logic [8:0]  writeback_row;
  logic        pending;
  logic [8:0]  pending_row;
  logic        write_next;
  logic [8:0]  waddr_next;
  logic [31:0] wdata_next;
  logic [31:0] wmask_next;
  logic        last_write_q;
  logic [8:0]  last_waddr_q;
  logic [31:0] last_wdata_q;
  logic [31:0] last_wmask_q;
  logic [23:0] idle_next;
  logic        idle_expired;
  logic        idle_advance;
  logic        advanced;
  logic        data_write;
  logic        data_write_q;
  logic        mask_write;
  logic        mask_write_q;
  logic        slot_loaded;
  logic        s3_load;
  logic        s4_load;
  logic        s5_load;
  logic        checked_load;
  logic        cal_read_q;
  logic        reference_clock;
  logic        s3_clock;
  logic        s4_clock;
  logic        s5_clock;
  logic        checked_clock;
  logic        cal_clock;
  logic        data_clock;
  logic        mask_clock;
  logic        host_clock;

  slot_kind_t  s3_kind;
  logic        s3_pad_ok;
  logic        s3_pileup;
  logic [13:0] s3_energy;
  logic [19:0] s3_pixel;
  logic [7:0]  s3_stamp;
  logic [30:0] s3_time;
  logic        s3_scrub;
  logic [8:0]  s3_row;
  logic        s3_read_cal;
  logic        s3_read_last;

  slot_kind_t  s4_kind;
  logic        s4_pad_ok;
  logic        s4_pileup;
  logic [13:0] s4_energy;
  logic [19:0] s4_pixel;
  logic [7:0]  s4_stamp;
  logic [30:0] s4_time;
  logic        s4_scrub;
  logic [8:0]  s4_row;
  logic        s4_read_cal;
  logic        s4_read_last;
  logic [63:0] cal_q;
  logic [31:0] last_q;
  logic [30:0] last_time;
  logic [30:0] last_age;
  logic [30:0] since_last;

  slot_kind_t  s5_kind;
  logic        s5_pad_ok;
  logic        s5_pileup;
  logic        s5_resolve_hit;
  logic [29:0] s5_product;
  logic [15:0] s5_offset;
  logic [19:0] s5_pixel;
  logic [7:0]  s5_stamp;
  logic [31:0] value;
  logic [19:0] window_offset;
  logic        s5_event;
  logic        pass_pad;
  logic        pass_flag;
  logic        pass_resolve;
  logic        pass_pixel;
  logic        channel_ok;

  assign slot_event = slot_kind == SLOT_EVENT;
  assign pad_ok = slot_row < 9'(NUM_PADS);

  // calibration table, read at the pad or written by the host
  assign cal_enable = slot_cal_enable;
  assign cal_write = slot_cal_write;
  assign cal_addr = slot_row;
  assign cal_wdata = {host_wdata, host_wdata};

  for (genvar b = 0; b < 8; b++) begin : g_cal_mask
    assign cal_wmask[b*8 +: 8] = {8{host_byte_mask[b]}};
  end

  // extended time nearest the reference
  assign time_delta = slot_time - reference[19:0];
  assign time_ext = reference + {{11{time_delta[19]}}, time_delta};

  // idle advance of the reference
  assign idle_next = idle_count + 1'b1;
  assign idle_expired = idle_next >= idle_limit;
  assign idle_advance = ~slot_event & (idle_limit != '0) & idle_expired;

  clock_gate u_reference_gate (
    .clk     (clk_core),
    .enable  (slot_event | (idle_limit != '0)),
    .scan_en (scan_en),
    .gclk    (reference_clock)
  );

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      idle_count <= '0;
    end else begin
      if (slot_event) begin
        idle_count <= '0;
        if (!time_delta[19]) begin
          reference <= time_ext;
        end
      end else if (idle_expired) begin
        idle_count <= '0;
        reference <= reference + IDLE_ADVANCE;
      end else begin
        idle_count <= idle_next;
      end
    end
  end

  // last-time table reads on the slot's first edge and writes on its second
  assign host_last_write = (slot_kind == SLOT_HOST_WRITE) & (host_table == TABLE_LAST);

  for (genvar b = 0; b < 4; b++) begin : g_last_mask
    assign host_last_mask[b*8 +: 8] = {8{host_byte_mask[b] | host_byte_mask[b+4]}};
  end

  // a scrubbed row is written back in the next slot that leaves the table free
  assign scrub_clear = s4_scrub & last_q[20] & (last_age >= 31'h0020_0000);
  assign writeback = slot_scrub & (scrub_clear | pending);
  assign writeback_row = scrub_clear ? s4_row : pending_row;

  always_comb begin
    write_next = 1'b0;
    waddr_next = slot_row;
    wdata_next = '0;
    wmask_next = '1;
    if (slot_event) begin
      write_next = pad_ok;
      wdata_next = {time_ext[30:20], 1'b1, time_ext[19:0]};
    end else if (slot_kind == SLOT_CLEAR_LAST) begin
      write_next = 1'b1;
    end else if (host_last_write) begin
      write_next = 1'b1;
      wdata_next = host_wdata;
      wmask_next = host_last_mask;
    end else if (writeback) begin
      write_next = 1'b1;
      waddr_next = writeback_row;
      wmask_next = VALID_MASK;
    end
  end

  // a write to the row in between makes the scrub result stale
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      if (slot_scrub) begin
        pending <= 1'b0;
      end else if (scrub_clear) begin
        pending <= ~(write_next & (waddr_next == s4_row));
      end else if (write_next && waddr_next == pending_row) begin
        pending <= 1'b0;
      end
    end
  end

  // s4_scrub is set only two cycles after a slot load, when s5's clock runs
  always_ff @(posedge s5_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_row <= '0;
    end else begin
      if (!slot_scrub && scrub_clear) begin
        pending_row <= s4_row;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      last_write_q <= 1'b0;
    end else begin
      last_write_q <= write_next;
    end
  end

  // write data and mask return to zero and all ones in the cycle after a write that set them
  assign data_write = slot_event | host_last_write;
  assign mask_write = host_last_write | writeback;

  clock_gate u_data_gate (
    .clk     (clk_core),
    .enable  (data_write | data_write_q),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  clock_gate u_mask_gate (
    .clk     (clk_core),
    .enable  (mask_write | mask_write_q),
    .scan_en (scan_en),
    .gclk    (mask_clock)
  );

  always_ff @(posedge data_clock) begin
    last_wdata_q <= wdata_next;
  end

  always_ff @(posedge mask_clock) begin
    last_wmask_q <= wmask_next;
  end

  assign last_enable = slot_last_read | last_write_q;
  assign last_write = last_write_q;
  assign last_addr = last_write_q ? last_waddr_q : slot_row;
  assign last_wdata = last_wdata_q;
  assign last_wmask = last_wmask_q;

  // stage clock enables
  // these are set by reset, so that registers without reset follow their sources through a reset as before
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_loaded <= 1'b1;
      advanced <= 1'b1;
      data_write_q <= 1'b1;
      mask_write_q <= 1'b1;
      s4_load <= 1'b1;
      s5_load <= 1'b1;
      checked_load <= 1'b1;
      cal_read_q <= 1'b1;
    end else begin
      slot_loaded <= slot_load;
      advanced <= idle_advance;
      data_write_q <= data_write;
      mask_write_q <= mask_write;
      s4_load <= s3_load;
      s5_load <= s4_load;
      checked_load <= s5_load;
      cal_read_q <= cal_enable & ~cal_write;
    end
  end

  // an event moves the reference to time_ext itself, which leaves time_ext unchanged
  assign s3_load = slot_loaded | advanced | mask_write_q;

  clock_gate u_s3_gate (
    .clk     (clk_core),
    .enable  (s3_load),
    .scan_en (scan_en),
    .gclk    (s3_clock)
  );

  clock_gate u_s4_gate (
    .clk     (clk_core),
    .enable  (s4_load),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  clock_gate u_s5_gate (
    .clk     (clk_core),
    .enable  (s5_load),
    .scan_en (scan_en),
    .gclk    (s5_clock)
  );

  clock_gate u_checked_gate (
    .clk     (clk_core),
    .enable  (checked_load),
    .scan_en (scan_en),
    .gclk    (checked_clock)
  );

  // table access stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s3_kind <= SLOT_IDLE;
      s3_scrub <= 1'b0;
      s3_read_cal <= 1'b0;
      s3_read_last <= 1'b0;
    end else begin
      s3_kind <= slot_kind;
      s3_scrub <= slot_scrub;
      s3_read_cal <= (slot_kind == SLOT_HOST_READ) & (host_table == TABLE_CAL);
      s3_read_last <= (slot_kind == SLOT_HOST_READ) & (host_table == TABLE_LAST);
    end
  end

  // the write address leaves the slot's row only in a write-back, which mask_write_q follows
  always_ff @(posedge s3_clock) begin
    s3_pad_ok <= pad_ok;
    s3_pileup <= slot_pileup;
    s3_energy <= slot_energy;
    s3_pixel <= slot_pixel;
    s3_stamp <= slot_stamp;
    s3_time <= time_ext;
    s3_row <= slot_row;
    last_waddr_q <= waddr_next;
  end

  // table output stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s4_kind <= SLOT_IDLE;
      s4_scrub <= 1'b0;
      s4_read_cal <= 1'b0;
      s4_read_last <= 1'b0;
    end else begin
      s4_kind <= s3_kind;
      s4_scrub <= s3_scrub;
      s4_read_cal <= s3_read_cal;
      s4_read_last <= s3_read_last;
    end
  end

  // a macro output changes only at a read edge, and the last-time table is read only in a slot's first cycle
  clock_gate u_cal_gate (
    .clk     (clk_core),
    .enable  (cal_read_q),
    .scan_en (scan_en),
    .gclk    (cal_clock)
  );

  always_ff @(posedge cal_clock) begin
    cal_q <= cal_rdata;
  end

  always_ff @(posedge s4_clock) begin
    last_q <= last_rdata;
    s4_pad_ok <= s3_pad_ok;
    s4_pileup <= s3_pileup;
    s4_energy <= s3_energy;
    s4_pixel <= s3_pixel;
    s4_stamp <= s3_stamp;
    s4_time <= s3_time;
    s4_row <= s3_row;
  end

  // product and pileup compare
  assign last_time = {last_q[31:21], last_q[19:0]};
  assign last_age = reference - last_time;
  assign since_last = s4_time - last_time;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s5_kind <= SLOT_IDLE;
      host_rvalid <= 1'b0;
    end else begin
      s5_kind <= s4_kind;
      host_rvalid <= s4_read_cal | s4_read_last;
    end
  end

  clock_gate u_host_gate (
    .clk     (clk_core),
    .enable  (s4_read_cal | s4_read_last | host_rvalid),
    .scan_en (scan_en),
    .gclk    (host_clock)
  );

  always_ff @(posedge host_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else begin
      if (s4_read_cal) begin
        host_rdata <= cal_q;
      end else if (s4_read_last) begin
        host_rdata <= {32'd0, last_q};
      end else begin
        host_rdata <= '0;
      end
    end
  end

  // the resolve time is a setting that the host can change in any cycle
  always_ff @(posedge clk_core) begin
    s5_resolve_hit <= last_q[20] & (since_last < {12'd0, resolve_time});
  end

  always_ff @(posedge s5_clock) begin
    s5_pad_ok <= s4_pad_ok;
    s5_pileup <= s4_pileup;
    s5_product <= s4_energy * cal_q[15:0];
    s5_offset <= cal_q[31:16];
    s5_pixel <= s4_pixel;
    s5_stamp <= s4_stamp;
  end

  // channel and checks in their order
  assign value = {2'd0, s5_product} + {{8{s5_offset[15]}}, s5_offset, 8'd0};
  assign channel_ok = value < 32'h0200_0000;
  assign window_offset = s5_pixel - retire_pointer;

  assign s5_event = s5_kind == SLOT_EVENT;
  assign pass_pad = s5_event & s5_pad_ok;
  assign pass_flag = pass_pad & ~s5_pileup;
  assign pass_resolve = pass_flag & ~s5_resolve_hit;
  assign pass_pixel = pass_resolve & (window_offset < 20'd512);
  assign range_drain = s5_kind == SLOT_DRAIN;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      checked_kind <= SLOT_IDLE;
      checked_accept <= 1'b0;
      checked_matrix_host <= 1'b0;
      checked_matrix_write <= 1'b0;
      cnt_drop_pad <= 1'b0;
      cnt_drop_flag <= 1'b0;
      cnt_drop_resolve <= 1'b0;
      cnt_drop_pixel <= 1'b0;
      cnt_drop_channel <= 1'b0;
    end else begin
      checked_kind <= s5_kind;
      checked_accept <= pass_pixel & channel_ok;
      checked_matrix_host <= ((s5_kind == SLOT_HOST_READ) | (s5_kind == SLOT_HOST_WRITE)) & (host_table == TABLE_MATRIX);
      checked_matrix_write <= (s5_kind == SLOT_HOST_WRITE) & (host_table == TABLE_MATRIX);
      cnt_drop_pad <= s5_event & ~s5_pad_ok;
      cnt_drop_flag <= pass_pad & s5_pileup;
      cnt_drop_resolve <= pass_flag & s5_resolve_hit;
      cnt_drop_pixel <= pass_resolve & (window_offset >= 20'd512);
      cnt_drop_channel <= pass_pixel & ~channel_ok;
    end
  end

  // a host matrix access takes its row through the channel register
  always_ff @(posedge clk_core) begin
    checked_channel <= (s5_kind == SLOT_EVENT) ? value[24:16] : s5_pixel[8:0];
  end

  always_ff @(posedge checked_clock) begin
    checked_pixel <= s5_pixel;
    checked_stamp <= s5_stamp;
  end

  assign cnt_accepted = checked_accept;
  assign events_in_flight = (s3_kind == SLOT_EVENT) | (s4_kind == SLOT_EVENT) | (s5_kind == SLOT_EVENT) | checked_accept;

endmodule
