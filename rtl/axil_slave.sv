module axil_slave (
  input  logic        clk_bus,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        core_active,

  // control bus
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // access to the core
  output logic        access_req,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_ACCEPT,
    BUS_WRITE_ACCEPT,
    BUS_WAIT,
    BUS_READ_RESPONSE,
    BUS_WRITE_RESPONSE
  } bus_state_t;

  bus_state_t state;

  logic core_ready;
  logic read_taken;
  logic write_taken;
  logic arready_held;
  logic awready_held;
  logic wready_held;
  logic transfer_load;
  logic transfer_clock;

  // the core reset reaches this port through a latch on clk_bus, so it changes only while clk_bus is high. It closes
  // the ready outputs directly, on a timed path, and the register keeps them closed until the bus edge after the
  // release
  logic ready_enable;

  always_ff @(posedge clk_bus or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
    end
  end

  assign axil_arready = arready_held & ready_enable & core_rst_n;
  assign axil_awready = awready_held & ready_enable & core_rst_n;
  assign axil_wready = wready_held & ready_enable & core_rst_n;

  // core_active and the access_* inputs are core registers, timed across one core cycle
  assign core_ready = core_active & ~access_busy;

  assign read_taken = axil_arvalid & axil_arready;
  assign write_taken = axil_awvalid & axil_awready & axil_wvalid & axil_wready;

  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
      arready_held <= 1'b0;
      awready_held <= 1'b0;
      wready_held <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_bvalid <= 1'b0;
      access_req <= 1'b0;
    end else begin
      case (state)
        // ready is raised for one cycle after valid is seen, so no input reaches a ready output
        BUS_IDLE: begin
          if (core_ready && axil_arvalid) begin
            arready_held <= 1'b1;
            state <= BUS_READ_ACCEPT;
          end else if (core_ready && axil_awvalid && axil_wvalid) begin
            awready_held <= 1'b1;
            wready_held <= 1'b1;
            state <= BUS_WRITE_ACCEPT;
          end
        end

        // a core reset that asserted since the ready was raised reaches the port only at this edge, so a
        // transfer taken here is answered at once and never reaches the core
        BUS_READ_ACCEPT: begin
          arready_held <= 1'b0;
          if (read_taken && !core_active) begin
            axil_rvalid <= 1'b1;
            state <= BUS_READ_RESPONSE;
          end else if (read_taken) begin
            access_req <= 1'b1;
            state <= BUS_WAIT;
          end else begin
            state <= BUS_IDLE;
          end
        end

        BUS_WRITE_ACCEPT: begin
          awready_held <= 1'b0;
          wready_held <= 1'b0;
          if (write_taken && !core_active) begin
            axil_bvalid <= 1'b1;
            state <= BUS_WRITE_RESPONSE;
          end else if (write_taken) begin
            access_req <= 1'b1;
            state <= BUS_WAIT;
          end else begin
            state <= BUS_IDLE;
          end
        end

        // a core reset ends the access with SLVERR so the host never waits on it
        BUS_WAIT: begin
          if (!core_active || access_done) begin
            access_req <= 1'b0;
            if (access_write) begin
              axil_bvalid <= 1'b1;
              state <= BUS_WRITE_RESPONSE;
            end else begin
              axil_rvalid <= 1'b1;
              state <= BUS_READ_RESPONSE;
            end
          end
        end

        BUS_READ_RESPONSE: begin
          if (axil_rready) begin
            axil_rvalid <= 1'b0;
            state <= BUS_IDLE;
          end
        end

        BUS_WRITE_RESPONSE: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            state <= BUS_IDLE;
          end
        end

        default: state <= BUS_IDLE;
      endcase
    end
  end

  // request and response fields
  // these load only in the accept and wait states, and the gate also opens in reset
  // so that a reset already asserted when simulation starts is applied
  assign transfer_load = (state == BUS_READ_ACCEPT) | (state == BUS_WRITE_ACCEPT) | (state == BUS_WAIT) | ~rst_n;

  clock_gate u_transfer_gate (
    .clk     (clk_bus),
    .enable  (transfer_load),
    .scan_en (scan_en),
    .gclk    (transfer_clock)
  );

  always_ff @(posedge transfer_clock or negedge rst_n) begin
    if (!rst_n) begin
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
      axil_bresp <= RESP_OKAY;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_wstrb <= '0;
    end else begin
      case (state)
        BUS_READ_ACCEPT: begin
          if (read_taken && !core_active) begin
            axil_rdata <= '0;
            axil_rresp <= RESP_SLVERR;
          end else if (read_taken) begin
            access_write <= 1'b0;
            access_addr <= axil_araddr[15:2];
          end
        end

        BUS_WRITE_ACCEPT: begin
          if (write_taken && !core_active) begin
            axil_bresp <= RESP_SLVERR;
          end else if (write_taken) begin
            access_write <= 1'b1;
            access_addr <= axil_awaddr[15:2];
            access_wdata <= axil_wdata;
            access_wstrb <= axil_wstrb;
          end
        end

        BUS_WAIT: begin
          if (!core_active || access_done) begin
            if (access_write) begin
              axil_bresp <= (!core_active || access_error) ? RESP_SLVERR : RESP_OKAY;
            end else begin
              axil_rdata <= access_rdata;
              axil_rresp <= (!core_active || access_error) ? RESP_SLVERR : RESP_OKAY;
            end
          end
        end

        default: ;
      endcase
    end
  end

endmodule
