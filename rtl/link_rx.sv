module link_rx (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [63:0] link_data,
  input  logic [7:0]  cycle,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic [7:0]  fifo_stamp,
  input  logic        fifo_pop,
  output logic [3:0]  accept_count,
  output logic        empty
);

  localparam int DEPTH = dap_pkg::FIFO_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  logic             accept;
  logic             push;
  logic             held_valid;
  logic             held_valid_next;
  logic [63:0]      held_data;
  logic [7:0]       held_stamp;
  logic             held_clock;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             pointer_clock;
  logic             room;
  logic [71:0]      entry [DEPTH];

  // handshake
  assign link_ready = open & room;
  assign accept = link_valid & link_ready;

  // the held event moves on whenever the fifo has room or frees an entry now
  assign push = held_valid & ((count != DEPTH[PTR_W:0]) | fifo_pop);

  assign held_valid_next = accept | (held_valid & ~push);
  assign count_next = count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, fifo_pop};

  // link register
  clock_gate u_held_gate (
    .clk     (clk_core),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= link_data;
    held_stamp <= cycle;
  end

  // occupancy and pointers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      held_valid <= held_valid_next;

      // ready comes from a register so no input reaches it in the same cycle
      room <= ~held_valid_next | (count_next != DEPTH[PTR_W:0]);
    end
  end

  // the count, pointers and accept count change only on an accept, push or pop; the gate also
  // opens in reset, so that a reset already asserted when simulation starts is applied
  clock_gate u_pointer_gate (
    .clk     (clk_core),
    .enable  (accept | push | fifo_pop | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      accept_count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (accept) begin
        accept_count <= accept_count + 1'b1;
      end
    end
  end

  // fifo entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] data;
    logic [7:0]  stamp;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (push & (write_ptr == i[PTR_W-1:0])),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= held_data;
      stamp <= held_stamp;
    end

    assign entry[i] = {stamp, data};
  end

  // head of the fifo
  assign fifo_valid = count != '0;
  assign {fifo_stamp, fifo_data} = entry[read_ptr];

  assign empty = ~held_valid & (count == '0);

endmodule
