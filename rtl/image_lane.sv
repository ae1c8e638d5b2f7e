module image_lane #(
  parameter int ELEMENTS = 2
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // image macro
  input  logic                     image_read,
  input  logic [63:0]              image_rdata,
  output logic [63:0]              image_wdata,

  // weights of this lane's elements
  input  logic                     weight_load,
  input  logic [ELEMENTS*16-1:0]   weight_bus,

  // accumulate controls, two cycles before the sum register loads
  input  logic                     add_next,
  input  logic                     zero_next,
  input  logic                     host_next,
  input  logic                     forward_next,
  input  logic                     drain_next,
  input  logic [31:0]              host_wdata,

  output logic [63:0]              read_data,
  output logic [ELEMENTS*32-1:0]   drain_sums
);

  localparam logic [31:0] SUM_MAX = 32'h7fff_ffff;
  localparam logic [31:0] SUM_MIN = 32'h8000_0000;

  logic                   op_add;
  logic                   op_zero;
  logic                   op_host;
  logic                   forward;
  logic                   drain_capture;
  logic                   read_issued;
  logic                   image_clock;
  logic                   weight_clock;
  logic                   sum_clock;
  logic                   drain_clock;
  logic [63:0]            image_q;
  logic [ELEMENTS*16-1:0] weight_q;
  logic [ELEMENTS*32-1:0] sum_q;

  function automatic logic [31:0] saturating_add(input logic [31:0] sum, input logic [15:0] weight);
    logic [32:0] total;
    total = {sum[31], sum} + {{17{weight[15]}}, weight};
    if (total[32] != total[31]) begin
      return total[32] ? SUM_MIN : SUM_MAX;
    end
    return total[31:0];
  endfunction

  // controls are registered in the lane so that no single register drives every lane
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      op_add <= 1'b0;
      op_zero <= 1'b0;
      op_host <= 1'b0;
      forward <= 1'b0;
      drain_capture <= 1'b0;
    end else begin
      op_add <= add_next;
      op_zero <= zero_next;
      op_host <= host_next;
      forward <= forward_next;
      drain_capture <= drain_next;
    end
  end

  // macro output register
  // the macro output changes only at a read edge, so the register loads on the edge after a read,
  // and on every edge while the lane is in reset
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b1;
    end else begin
      read_issued <= image_read;
    end
  end

  clock_gate u_image_gate (
    .clk     (clk_core),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (image_clock)
  );

  always_ff @(posedge image_clock) begin
    image_q <= image_rdata;
  end

  // weight register
  clock_gate u_weight_gate (
    .clk     (clk_core),
    .enable  (weight_load),
    .scan_en (scan_en),
    .gclk    (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_q <= weight_bus;
  end

  // sum and drain registers
  clock_gate u_sum_gate (
    .clk     (clk_core),
    .enable  (op_add | op_zero | op_host),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  clock_gate u_drain_gate (
    .clk     (clk_core),
    .enable  (drain_capture),
    .scan_en (scan_en),
    .gclk    (drain_clock)
  );

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    logic [31:0] operand;
    logic [31:0] sum_next;
    logic [31:0] sum;
    logic [31:0] drained;

    // the previous slot's sum replaces the macro output when it wrote this row
    assign operand = forward ? sum_q[e*32 +: 32] : image_q[e*32 +: 32];

    always_comb begin
      if (op_zero) begin
        sum_next = '0;
      end else if (op_host) begin
        sum_next = host_wdata;
      end else begin
        sum_next = saturating_add(operand, weight_q[e*16 +: 16]);
      end
    end

    always_ff @(posedge sum_clock) begin
      sum <= sum_next;
    end

    always_ff @(posedge drain_clock) begin
      drained <= operand;
    end

    assign sum_q[e*32 +: 32] = sum;
    assign drain_sums[e*32 +: 32] = drained;
  end

  // a lane with one element writes zero to the upper word
  if (ELEMENTS == 2) begin : g_pair
    assign image_wdata = sum_q;
  end else begin : g_single
    assign image_wdata = {32'd0, sum_q};
  end

  assign read_data = image_q;

endmodule
