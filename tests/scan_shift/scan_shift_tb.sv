`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40ns;
  localparam realtime DRIVE_AT = 5ns;
  localparam realtime SAMPLE_AT = 35ns;
  localparam int ZERO_BITS = 64;
  localparam int RANDOM_BITS = 2048;
  localparam int STREAM_BITS = 1 + ZERO_BITS + RANDOM_BITS;
  localparam int MAX_REPORTS = 20;

  // shift mode: one tester clock on both clock ports, resets held off at the ports
  logic         tester_clock = 1'b0;
  logic         clk_core;
  logic         clk_bus;
  logic         rst_core_n = 1'b1;
  logic         rst_bus_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         link0_valid = 1'b0;
  logic         link0_ready;
  logic [63:0]  link0_data = '0;
  logic         link1_valid = 1'b0;
  logic         link1_ready;
  logic [63:0]  link1_data = '0;
  logic         link2_valid = 1'b0;
  logic         link2_ready;
  logic [63:0]  link2_data = '0;
  logic         link3_valid = 1'b0;
  logic         link3_ready;
  logic [63:0]  link3_data = '0;
  logic         pos_valid = 1'b0;
  logic [19:0]  pos_pixel = '0;
  logic         drain_tvalid;
  logic         drain_tready = 1'b0;
  logic [63:0]  drain_tdata;
  logic         drain_tlast;
  logic [19:0]  drain_tuser;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  assign clk_core = tester_clock;
  assign clk_bus = tester_clock;

  dap_projector u_dut (.*);

  always begin
    #(PERIOD / 2);
    tester_clock = ~tester_clock;
  end

  // lengths from the chain report; twice the longest bounds the search
  int expected_length [CHAINS];
  int max_length;
  int cycles;
  int failures;

  task automatic report(string what);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FAIL %s", what);
    end
  endtask

  // stream of each chain: a walking one, zeros, then random bits
  bit    stream [CHAINS][];
  logic  observed [CHAINS][];
  int    length [CHAINS];

  function automatic bit stream_bit(int chain, int cycle);
    if (cycle < STREAM_BITS) begin
      return stream[chain][cycle];
    end
    return 1'b0;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
    end
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      max_length = max_length > 2 * expected_length[chain] ? max_length : 2 * expected_length[chain];
    end
    cycles = STREAM_BITS + max_length + 2;

    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[STREAM_BITS];
      observed[chain] = new[cycles];
      stream[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index <= ZERO_BITS; bit_index++) begin
        stream[chain][bit_index] = 1'b0;
      end
      for (int bit_index = ZERO_BITS + 1; bit_index < STREAM_BITS; bit_index++) begin
        stream[chain][bit_index] = $urandom_range(1);
      end
    end

    // bit c enters each chain at rising edge c and is seen at scan_out after edge c + length - 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(SAMPLE_AT - DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(PERIOD - SAMPLE_AT);
    end

    // flops start unknown, so nothing known leaves a chain before its first bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        if (!$isunknown(observed[chain][cycle])) begin
          first_known = cycle;
        end
      end
      if (first_known < 0) begin
        report($sformatf("chain %0d: nothing known at scan_out in %0d cycles", chain, cycles));
        continue;
      end
      length[chain] = first_known + 1;
      if (length[chain] > max_length) begin
        report($sformatf("chain %0d: %0d cycles to the first bit, above the bound of %0d", chain, length[chain], max_length));
        continue;
      end

      mismatches = 0;
      for (int bit_index = 0; bit_index < STREAM_BITS; bit_index++) begin
        logic seen;
        seen = observed[chain][bit_index + length[chain] - 1];
        if (seen !== stream[chain][bit_index]) begin
          mismatches++;
          if (mismatches <= 3) begin
            report($sformatf("chain %0d: bit %0d came out as %b, %b went in", chain, bit_index, seen, stream[chain][bit_index]));
          end
        end
      end
      if (mismatches > 3) begin
        report($sformatf("chain %0d: %0d of %0d bits wrong", chain, mismatches, STREAM_BITS));
      end
      if (length[chain] != expected_length[chain]) begin
        report($sformatf("chain %0d: %0d flops shifted, the chain report lists %0d", chain, length[chain], expected_length[chain]));
      end
      $display("chain %0d: length %0d, report %0d, %0d bits compared, %0d wrong",
               chain, length[chain], expected_length[chain], STREAM_BITS, mismatches);
    end

    $display("%0d shift cycles at %0.1f ns", cycles, PERIOD);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d findings", failures);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
