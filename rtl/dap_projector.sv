module dap_projector #(
  parameter int NUM_ELEMENTS = 16
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_bus,
  input  logic         rst_core_n,
  input  logic         rst_bus_n,

  // event links
  input  logic         link0_valid,
  output logic         link0_ready,
  input  logic [63:0]  link0_data,
  input  logic         link1_valid,
  output logic         link1_ready,
  input  logic [63:0]  link1_data,
  input  logic         link2_valid,
  output logic         link2_ready,
  input  logic [63:0]  link2_data,
  input  logic         link3_valid,
  output logic         link3_ready,
  input  logic [63:0]  link3_data,

  // scan position
  input  logic         pos_valid,
  input  logic [19:0]  pos_pixel,

  // drain stream
  output logic         drain_tvalid,
  input  logic         drain_tready,
  output logic [63:0]  drain_tdata,
  output logic         drain_tlast,
  output logic [19:0]  drain_tuser,

  // control bus
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import dap_pkg::*;

  localparam int LANES = (NUM_ELEMENTS + 1) / 2;
  localparam int MATRIX_MACROS = (NUM_ELEMENTS + 3) / 4;

  if (NUM_ELEMENTS < 12 || NUM_ELEMENTS > 16) begin : g_elements_out_of_range
    $error("NUM_ELEMENTS must lie from 12 to 16");
  end

  logic                      rst_core_sync_n;
  logic                      rst_bus_sync_n;
  logic                      rst_port_latched_n;
  logic                      rst_port_n;

  // links
  logic [3:0]                link_valid;
  logic [3:0]                link_ready;
  logic [255:0]              link_data;
  logic                      link_open;
  logic [3:0]                fifo_valid;
  logic [255:0]              fifo_data;
  logic [31:0]               fifo_stamps;
  logic [3:0]                fifo_pop;
  logic [15:0]               accept_counts;
  logic [3:0]                link_empty;
  logic                      links_empty;
  logic [7:0]                cycle;

  // bus to core access
  logic                      core_active;
  logic                      slave_core_active;
  logic                      access_req;
  logic                      access_write;
  logic [13:0]               access_addr;
  logic [31:0]               access_wdata;
  logic [3:0]                access_wstrb;
  logic                      access_busy;
  logic                      access_done;
  logic                      access_error;
  logic [31:0]               access_rdata;

  // settings and commands
  logic [19:0]               start_pixel;
  logic [19:0]               flush_pixel;
  logic [18:0]               resolve_time;
  logic [23:0]               idle_limit;
  logic                      cmd_start;
  logic                      cmd_flush;
  logic                      cmd_clear_image;
  logic                      cmd_clear_last;

  // host table access
  logic                      host_req;
  logic                      host_write;
  table_t                    host_table;
  logic [2:0]                host_macro;
  logic [8:0]                host_row;
  logic                      host_word;
  logic [31:0]               host_wdata;
  logic [3:0]                host_wstrb;
  logic                      host_ack;
  logic                      host_rvalid;
  logic [63:0]               host_rdata;
  table_t                    slot_host_table;
  logic [2:0]                slot_host_macro;
  logic [7:0]                slot_host_byte_mask;
  logic [31:0]               slot_host_wdata;
  logic                      calib_rvalid;
  logic [63:0]               calib_rdata;
  logic                      matrix_rvalid;
  logic [63:0]               matrix_rdata;
  logic                      image_rvalid;
  logic [63:0]               image_rdata;

  // status and counters
  logic                      st_running;
  logic                      st_jump;
  logic                      st_flushing;
  logic                      st_clearing;
  logic                      st_empty;
  logic [19:0]               st_position;
  logic [19:0]               st_retire;
  logic [19:0]               st_drain;
  logic                      cnt_accepted;
  logic                      cnt_drop_flag;
  logic                      cnt_drop_resolve;
  logic                      cnt_drop_pad;
  logic                      cnt_drop_channel;
  logic                      cnt_drop_pixel;
  logic                      lat_valid;
  logic [7:0]                lat_cycles;
  logic                      merge_events;
  logic                      calib_events;
  logic                      image_events;

  // merge register
  logic                      slot_load;
  slot_kind_t                slot_kind;
  logic                      slot_scrub;
  logic                      slot_cal_enable;
  logic                      slot_cal_write;
  logic                      slot_last_read;
  logic [8:0]                slot_row;
  logic [13:0]               slot_energy;
  logic                      slot_pileup;
  logic [19:0]               slot_time;
  logic [19:0]               slot_pixel;
  logic [7:0]                slot_stamp;

  // scan control
  logic [19:0]               drain_pointer;
  logic [19:0]               retire_pointer;
  logic                      drain_request;
  logic                      drain_issue;
  logic                      drain_release;
  logic                      flush_clear;
  logic                      image_clear_busy;
  logic                      range_drain;

  // checked slot
  slot_kind_t                checked_kind;
  logic                      checked_accept;
  logic [8:0]                checked_channel;
  logic [19:0]               checked_pixel;
  logic [7:0]                checked_stamp;
  logic                      checked_matrix_host;
  logic                      checked_matrix_write;

  // tables
  logic                      cal_enable;
  logic                      cal_write;
  logic [8:0]                cal_addr;
  logic [63:0]               cal_wdata;
  logic [63:0]               cal_wmask;
  logic [63:0]               cal_rdata;
  logic                      last_enable;
  logic                      last_write;
  logic [8:0]                last_addr;
  logic [31:0]               last_wdata;
  logic [31:0]               last_wmask;
  logic [31:0]               last_rdata;
  logic [MATRIX_MACROS-1:0]  matrix_enable;
  logic [MATRIX_MACROS-1:0]  matrix_write;
  logic [8:0]                matrix_addr;
  logic [63:0]               matrix_wdata;
  logic [63:0]               matrix_wmask;
  logic [MATRIX_MACROS*64-1:0] matrix_out;
  logic [127:0]              weight_bus;
  logic                      weight_load_low;
  logic                      weight_load_high;

  // images and lanes
  logic [8:0]                image_addr;
  logic [LANES-1:0]          image_enable;
  logic [LANES-1:0]          image_write;
  logic [63:0]               image_wmask;
  logic                      lane_add;
  logic                      lane_zero;
  logic [LANES-1:0]          lane_host;
  logic                      lane_forward;
  logic                      lane_drain;
  logic [LANES*64-1:0]       lane_read_data;
  logic [NUM_ELEMENTS*32-1:0] drain_sums;
  logic                      drain_load;
  logic                      drain_valid;
  logic [19:0]               drain_pixel;

  // resets
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // the core reset as the bus port and the control registers see it. The latch is open while clk_bus is high,
  // so a reset that asserts at a bus edge passes at once and one that asserts between bus edges waits for the
  // next one; the ready outputs then close on a path that starts at a bus edge or borrows from it
  sg13g2_dlhq_1 u_port_reset (
    .D    (rst_core_sync_n),
    .GATE (clk_bus),
    .Q    (rst_port_latched_n)
  );

  assign rst_port_n = test_mode ? rst_core_sync_n : rst_port_latched_n;

  reset_sync u_reset_bus (
    .clk       (clk_bus),
    .rst_in_n  (rst_bus_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bus_sync_n)
  );

  // event links
  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_data = {link3_data, link2_data, link1_data, link0_data};
  // the registers behind the ready and valid outputs are cleared through their clear pins, which timing does
  // not check, so the synchronized reset also gates the outputs on a timed path
  assign {link3_ready, link2_ready, link1_ready, link0_ready} = link_ready & {NUM_LINKS{rst_core_sync_n}};

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    link_rx u_link_rx (
      .clk_core     (clk_core),
      .rst_n        (rst_core_sync_n),
      .scan_en      (scan_en),
      .open         (link_open),
      .link_valid   (link_valid[l]),
      .link_ready   (link_ready[l]),
      .link_data    (link_data[l*64 +: 64]),
      .cycle        (cycle),
      .fifo_valid   (fifo_valid[l]),
      .fifo_data    (fifo_data[l*64 +: 64]),
      .fifo_stamp   (fifo_stamps[l*8 +: 8]),
      .fifo_pop     (fifo_pop[l]),
      .accept_count (accept_counts[l*4 +: 4]),
      .empty        (link_empty[l])
    );
  end

  assign links_empty = &link_empty;

  // merge
  event_merge u_merge (
    .clk_core            (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_stamps         (fifo_stamps),
    .fifo_pop            (fifo_pop),
    .cycle               (cycle),
    .running             (st_running),
    .drain_request       (drain_request),
    .drain_pointer       (drain_pointer),
    .drain_issue         (drain_issue),
    .drain_release       (drain_release),
    .flush_clear         (flush_clear),
    .image_clear_busy    (image_clear_busy),
    .cmd_clear_image     (cmd_clear_image),
    .cmd_clear_last      (cmd_clear_last),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_table          (host_table),
    .host_macro          (host_macro),
    .host_row            (host_row),
    .host_word           (host_word),
    .host_wdata          (host_wdata),
    .host_wstrb          (host_wstrb),
    .host_ack            (host_ack),
    .slot_load           (slot_load),
    .slot_kind           (slot_kind),
    .slot_scrub          (slot_scrub),
    .slot_cal_enable     (slot_cal_enable),
    .slot_cal_write      (slot_cal_write),
    .slot_last_read      (slot_last_read),
    .slot_row            (slot_row),
    .slot_energy         (slot_energy),
    .slot_pileup         (slot_pileup),
    .slot_time           (slot_time),
    .slot_pixel          (slot_pixel),
    .slot_stamp          (slot_stamp),
    .slot_host_table     (slot_host_table),
    .slot_host_macro     (slot_host_macro),
    .slot_host_byte_mask (slot_host_byte_mask),
    .slot_host_wdata     (slot_host_wdata),
    .st_clearing         (st_clearing),
    .events_in_flight    (merge_events)
  );

  // calibration and checks
  calib u_calib (
    .clk_core             (clk_core),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .resolve_time         (resolve_time),
    .idle_limit           (idle_limit),
    .slot_load            (slot_load),
    .slot_kind            (slot_kind),
    .slot_scrub           (slot_scrub),
    .slot_cal_enable      (slot_cal_enable),
    .slot_cal_write       (slot_cal_write),
    .slot_last_read       (slot_last_read),
    .slot_row             (slot_row),
    .slot_energy          (slot_energy),
    .slot_pileup          (slot_pileup),
    .slot_time            (slot_time),
    .slot_pixel           (slot_pixel),
    .slot_stamp           (slot_stamp),
    .host_table           (slot_host_table),
    .host_byte_mask       (slot_host_byte_mask),
    .host_wdata           (slot_host_wdata),
    .cal_enable           (cal_enable),
    .cal_write            (cal_write),
    .cal_addr             (cal_addr),
    .cal_wdata            (cal_wdata),
    .cal_wmask            (cal_wmask),
    .cal_rdata            (cal_rdata),
    .last_enable          (last_enable),
    .last_write           (last_write),
    .last_addr            (last_addr),
    .last_wdata           (last_wdata),
    .last_wmask           (last_wmask),
    .last_rdata           (last_rdata),
    .retire_pointer       (retire_pointer),
    .range_drain          (range_drain),
    .checked_kind         (checked_kind),
    .checked_accept       (checked_accept),
    .checked_channel      (checked_channel),
    .checked_pixel        (checked_pixel),
    .checked_stamp        (checked_stamp),
    .checked_matrix_host  (checked_matrix_host),
    .checked_matrix_write (checked_matrix_write),
    .cnt_accepted         (cnt_accepted),
    .cnt_drop_flag        (cnt_drop_flag),
    .cnt_drop_resolve     (cnt_drop_resolve),
    .cnt_drop_pad         (cnt_drop_pad),
    .cnt_drop_channel     (cnt_drop_channel),
    .cnt_drop_pixel       (cnt_drop_pixel),
    .host_rvalid          (calib_rvalid),
    .host_rdata           (calib_rdata),
    .events_in_flight     (calib_events)
  );

  sram_512x64 u_cal (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .enable (cal_enable),
    .write  (cal_write),
    .addr   (cal_addr),
    .wdata  (cal_wdata),
    .wmask  (cal_wmask),
    .rdata  (cal_rdata)
  );

  sram_512x32 u_last (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .enable (last_enable),
    .write  (last_write),
    .addr   (last_addr),
    .wdata  (last_wdata),
    .wmask  (last_wmask),
    .rdata  (last_rdata)
  );

  // matrix
  matrix_fetch #(
    .NUM_ELEMENTS (NUM_ELEMENTS)
  ) u_matrix_fetch (
    .clk_core             (clk_core),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .checked_accept       (checked_accept),
    .checked_matrix_host  (checked_matrix_host),
    .checked_matrix_write (checked_matrix_write),
    .checked_channel      (checked_channel),
    .host_macro           (slot_host_macro),
    .host_byte_mask       (slot_host_byte_mask),
    .host_wdata           (slot_host_wdata),
    .host_rvalid          (matrix_rvalid),
    .host_rdata           (matrix_rdata),
    .matrix_enable        (matrix_enable),
    .matrix_write         (matrix_write),
    .matrix_addr          (matrix_addr),
    .matrix_wdata         (matrix_wdata),
    .matrix_wmask         (matrix_wmask),
    .matrix_rdata         (matrix_out),
    .weight_bus           (weight_bus),
    .weight_load_low      (weight_load_low),
    .weight_load_high     (weight_load_high)
  );

  for (genvar m = 0; m < MATRIX_MACROS; m++) begin : u_matrix
    sram_512x64 u_sram (
      .clk    (clk_core),
      .rst_n  (rst_core_sync_n),
      .enable (matrix_enable[m]),
      .write  (matrix_write[m]),
      .addr   (matrix_addr),
      .wdata  (matrix_wdata),
      .wmask  (matrix_wmask),
      .rdata  (matrix_out[m*64 +: 64])
    );
  end

  // image control
  image_ctrl #(
    .NUM_ELEMENTS (NUM_ELEMENTS)
  ) u_image_ctrl (
    .clk_core           (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .start_pixel        (start_pixel),
    .flush_pixel        (flush_pixel),
    .cmd_start          (cmd_start),
    .cmd_flush          (cmd_flush),
    .pos_valid          (pos_valid),
    .pos_pixel          (pos_pixel),
    .link_open          (link_open),
    .links_empty        (links_empty),
    .accept_counts      (accept_counts),
    .fifo_pop           (fifo_pop),
    .drain_pointer      (drain_pointer),
    .drain_request      (drain_request),
    .drain_issue        (drain_issue),
    .flush_clear        (flush_clear),
    .image_clear_busy   (image_clear_busy),
    .cycle              (cycle),
    .retire_pointer     (retire_pointer),
    .range_drain        (range_drain),
    .checked_kind       (checked_kind),
    .checked_accept     (checked_accept),
    .checked_pixel      (checked_pixel),
    .checked_stamp      (checked_stamp),
    .host_table         (slot_host_table),
    .host_macro         (slot_host_macro),
    .host_byte_mask     (slot_host_byte_mask),
    .host_rvalid        (image_rvalid),
    .host_rdata         (image_rdata),
    .image_addr         (image_addr),
    .image_enable       (image_enable),
    .image_write        (image_write),
    .image_wmask        (image_wmask),
    .lane_add           (lane_add),
    .lane_zero          (lane_zero),
    .lane_host          (lane_host),
    .lane_forward       (lane_forward),
    .lane_drain         (lane_drain),
    .lane_read_data     (lane_read_data),
    .drain_load         (drain_load),
    .drain_pixel        (drain_pixel),
    .lat_valid          (lat_valid),
    .lat_cycles         (lat_cycles),
    .st_running         (st_running),
    .st_jump            (st_jump),
    .st_flushing        (st_flushing),
    .st_position        (st_position),
    .st_retire          (st_retire),
    .st_drain           (st_drain),
    .events_in_flight   (image_events)
  );

  // image macros with their lanes, where lanes 0 to 3 take the first half of the weight bus
  for (genvar k = 0; k < LANES; k++) begin : u_image
    localparam int ELEMENTS = (2 * k + 1 < NUM_ELEMENTS) ? 2 : 1;

    logic [63:0] rdata;
    logic [63:0] wdata;

    sram_512x64 u_sram (
      .clk    (clk_core),
      .rst_n  (rst_core_sync_n),
      .enable (image_enable[k]),
      .write  (image_write[k]),
      .addr   (image_addr),
      .wdata  (wdata),
      .wmask  (image_wmask),
      .rdata  (rdata)
    );

    image_lane #(
      .ELEMENTS (ELEMENTS)
    ) u_lane (
      .clk_core      (clk_core),
      .rst_n         (rst_core_sync_n),
      .scan_en       (scan_en),
      .image_read    (image_enable[k] & ~image_write[k]),
      .image_rdata   (rdata),
      .image_wdata   (wdata),
      .weight_load   ((k < 4) ? weight_load_low : weight_load_high),
      .weight_bus    (weight_bus[(k % 4) * 32 +: ELEMENTS * 16]),
      .add_next      (lane_add),
      .zero_next     (lane_zero),
      .host_next     (lane_host[k]),
      .forward_next  (lane_forward),
      .drain_next    (lane_drain),
      .host_wdata    (slot_host_wdata),
      .read_data     (lane_read_data[k*64 +: 64]),
      .drain_sums    (drain_sums[k*64 +: ELEMENTS * 32])
    );
  end

  // drain stream
  drain_stream #(
    .NUM_ELEMENTS (NUM_ELEMENTS)
  ) u_drain (
    .clk_core      (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .drain_load    (drain_load),
    .drain_sums    (drain_sums),
    .drain_pixel   (drain_pixel),
    .drain_release (drain_release),
    .drain_tvalid  (drain_valid),
    .drain_tready  (drain_tready),
    .drain_tdata   (drain_tdata),
    .drain_tlast   (drain_tlast),
    .drain_tuser   (drain_tuser)
  );

  assign drain_tvalid = drain_valid & rst_core_sync_n;

  // host reads return from the unit that holds the table
  assign host_rvalid = calib_rvalid | matrix_rvalid | image_rvalid;
  assign host_rdata = calib_rdata | matrix_rdata | image_rdata;

  assign st_empty = links_empty & ~merge_events & ~calib_events & ~image_events;

  // control bus and registers
  // the slave takes the core as inactive from the first edge after the core reset asserts, on a timed path,
  // because core_active and the access results clear through their clear pins late in that cycle
  assign slave_core_active = core_active & rst_core_sync_n;

  axil_slave u_axil (
    .clk_bus      (clk_bus),
    .rst_n        (rst_bus_sync_n),
    .scan_en      (scan_en),
    .core_rst_n   (rst_port_n),
    .core_active  (slave_core_active),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .access_busy  (access_busy),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  ctrl_regs #(
    .NUM_ELEMENTS (NUM_ELEMENTS)
  ) u_regs (
    .clk_core         (clk_core),
    .rst_n            (rst_port_n),
    .scan_en          (scan_en),
    .core_active      (core_active),
    .bus_rst_n        (rst_bus_sync_n),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_busy      (access_busy),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .start_pixel      (start_pixel),
    .flush_pixel      (flush_pixel),
    .resolve_time     (resolve_time),
    .idle_limit       (idle_limit),
    .cmd_start        (cmd_start),
    .cmd_flush        (cmd_flush),
    .cmd_clear_image  (cmd_clear_image),
    .cmd_clear_last   (cmd_clear_last),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_table       (host_table),
    .host_macro       (host_macro),
    .host_row         (host_row),
    .host_word        (host_word),
    .host_wdata       (host_wdata),
    .host_wstrb       (host_wstrb),
    .host_ack         (host_ack),
    .host_rvalid      (host_rvalid),
    .host_rdata       (host_rdata),
    .st_running       (st_running),
    .st_jump          (st_jump),
    .st_flushing      (st_flushing),
    .st_clearing      (st_clearing),
    .st_empty         (st_empty),
    .st_position      (st_position),
    .st_retire        (st_retire),
    .st_drain         (st_drain),
    .cnt_accepted     (cnt_accepted),
    .cnt_drop_flag    (cnt_drop_flag),
    .cnt_drop_resolve (cnt_drop_resolve),
    .cnt_drop_pad     (cnt_drop_pad),
    .cnt_drop_channel (cnt_drop_channel),
    .cnt_drop_pixel   (cnt_drop_pixel),
    .cnt_drained      (drain_release),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
