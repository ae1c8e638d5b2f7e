module matrix_fetch #(
  parameter int NUM_ELEMENTS = 16
) (
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // slot after the checks
  input  logic                               checked_accept,
  input  logic                               checked_matrix_host,
  input  logic                               checked_matrix_write,
  input  logic [8:0]                         checked_channel,

  // host table access
  input  logic [2:0]                         host_macro,
  input  logic [7:0]                         host_byte_mask,
  input  logic [31:0]                        host_wdata,
  output logic                               host_rvalid,
  output logic [63:0]                        host_rdata,

  // matrix macros
  output logic [(NUM_ELEMENTS+3)/4-1:0]      matrix_enable,
  output logic [(NUM_ELEMENTS+3)/4-1:0]      matrix_write,
  output logic [8:0]                         matrix_addr,
  output logic [63:0]                        matrix_wdata,
  output logic [63:0]                        matrix_wmask,
  input  logic [(NUM_ELEMENTS+3)/4*64-1:0]   matrix_rdata,

  // weights to the lanes, elements 0 to 7 in the first cycle and 8 to 15 in the second
  output logic [127:0]                       weight_bus,
  output logic                               weight_load_low,
  output logic                               weight_load_high
);

  localparam int MACROS = (NUM_ELEMENTS + 3) / 4;

  logic [MACROS-1:0]    macro_select;
  logic [MACROS*64-1:0] matrix_q;
  logic [255:0]         weights;
  logic                 s7_accept;
  logic                 s8_accept;
  logic                 s9_accept;
  logic                 s7_host_read;
  logic                 s8_host_read;
  logic [63:0]          host_macro_data;
  logic                 read_q;
  logic                 matrix_clock;
  logic                 host_clock;

  // the held host access selects its macro well ahead of the slot
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      macro_select <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        macro_select[m] <= host_macro == 3'(m);
      end
    end
  end

  // macro controls
  for (genvar m = 0; m < MACROS; m++) begin : g_control
    assign matrix_enable[m] = checked_accept | (checked_matrix_host & macro_select[m]);
    assign matrix_write[m] = checked_matrix_write & macro_select[m];
  end

  assign matrix_addr = checked_channel;
  assign matrix_wdata = {host_wdata, host_wdata};

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign matrix_wmask[b*8 +: 8] = {8{host_byte_mask[b]}};
  end

  // macro output registers
  // a macro output changes only at a read edge. The enable is set by reset, so that the
  // registers follow the outputs through a reset as before
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b1;
    end else begin
      read_q <= checked_accept | (checked_matrix_host & ~checked_matrix_write);
    end
  end

  clock_gate u_matrix_gate (
    .clk     (clk_core),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (matrix_clock)
  );

  always_ff @(posedge matrix_clock) begin
    matrix_q <= matrix_rdata;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s7_accept <= 1'b0;
      s8_accept <= 1'b0;
      s9_accept <= 1'b0;
      s7_host_read <= 1'b0;
      s8_host_read <= 1'b0;
    end else begin
      s7_accept <= checked_accept;
      s8_accept <= s7_accept;
      s9_accept <= s8_accept;
      s7_host_read <= checked_matrix_host & ~checked_matrix_write;
      s8_host_read <= s7_host_read;
    end
  end

  // the macro output holds until the next read, two cycles on, so it serves both halves
  assign weights = 256'(matrix_q);
  assign weight_bus = s8_accept ? weights[127:0] : weights[255:128];
  assign weight_load_low = s8_accept;
  assign weight_load_high = s9_accept;

  // host read
  always_comb begin
    host_macro_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (macro_select[m]) begin
        host_macro_data = matrix_q[m*64 +: 64];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      host_rvalid <= 1'b0;
    end else begin
      host_rvalid <= s8_host_read;
    end
  end

  clock_gate u_host_gate (
    .clk     (clk_core),
    .enable  (s8_host_read | host_rvalid),
    .scan_en (scan_en),
    .gclk    (host_clock)
  );

  always_ff @(posedge host_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else begin
      host_rdata <= s8_host_read ? host_macro_data : '0;
    end
  end

endmodule
