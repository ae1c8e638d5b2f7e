module event_merge (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // link fifos
  input  logic [3:0]           fifo_valid,
  input  logic [255:0]         fifo_data,
  input  logic [31:0]          fifo_stamps,
  output logic [3:0]           fifo_pop,
  output logic [7:0]           cycle,

  // scan control
  input  logic                 running,
  input  logic                 drain_request,
  input  logic [19:0]          drain_pointer,
  output logic                 drain_issue,
  input  logic                 drain_release,
  input  logic                 flush_clear,
  output logic                 image_clear_busy,
  input  logic                 cmd_clear_image,
  input  logic                 cmd_clear_last,

  // host table requests
  input  logic                 host_req,
  input  logic                 host_write,
  input  dap_pkg::table_t      host_table,
  input  logic [2:0]           host_macro,
  input  logic [8:0]           host_row,
  input  logic                 host_word,
  input  logic [31:0]          host_wdata,
  input  logic [3:0]           host_wstrb,
  output logic                 host_ack,

  // merge register
  output logic                 slot_load,
  output dap_pkg::slot_kind_t  slot_kind,
  output logic                 slot_scrub,
  output logic                 slot_cal_enable,
  output logic                 slot_cal_write,
  output logic                 slot_last_read,
  output logic [8:0]           slot_row,
  output logic [13:0]          slot_energy,
  output logic                 slot_pileup,
  output logic [19:0]          slot_time,
  output logic [19:0]          slot_pixel,
  output logic [7:0]           slot_stamp,

  // host access held for the slot's whole pass
  output dap_pkg::table_t      slot_host_table,
  output logic [2:0]           slot_host_macro,
  output logic [7:0]           slot_host_byte_mask,
  output logic [31:0]          slot_host_wdata,

  // status
  output logic                 st_clearing,
  output logic                 events_in_flight
);

  import dap_pkg::*;

  // a host slot waits until the previous one has left every stage that reads the held access
  localparam logic [2:0] HOST_SPACING = 3'd5;

  logic        issue;
  logic        host_ok;
  logic        host_slot;
  logic        uses_last;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic [1:0]  round_robin;
  logic [2:0]  host_hold;
  logic [1:0]  credits;
  logic [9:0]  clear_image_left;
  logic [9:0]  clear_last_left;
  logic [8:0]  scrub_row;
  logic [63:0] head_data;
  logic [7:0]  head_stamp;
  slot_kind_t  kind;
  logic        slot_clock;
  logic        host_clock;
  logic        clear_clock;

  // one slot every two cycles
  assign issue = cycle[0];
  assign slot_load = issue;

  // round robin over the link fifos
  always_comb begin
    grant = '0;
    grant_index = round_robin;
    for (int i = 3; i >= 0; i--) begin
      if (fifo_valid[2'(round_robin + 2'(i))]) begin
        grant = '0;
        grant[2'(round_robin + 2'(i))] = 1'b1;
        grant_index = 2'(round_robin + 2'(i));
      end
    end
  end

  always_comb begin
    head_data = '0;
    head_stamp = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (grant[l]) begin
        head_data = fifo_data[l*64 +: 64];
        head_stamp = fifo_stamps[l*8 +: 8];
      end
    end
  end

  // host and clear slots come only while stopped, apart from the image clear that ends a flush
  assign host_ok = host_req & ~running & (host_hold == '0);

  always_comb begin
    if (host_ok) begin
      kind = host_write ? SLOT_HOST_WRITE : SLOT_HOST_READ;
    end else if (clear_last_left != '0) begin
      kind = SLOT_CLEAR_LAST;
    end else if (clear_image_left != '0) begin
      kind = SLOT_CLEAR_IMAGE;
    end else if (drain_request && credits != '0) begin
      kind = SLOT_DRAIN;
    end else if (fifo_valid != '0) begin
      kind = SLOT_EVENT;
    end else begin
      kind = SLOT_IDLE;
    end
  end

  assign host_slot = (kind == SLOT_HOST_READ) | (kind == SLOT_HOST_WRITE);
  assign uses_last = (kind == SLOT_EVENT) | (kind == SLOT_CLEAR_LAST) | (host_slot & (host_table == TABLE_LAST));

  assign fifo_pop = (issue && kind == SLOT_EVENT) ? grant : 4'd0;
  assign drain_issue = issue & (kind == SLOT_DRAIN);

  // merge register controls
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      slot_kind <= SLOT_IDLE;
      slot_scrub <= 1'b0;
      slot_cal_enable <= 1'b0;
      slot_cal_write <= 1'b0;
      slot_last_read <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      cycle <= cycle + 1'b1;
      slot_kind <= issue ? kind : SLOT_IDLE;
      slot_scrub <= issue & ~uses_last;
      slot_cal_enable <= issue & ((kind == SLOT_EVENT) | (host_slot & (host_table == TABLE_CAL)));
      slot_cal_write <= issue & (kind == SLOT_HOST_WRITE) & (host_table == TABLE_CAL);
      slot_last_read <= issue & (~uses_last | (kind == SLOT_EVENT) | ((kind == SLOT_HOST_READ) & (host_table == TABLE_LAST)));
      host_ack <= issue & host_slot;
    end
  end

  // merge register data
  clock_gate u_slot_gate (
    .clk     (clk_core),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_energy <= head_data[ENERGY_LSB +: ENERGY_W];
    slot_pileup <= head_data[PILEUP_BIT];
    slot_time <= head_data[TIME_LSB +: TIME_W];
    slot_stamp <= head_stamp;

    case (kind)
      SLOT_EVENT: slot_row <= head_data[PAD_LSB +: PAD_W];
      SLOT_HOST_READ, SLOT_HOST_WRITE: slot_row <= host_row;
      SLOT_CLEAR_LAST: slot_row <= clear_last_left[8:0];
      default: slot_row <= scrub_row;
    endcase

    case (kind)
      SLOT_DRAIN: slot_pixel <= drain_pointer;
      SLOT_CLEAR_IMAGE: slot_pixel <= {11'd0, clear_image_left[8:0]};
      SLOT_HOST_READ, SLOT_HOST_WRITE: slot_pixel <= {11'd0, host_row};
      default: slot_pixel <= head_data[PIXEL_LSB +: PIXEL_W];
    endcase
  end

  // held host access
  clock_gate u_host_gate (
    .clk     (clk_core),
    .enable  (issue & host_slot),
    .scan_en (scan_en),
    .gclk    (host_clock)
  );

  always_ff @(posedge host_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_host_table <= TABLE_CAL;
      slot_host_macro <= '0;
      slot_host_byte_mask <= '0;
      slot_host_wdata <= '0;
    end else begin
      slot_host_table <= host_table;
      slot_host_macro <= host_macro;
      slot_host_byte_mask <= host_word ? {host_wstrb, 4'd0} : {4'd0, host_wstrb};
      slot_host_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      host_hold <= '0;
    end else begin
      if (issue && host_slot) begin
        host_hold <= HOST_SPACING;
      end else if (issue && host_hold != '0) begin
        host_hold <= host_hold - 1'b1;
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
      credits <= 2'(DRAIN_PLACES);
    end else begin
      if (issue && kind == SLOT_EVENT) begin
        round_robin <= grant_index + 1'b1;
      end

      if (drain_issue && !drain_release) begin
        credits <= credits - 1'b1;
      end else if (drain_release && !drain_issue) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // a slot that leaves the last-time table free scrubs its next row
  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      scrub_row <= '0;
    end else begin
      if (!uses_last) begin
        scrub_row <= scrub_row + 1'b1;
      end
    end
  end

  // clear counts, clocked while a clear is requested or running
  clock_gate u_clear_gate (
    .clk     (clk_core),
    .enable  (cmd_clear_image | flush_clear | cmd_clear_last | image_clear_busy | (clear_last_left != '0)),
    .scan_en (scan_en),
    .gclk    (clear_clock)
  );

  always_ff @(posedge clear_clock or negedge rst_n) begin
    if (!rst_n) begin
      clear_image_left <= '0;
      clear_last_left <= '0;
    end else begin
      // a clear slot takes the count left modulo 512 as its row
      if ((cmd_clear_image && !running) || flush_clear) begin
        clear_image_left <= 10'(ROWS);
      end else if (issue && kind == SLOT_CLEAR_IMAGE) begin
        clear_image_left <= clear_image_left - 1'b1;
      end

      if (cmd_clear_last && !running) begin
        clear_last_left <= 10'(ROWS);
      end else if (issue && kind == SLOT_CLEAR_LAST) begin
        clear_last_left <= clear_last_left - 1'b1;
      end
    end
  end

  assign image_clear_busy = clear_image_left != '0;
  assign st_clearing = (clear_last_left != '0) | (image_clear_busy & ~running);
  assign events_in_flight = slot_kind == SLOT_EVENT;

endmodule
