module drain_stream #(
  parameter int NUM_ELEMENTS = 16
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       drain_load,
  input  logic [NUM_ELEMENTS*32-1:0] drain_sums,
  input  logic [19:0]                drain_pixel,
  output logic                       drain_release,
  output logic                       drain_tvalid,
  input  logic                       drain_tready,
  output logic [63:0]                drain_tdata,
  output logic                       drain_tlast,
  output logic [19:0]                drain_tuser
);

  localparam int BEATS = (NUM_ELEMENTS + 1) / 2;
  localparam int BEAT_W = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int LAST_BEAT = BEATS - 1;
  localparam int COUNT_BEATS = 1 << BEAT_W;

  logic                       lanes_pending;
  logic                       copy;
  logic                       fill_select;
  logic                       send_select;
  logic [1:0]                 full;
  logic [BEAT_W-1:0]          beat;
  logic                       out_free;
  logic                       send;
  logic                       send_last;
  logic                       send_clock;
  logic [BEATS*64-1:0]        buffer_sums [2];
  logic [19:0]                buffer_pixel [2];
  logic [BEATS*64-1:0]        lane_beats;
  logic [COUNT_BEATS*64-1:0]  send_sums;

  // lanes to buffer copy
  assign copy = (drain_load | lanes_pending) & ~full[fill_select];

  // an odd element count leaves the upper half of the last beat zero
  if (BEATS * 2 == NUM_ELEMENTS) begin : g_even
    assign lane_beats = drain_sums;
  end else begin : g_odd
    assign lane_beats = {32'd0, drain_sums};
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                buffer_clock;
    logic [BEATS*64-1:0] sums;
    logic [19:0]         pixel;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (copy & (fill_select == b[0])),
      .scan_en (scan_en),
      .gclk    (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      sums <= lane_beats;
      pixel <= drain_pixel;
    end

    assign buffer_sums[b] = sums;
    assign buffer_pixel[b] = pixel;
  end

  // beat selection
  assign out_free = ~drain_tvalid | drain_tready;
  assign send = out_free & full[send_select];
  assign send_last = beat == LAST_BEAT[BEAT_W-1:0];

  // counts past the last beat, which only a scan shift can leave in the counter, send zero
  if (COUNT_BEATS == BEATS) begin : g_every_count
    assign send_sums = buffer_sums[send_select];
  end else begin : g_past_last
    assign send_sums = {{(COUNT_BEATS - BEATS) * 64{1'b0}}, buffer_sums[send_select]};
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lanes_pending <= 1'b0;
      fill_select <= 1'b0;
      full <= '0;
      drain_release <= 1'b0;
      drain_tvalid <= 1'b0;
    end else begin
      lanes_pending <= (drain_load | lanes_pending) & ~copy;
      if (copy) begin
        fill_select <= ~fill_select;
      end

      // a buffer is free again once its last beat is in the output register
      for (int b = 0; b < 2; b++) begin
        if (copy && fill_select == b[0]) begin
          full[b] <= 1'b1;
        end else if (send && send_last && send_select == b[0]) begin
          full[b] <= 1'b0;
        end
      end

      drain_release <= drain_tvalid & drain_tready & drain_tlast;

      if (out_free) begin
        drain_tvalid <= full[send_select];
      end
    end
  end

  // beat counter and output register, clocked when a beat is sent
  // the gate also opens in reset, so that a reset already asserted when simulation starts is applied
  clock_gate u_send_gate (
    .clk     (clk_core),
    .enable  (send | ~rst_n),
    .scan_en (scan_en),
    .gclk    (send_clock)
  );

  always_ff @(posedge send_clock or negedge rst_n) begin
    if (!rst_n) begin
      send_select <= 1'b0;
      beat <= '0;
      drain_tdata <= '0;
      drain_tlast <= 1'b0;
      drain_tuser <= '0;
    end else begin
      if (send_last) begin
        beat <= '0;
        send_select <= ~send_select;
      end else begin
        beat <= beat + 1'b1;
      end

      drain_tdata <= send_sums[beat*64 +: 64];
      drain_tlast <= send_last;
      drain_tuser <= buffer_pixel[send_select];
    end
  end

endmodule
