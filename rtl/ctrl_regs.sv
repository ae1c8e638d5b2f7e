module ctrl_regs #(
  parameter int NUM_ELEMENTS = 16
) (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  output logic            core_active,

  // synchronized bus reset, low while the bus slave is in reset; it reaches the logic below as data, not
  // through the slave's clear pins
  input  logic            bus_rst_n,

  // access from the bus slave
  input  logic            access_req,
  input  logic            access_write,
  input  logic [13:0]     access_addr,
  input  logic [31:0]     access_wdata,
  input  logic [3:0]      access_wstrb,
  output logic            access_busy,
  output logic            access_done,
  output logic            access_error,
  output logic [31:0]     access_rdata,

  // settings
  output logic [19:0]     start_pixel,
  output logic [19:0]     flush_pixel,
  output logic [18:0]     resolve_time,
  output logic [23:0]     idle_limit,

  // commands
  output logic            cmd_start,
  output logic            cmd_flush,
  output logic            cmd_clear_image,
  output logic            cmd_clear_last,

  // table access
  output logic            host_req,
  output logic            host_write,
  output dap_pkg::table_t host_table,
  output logic [2:0]      host_macro,
  output logic [8:0]      host_row,
  output logic            host_word,
  output logic [31:0]     host_wdata,
  output logic [3:0]      host_wstrb,
  input  logic            host_ack,
  input  logic            host_rvalid,
  input  logic [63:0]     host_rdata,

  // status
  input  logic            st_running,
  input  logic            st_jump,
  input  logic            st_flushing,
  input  logic            st_clearing,
  input  logic            st_empty,
  input  logic [19:0]     st_position,
  input  logic [19:0]     st_retire,
  input  logic [19:0]     st_drain,

  // counter events
  input  logic            cnt_accepted,
  input  logic            cnt_drop_flag,
  input  logic            cnt_drop_resolve,
  input  logic            cnt_drop_pad,
  input  logic            cnt_drop_channel,
  input  logic            cnt_drop_pixel,
  input  logic            cnt_drained,
  input  logic            lat_valid,
  input  logic [7:0]      lat_cycles
);

  import dap_pkg::*;

  localparam int MATRIX_MACROS = (NUM_ELEMENTS + 3) / 4;
  localparam int IMAGE_MACROS = (NUM_ELEMENTS + 1) / 2;
  localparam int NUM_COUNTERS = 7;
  localparam logic [15:0] ID_MARK = 16'hDA90;

  // register byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_START_PIXEL = 12'h00C;
  localparam logic [11:0] REG_FLUSH_PIXEL = 12'h010;
  localparam logic [11:0] REG_RESOLVE_TIME = 12'h014;
  localparam logic [11:0] REG_IDLE_LIMIT = 12'h018;
  localparam logic [11:0] REG_POSITION = 12'h01C;
  localparam logic [11:0] REG_RETIRE = 12'h020;
  localparam logic [11:0] REG_DRAIN = 12'h024;
  localparam logic [11:0] REG_ACCEPTED = 12'h040;
  localparam logic [11:0] REG_DROP_FLAG = 12'h044;
  localparam logic [11:0] REG_DROP_RESOLVE = 12'h048;
  localparam logic [11:0] REG_DROP_PAD = 12'h04C;
  localparam logic [11:0] REG_DROP_CHANNEL = 12'h050;
  localparam logic [11:0] REG_DROP_PIXEL = 12'h054;
  localparam logic [11:0] REG_DRAINED = 12'h058;
  localparam logic [11:0] REG_MAX_LATENCY = 12'h05C;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_READ,
    ACCESS_DONE,
    ACCESS_FLUSH
  } access_state_t;

  access_state_t state;

  logic        region_regs;
  logic        region_cal;
  logic        region_last;
  logic        region_matrix;
  logic        region_image;
  logic        macro_ok;
  logic        table_hit;
  logic        reg_hit;
  logic [31:0] reg_value;
  logic [23:0] write_mask;
  logic [4:0]  command;
  logic        command_ok;
  logic        flush_command;
  logic        flush_allowed;
  logic        counters_clear;
  logic        access_start;
  logic        control_write;
  logic        access_load;
  logic        access_clock;
  logic [31:0] counter [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] counter_event;
  logic [7:0]  max_latency;
  logic        latency_load;
  logic        latency_clock;
  logic [31:0] status;

  // the bus slave reads this register, not the reset net
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // address decode
  assign region_regs = access_addr[13:10] == 4'd0;
  assign region_cal = access_addr[13:10] == 4'd1;
  assign region_last = access_addr[13:9] == 5'b00100;
  assign region_matrix = access_addr[13:12] == 2'b01;
  assign region_image = access_addr[13];

  always_comb begin
    macro_ok = 1'b1;
    if (region_matrix) begin
      macro_ok = {1'b0, access_addr[11:10]} < 3'(MATRIX_MACROS);
    end else if (region_image) begin
      macro_ok = {1'b0, access_addr[12:10]} < 4'(IMAGE_MACROS);
    end
  end

  assign table_hit = (region_cal | region_last | region_matrix | region_image) & macro_ok;

  // register read mux
  assign status = {26'd0, st_clearing, st_flushing, st_jump, st_empty,
                   st_jump | st_flushing | st_clearing, st_running};

  always_comb begin
    reg_hit = region_regs;
    reg_value = '0;
    case (access_addr[9:0])
      REG_ID[11:2]: reg_value = {ID_MARK, 4'd0, 4'(REVISION), 8'(NUM_ELEMENTS)};
      REG_CONTROL[11:2]: reg_value = '0;
      REG_STATUS[11:2]: reg_value = status;
      REG_START_PIXEL[11:2]: reg_value = {12'd0, start_pixel};
      REG_FLUSH_PIXEL[11:2]: reg_value = {12'd0, flush_pixel};
      REG_RESOLVE_TIME[11:2]: reg_value = {13'd0, resolve_time};
      REG_IDLE_LIMIT[11:2]: reg_value = {8'd0, idle_limit};
      REG_POSITION[11:2]: reg_value = {12'd0, st_position};
      REG_RETIRE[11:2]: reg_value = {12'd0, st_retire};
      REG_DRAIN[11:2]: reg_value = {12'd0, st_drain};
      REG_ACCEPTED[11:2]: reg_value = counter[0];
      REG_DROP_FLAG[11:2]: reg_value = counter[1];
      REG_DROP_RESOLVE[11:2]: reg_value = counter[2];
      REG_DROP_PAD[11:2]: reg_value = counter[3];
      REG_DROP_CHANNEL[11:2]: reg_value = counter[4];
      REG_DROP_PIXEL[11:2]: reg_value = counter[5];
      REG_DRAINED[11:2]: reg_value = counter[6];
      REG_MAX_LATENCY[11:2]: reg_value = {24'd0, max_latency};
      default: reg_hit = 1'b0;
    endcase
  end

  // command check
  assign write_mask = {{8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
  assign command = access_wdata[4:0] & {5{access_wstrb[0]}};

  always_comb begin
    if (command[0]) begin
      command_ok = (command[4:1] == 4'd0) & ~st_running & ~st_clearing;
    end else if (command[1]) begin
      command_ok = command[3:2] == 2'd0;
    end else if (command[3:2] != 2'd0) begin
      command_ok = ~st_running & ~st_clearing;
    end else begin
      command_ok = 1'b1;
    end
  end

  assign access_start = (state == ACCESS_IDLE) & access_req;
  assign control_write = access_start & access_write & region_regs & (access_addr[9:0] == REG_CONTROL[11:2]);

  // a flush is judged in the cycle it reaches the scan, with the state the scan takes it by, so that a jump
  // started by a position update one cycle earlier refuses it
  assign flush_command = command_ok & command[1] & ~command[0];
  assign flush_allowed = st_running & ~st_jump & ~st_flushing;

  // access sequence
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      host_req <= 1'b0;
      cmd_start <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_clear_image <= 1'b0;
      cmd_clear_last <= 1'b0;
      counters_clear <= 1'b0;
    end else begin
      cmd_start <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_clear_image <= 1'b0;
      cmd_clear_last <= 1'b0;
      counters_clear <= 1'b0;

      case (state)
        ACCESS_IDLE: begin
          if (access_req) begin
            state <= ACCESS_DONE;
            if (table_hit && !st_running) begin
              host_req <= 1'b1;
              state <= ACCESS_TABLE;
            end else if (reg_hit && !table_hit && control_write && flush_command) begin
              cmd_flush <= 1'b1;
              state <= ACCESS_FLUSH;
            end else if (reg_hit && !table_hit && control_write) begin
              cmd_start <= command_ok & command[0];
              cmd_clear_image <= command_ok & command[2];
              cmd_clear_last <= command_ok & command[3];
              counters_clear <= command_ok & command[4];
            end
          end
        end

        ACCESS_TABLE: begin
          if (host_ack) begin
            host_req <= 1'b0;
            if (host_write) begin
              state <= ACCESS_DONE;
            end else begin
              state <= ACCESS_READ;
            end
          end
        end

        ACCESS_READ: begin
          if (host_rvalid) begin
            state <= ACCESS_DONE;
          end
        end

        ACCESS_DONE: begin
          if (!access_req) begin
            state <= ACCESS_IDLE;
          end
        end

        ACCESS_FLUSH: begin
          counters_clear <= flush_allowed & command[4];
          state <= ACCESS_DONE;
        end

        default: state <= ACCESS_IDLE;
      endcase

      // a bus reset clears the slave's access registers through their clear pins at times that differ by
      // register, so from the first core edge after it asserts no access starts and none is left waiting, and
      // no command or table request is raised; a request already raised stays until its acknowledge, and a
      // flush already raised keeps its counter clear
      if (!bus_rst_n) begin
        if (state == ACCESS_IDLE || state == ACCESS_DONE) begin
          state <= ACCESS_IDLE;
        end
        cmd_start <= 1'b0;
        cmd_flush <= 1'b0;
        cmd_clear_image <= 1'b0;
        cmd_clear_last <= 1'b0;
        if (state != ACCESS_FLUSH) begin
          counters_clear <= 1'b0;
        end
        if (!host_req) begin
          host_req <= 1'b0;
        end
      end
    end
  end

  // access data, settings and table request fields
  // these load only when an access starts or while a table read is awaited; every gate below
  // also opens in reset, so that a reset already asserted when simulation starts is applied
  // a bus reset closes the gate, so that no setting, table field or error response is loaded from the slave's
  // access registers while they clear
  assign access_load = ((access_start | (state == ACCESS_READ) | (state == ACCESS_FLUSH)) & bus_rst_n) | ~rst_n;

  clock_gate u_access_gate (
    .clk     (clk_core),
    .enable  (access_load),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_error <= 1'b0;
      access_rdata <= '0;
      host_write <= 1'b0;
      host_table <= TABLE_CAL;
      host_macro <= '0;
      host_row <= '0;
      host_word <= 1'b0;
      host_wdata <= '0;
      host_wstrb <= '0;
      start_pixel <= '0;
      flush_pixel <= '0;
      resolve_time <= '0;
      idle_limit <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (access_req) begin
            access_rdata <= '0;
            access_error <= 1'b0;
            if (table_hit && !st_running) begin
              host_write <= access_write;
              host_wdata <= access_wdata;
              host_wstrb <= access_wstrb;
              if (region_cal) begin
                host_table <= TABLE_CAL;
                host_macro <= '0;
                host_row <= access_addr[9:1];
                host_word <= access_addr[0];
              end else if (region_last) begin
                host_table <= TABLE_LAST;
                host_macro <= '0;
                host_row <= access_addr[8:0];
                host_word <= 1'b0;
              end else if (region_matrix) begin
                host_table <= TABLE_MATRIX;
                host_macro <= {1'b0, access_addr[11:10]};
                host_row <= access_addr[9:1];
                host_word <= access_addr[0];
              end else begin
                host_table <= TABLE_IMAGE;
                host_macro <= access_addr[12:10];
                host_row <= access_addr[9:1];
                host_word <= access_addr[0];
              end
            end else if (table_hit || !reg_hit) begin
              access_error <= 1'b1;
            end else if (!access_write) begin
              access_rdata <= reg_value;
            end else if (control_write) begin
              access_error <= ~command_ok;
            end else begin
              case (access_addr[9:0])
                REG_START_PIXEL[11:2]: start_pixel <= (start_pixel & ~write_mask[19:0]) | (access_wdata[19:0] & write_mask[19:0]);
                REG_FLUSH_PIXEL[11:2]: flush_pixel <= (flush_pixel & ~write_mask[19:0]) | (access_wdata[19:0] & write_mask[19:0]);
                REG_RESOLVE_TIME[11:2]: resolve_time <= (resolve_time & ~write_mask[18:0]) | (access_wdata[18:0] & write_mask[18:0]);
                REG_IDLE_LIMIT[11:2]: idle_limit <= (idle_limit & ~write_mask[23:0]) | (access_wdata[23:0] & write_mask[23:0]);
                default: ;
              endcase
            end
          end
        end

        ACCESS_READ: begin
          if (host_rvalid) begin
            access_rdata <= host_word ? host_rdata[63:32] : host_rdata[31:0];
          end
        end

        ACCESS_FLUSH: begin
          access_error <= ~flush_allowed;
        end

        default: ;
      endcase
    end
  end

  assign access_busy = state != ACCESS_IDLE;
  assign access_done = state == ACCESS_DONE;

  // counters
  assign counter_event = {cnt_drained, cnt_drop_pixel, cnt_drop_channel, cnt_drop_pad,
                          cnt_drop_resolve, cnt_drop_flag, cnt_accepted};

  // one gate for each counter, opened by its event or a clear
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (counters_clear | counter_event[i] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counters_clear) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign counter[i] = value;
  end

  // latency peak
  assign latency_load = counters_clear | (lat_valid & (lat_cycles > max_latency)) | ~rst_n;

  clock_gate u_latency_gate (
    .clk     (clk_core),
    .enable  (latency_load),
    .scan_en (scan_en),
    .gclk    (latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      max_latency <= '0;
    end else if (counters_clear) begin
      max_latency <= '0;
    end else begin
      max_latency <= lat_cycles;
    end
  end

endmodule
