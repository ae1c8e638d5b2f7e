`timescale 1ns / 1ps

module drain_select_tb #(
  parameter int ELEMENTS = 12
);

  localparam realtime CORE_HALF = 4.237ns;
  localparam int BEATS = (ELEMENTS + 1) / 2;
  localparam int COUNTS = 8;
  localparam int SEND_TIMEOUT = 64;

  logic                   clk_core = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   drain_load = 1'b0;
  logic [ELEMENTS*32-1:0] drain_sums = '0;
  logic [19:0]            drain_pixel = '0;
  logic                   drain_release;
  logic                   drain_tvalid;
  logic                   drain_tready = 1'b1;
  logic [63:0]            drain_tdata;
  logic                   drain_tlast;
  logic [19:0]            drain_tuser;

  logic [2:0]             loaded_count = '0;

  int errors = 0;
  int beats_seen = 0;

  always #(CORE_HALF) clk_core = ~clk_core;

  drain_stream #(
    .NUM_ELEMENTS (ELEMENTS)
  ) u_drain (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .drain_load    (drain_load),
    .drain_sums    (drain_sums),
    .drain_pixel   (drain_pixel),
    .drain_release (drain_release),
    .drain_tvalid  (drain_tvalid),
    .drain_tready  (drain_tready),
    .drain_tdata   (drain_tdata),
    .drain_tlast   (drain_tlast),
    .drain_tuser   (drain_tuser)
  );

  function automatic logic [31:0] element_sum(int pixel, int element);
    return {pixel[11:0], 4'hA, element[7:0], 8'h5C};
  endfunction

  function automatic logic [63:0] beat_data(int pixel, int beat);
    logic [63:0] data;
    data[31:0] = (2 * beat < ELEMENTS) ? element_sum(pixel, 2 * beat) : 32'd0;
    data[63:32] = (2 * beat + 1 < ELEMENTS) ? element_sum(pixel, 2 * beat + 1) : 32'd0;
    return data;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t %s", $time, text);
  endtask

  // the beat counter is loaded as a scan shift would leave it, with no buffer full
  task automatic load_counter(int count);
    @(negedge clk_core);
    loaded_count = count[2:0];
    force u_drain.beat = loaded_count;
    @(negedge clk_core);
    release u_drain.beat;
  endtask

  // one pixel through the stream, checked beat by beat from the counter's start value
  task automatic send_pixel(int pixel, int start);
    int count;
    int waited;
    bit done;

    @(negedge clk_core);
    for (int element = 0; element < ELEMENTS; element++) begin
      drain_sums[element*32 +: 32] = element_sum(pixel, element);
    end
    drain_pixel = 20'(pixel);
    drain_load = 1'b1;
    @(negedge clk_core);
    drain_load = 1'b0;

    count = start;
    done = 1'b0;
    waited = 0;
    while (!done) begin
      @(posedge clk_core);
      #0.1;
      waited++;
      if (waited > SEND_TIMEOUT) begin
        fail($sformatf("pixel %0d from count %0d: no last beat", pixel, start));
        return;
      end
      if (drain_tvalid !== 1'b1) begin
        if (drain_tvalid !== 1'b0) fail($sformatf("pixel %0d: drain_tvalid is unknown", pixel));
        continue;
      end

      beats_seen++;
      if ($isunknown(drain_tdata)) begin
        fail($sformatf("pixel %0d count %0d: drain_tdata is unknown (%h)", pixel, count, drain_tdata));
      end else if (count < BEATS && drain_tdata !== beat_data(pixel, count)) begin
        fail($sformatf("pixel %0d count %0d: drain_tdata %h, expected %h", pixel, count, drain_tdata,
                       beat_data(pixel, count)));
      end else if (count >= BEATS && drain_tdata !== 64'd0) begin
        fail($sformatf("pixel %0d count %0d past the last beat: drain_tdata %h, expected zero", pixel, count,
                       drain_tdata));
      end
      if (drain_tlast !== (count == BEATS - 1)) begin
        fail($sformatf("pixel %0d count %0d: drain_tlast %b", pixel, count, drain_tlast));
      end
      if (drain_tuser !== 20'(pixel)) begin
        fail($sformatf("pixel %0d count %0d: drain_tuser %h", pixel, count, drain_tuser));
      end

      done = drain_tlast === 1'b1;
      count = (count + 1) % COUNTS;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(posedge clk_core);

    // every value that three counter bits can hold, then a clean pixel after each
    for (int start = 0; start < COUNTS; start++) begin
      load_counter(start);
      send_pixel(2 * start + 1, start);
      send_pixel(2 * start + 2, 0);
      repeat (2) @(posedge clk_core);
    end

    $display("%0d elements, %0d beats per pixel, %0d beats checked", ELEMENTS, BEATS, beats_seen);
    if (errors == 0 && beats_seen > 0) begin
      $display("DRAIN-SELECT PASS");
    end else begin
      $display("DRAIN-SELECT FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
