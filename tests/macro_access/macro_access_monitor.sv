module macro_access_monitor #(
  parameter int NUM_ELEMENTS = 16
) (
  input  logic                 clk_core,
  input  logic                 rst_core_sync_n,

  // merge register
  input  logic                 slot_load,
  input  dap_pkg::slot_kind_t  slot_kind,
  input  logic                 slot_scrub,
  input  logic [8:0]           slot_row,
  input  logic [19:0]          slot_pixel,
  input  dap_pkg::table_t      slot_host_table,
  input  logic [2:0]           slot_host_macro,
  input  logic                 st_running,
  input  logic                 st_flushing,

  // checks
  input  logic                 checked_accept,

  // macro controls
  input  logic                 cal_write,
  input  logic                 last_write,
  input  logic [8:0]           last_addr,
  input  logic [(NUM_ELEMENTS+3)/4-1:0] matrix_write,
  input  logic [(NUM_ELEMENTS+1)/2-1:0] image_write,
  input  logic [8:0]           image_addr
);

  import dap_pkg::*;

  localparam int LANES = (NUM_ELEMENTS + 1) / 2;
  localparam int MATRIX_MACROS = (NUM_ELEMENTS + 3) / 4;
  localparam int MACROS = LANES + MATRIX_MACROS + 2;
  localparam int CAL = LANES + MATRIX_MACROS;
  localparam int LAST = CAL + 1;
  localparam int HISTORY = 16;
  localparam int PADS = 384;

  // edges from the slot's issue edge to each access
  localparam int TABLE_READ_EDGE = 1;
  localparam int LAST_WRITE_EDGE = 2;
  localparam int MATRIX_READ_EDGE = 5;
  localparam int IMAGE_READ_EDGE = 7;
  localparam int IMAGE_WRITE_EDGE = 10;

  typedef enum int {
    CAUSE_NONE,
    EVENT_READ,
    EVENT_WRITE,
    EVENT_READ_FORWARDED,
    DRAIN_READ,
    DRAIN_READ_FORWARDED,
    DRAIN_CLEAR,
    CLEAR_COMMAND,
    CLEAR_FLUSH,
    LAST_CLEAR,
    HOST_READ,
    HOST_WRITE,
    SCRUB_READ_IDLE,
    SCRUB_READ_DRAIN,
    SCRUB_READ_CLEAR,
    SCRUB_READ_HOST,
    SCRUB_WRITE_BACK,
    EVENT_READ_SKIPPED,
    DRAIN_READ_SKIPPED,
    CAUSES
  } cause_t;

  typedef struct {
    bit          valid;
    slot_kind_t  kind;
    bit          scrub;
    bit [8:0]    row;
    bit [19:0]   pixel;
    table_t      host_table;
    bit [2:0]    host_macro;
    bit          running;
    bit          flushing;
    bit          accepted;
  } slot_t;

  string cause_names [CAUSES] = '{"none", "event_read", "event_write", "event_read_forwarded", "drain_read",
                                  "drain_read_forwarded", "drain_clear", "clear_command", "clear_flush",
                                  "last_clear", "host_read", "host_write", "scrub_read_idle", "scrub_read_drain",
                                  "scrub_read_clear", "scrub_read_host", "scrub_write_back", "event_read_skipped",
                                  "drain_read_skipped"};

  slot_t        slots [HISTORY];
  longint       edge_count = 0;
  bit           issue_before = 0;
  longint       counts [MACROS][CAUSES];
  longint       enabled [MACROS];
  longint       unclassified = 0;
  longint       unknown_before_reset = 0;
  bit           released = 0;
  longint       event_slots = 0;
  longint       accepted_slots = 0;
  int           trace = 0;
  string        trace_name;
  logic [MACROS-1:0] men;
  logic [MACROS-1:0] wen;

  // the enables as the macros see them
  for (genvar k = 0; k < LANES; k++) begin : g_image
    assign men[k] = u_image[k].u_sram.u_macro.A_MEN;
    assign wen[k] = u_image[k].u_sram.u_macro.A_WEN;
  end

  for (genvar m = 0; m < MATRIX_MACROS; m++) begin : g_matrix
    assign men[LANES + m] = u_matrix[m].u_sram.u_macro.A_MEN;
    assign wen[LANES + m] = u_matrix[m].u_sram.u_macro.A_WEN;
  end

  assign men[CAL] = u_cal.u_macro.A_MEN;
  assign wen[CAL] = u_cal.u_macro.A_WEN;
  assign men[LAST] = u_last.u_macro.A_MEN;
  assign wen[LAST] = u_last.u_macro.A_WEN;

  function automatic string macro_name(int index);
    if (index < LANES) return $sformatf("u_image[%0d]", index);
    if (index < CAL) return $sformatf("u_matrix[%0d]", index - LANES);
    if (index == CAL) return "u_cal";
    return "u_last";
  endfunction

  function automatic slot_t slot_at(longint issue_edge);
    slot_t none;
    none.valid = 0;
    if (issue_edge < 1) return none;
    return slots[issue_edge % HISTORY];
  endfunction

  function automatic bit host_of(slot_t slot, table_t table_name, int index, bit write);
    slot_kind_t kind;
    kind = write ? SLOT_HOST_WRITE : SLOT_HOST_READ;
    return slot.kind == kind && slot.host_table == table_name && slot.host_macro == 3'(index);
  endfunction

  // a slot writes its whole image row when it carries an accepted event, a drain or a clear
  function automatic bit row_writer(slot_t slot);
    return slot.valid && ((slot.kind == SLOT_EVENT && slot.accepted) || slot.kind == SLOT_DRAIN
                          || slot.kind == SLOT_CLEAR_IMAGE);
  endfunction

  // the previous slot writes the same row, so the lane takes its sum register
  function automatic bit forwarded(slot_t slot, slot_t previous);
    return row_writer(previous) && previous.pixel[8:0] == slot.pixel[8:0];
  endfunction

  // classification table
  function automatic cause_t image_cause(int k, bit write, slot_t slot, slot_t previous);
    if (!slot.valid) return CAUSE_NONE;
    if (!write) begin
      if (slot.kind == SLOT_EVENT && slot.accepted)
        return forwarded(slot, previous) ? EVENT_READ_FORWARDED : EVENT_READ;
`ifndef MACRO_ACCESS_FAULT
      if (slot.kind == SLOT_DRAIN) return forwarded(slot, previous) ? DRAIN_READ_FORWARDED : DRAIN_READ;
`endif
      if (host_of(slot, TABLE_IMAGE, k, 0)) return HOST_READ;
    end else begin
      if (slot.kind == SLOT_EVENT && slot.accepted) return EVENT_WRITE;
      if (slot.kind == SLOT_DRAIN) return DRAIN_CLEAR;
      if (slot.kind == SLOT_CLEAR_IMAGE) return slot.running ? CLEAR_FLUSH : CLEAR_COMMAND;
      if (host_of(slot, TABLE_IMAGE, k, 1)) return HOST_WRITE;
    end
    return CAUSE_NONE;
  endfunction

  function automatic cause_t matrix_cause(int m, bit write, slot_t slot);
    if (!slot.valid) return CAUSE_NONE;
    if (!write && slot.kind == SLOT_EVENT && slot.accepted) return EVENT_READ;
    if (host_of(slot, TABLE_MATRIX, m, write)) return write ? HOST_WRITE : HOST_READ;
    return CAUSE_NONE;
  endfunction

  function automatic cause_t cal_cause(bit write, slot_t slot);
    if (!slot.valid) return CAUSE_NONE;
    if (!write && slot.kind == SLOT_EVENT) return EVENT_READ;
    if (host_of(slot, TABLE_CAL, 0, write)) return write ? HOST_WRITE : HOST_READ;
    return CAUSE_NONE;
  endfunction

  function automatic cause_t scrub_cause(slot_t slot);
    case (slot.kind)
      SLOT_IDLE: return SCRUB_READ_IDLE;
      SLOT_DRAIN: return SCRUB_READ_DRAIN;
      SLOT_CLEAR_IMAGE: return SCRUB_READ_CLEAR;
      SLOT_HOST_READ, SLOT_HOST_WRITE: return SCRUB_READ_HOST;
      default: return CAUSE_NONE;
    endcase
  endfunction

  function automatic cause_t last_cause(bit write, slot_t slot);
    if (!slot.valid) return CAUSE_NONE;
    if (!write) begin
      if (slot.kind == SLOT_EVENT) return EVENT_READ;
      if (host_of(slot, TABLE_LAST, 0, 0)) return HOST_READ;
      if (slot.scrub) return scrub_cause(slot);
    end else begin
      if (slot.kind == SLOT_EVENT && slot.row < 9'(PADS)) return EVENT_WRITE;
      if (slot.kind == SLOT_CLEAR_LAST) return LAST_CLEAR;
      if (host_of(slot, TABLE_LAST, 0, 1)) return HOST_WRITE;
      if (slot.scrub) return SCRUB_WRITE_BACK;
    end
    return CAUSE_NONE;
  endfunction

  function automatic void count(int index, cause_t cause);
    counts[index][cause]++;
    if (trace != 0) $fdisplay(trace, "%0d %0d %0d", edge_count, index, int'(cause));
  endfunction

  function automatic void refuse(int index, bit write, slot_t slot, string why);
    unclassified++;
    $error("macro access unclassified: edge %0d %s %s, %s (slot valid %0d kind %0d scrub %0d accepted %0d row %0d pixel %0d)",
           edge_count, macro_name(index), write ? "write" : "read", why, slot.valid, slot.kind, slot.scrub,
           slot.accepted, slot.row, slot.pixel);
  endfunction

  initial begin
    if ($value$plusargs("macro_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) $fatal(1, "macro access: cannot write %s", trace_name);
    end
  end

  // every edge of the core clock, with the values from before it
  always @(posedge clk_core) begin
    slot_t   slot;
    slot_t   previous;
    cause_t  cause;
    bit      write;

    edge_count++;

    if (!rst_core_sync_n) begin
      foreach (slots[i]) slots[i].valid = 0;
    end else begin
      // the merge register now holds the slot of the previous edge
      if (issue_before) begin
        slot.valid = 1;
        slot.kind = slot_kind;
        slot.scrub = slot_scrub;
        slot.row = slot_row;
        slot.pixel = slot_pixel;
        slot.host_table = slot_host_table;
        slot.host_macro = slot_host_macro;
        slot.running = st_running;
        slot.flushing = st_flushing;
        slot.accepted = 0;
        slots[(edge_count - 1) % HISTORY] = slot;
        if (slot_kind == SLOT_EVENT) event_slots++;
      end else begin
        slots[(edge_count - 1) % HISTORY].valid = 0;
      end

      // the checks' verdict reaches the checked register at the slot's fifth edge
      if (slot_at(edge_count - MATRIX_READ_EDGE).valid && checked_accept) begin
        slots[(edge_count - MATRIX_READ_EDGE) % HISTORY].accepted = 1;
        accepted_slots++;
      end
    end

    issue_before = slot_load & rst_core_sync_n;
    if (rst_core_sync_n === 1'b1) released = 1;

    for (int index = 0; index < MACROS; index++) begin
      write = wen[index];
      // before the first reset release the synchronized reset, and with it every enable, is unknown
      if (men[index] !== 1'b1) begin
        if (men[index] !== 1'b0 && !released) unknown_before_reset++;
        else if (men[index] !== 1'b0) refuse(index, write, slot_at(0), "enable unknown");
        continue;
      end
      enabled[index]++;

      if (index < LANES) begin
        slot = slot_at(edge_count - (write ? IMAGE_WRITE_EDGE : IMAGE_READ_EDGE));
        previous = slot_at(edge_count - IMAGE_READ_EDGE - 2);
        cause = image_cause(index, write, slot, previous);
        if (cause != CAUSE_NONE && image_addr != slot.pixel[8:0]) begin
          refuse(index, write, slot, $sformatf("address %0d is not the slot's row", image_addr));
          continue;
        end
      end else if (index < CAL) begin
        slot = slot_at(edge_count - MATRIX_READ_EDGE);
        cause = matrix_cause(index - LANES, write, slot);
      end else if (index == CAL) begin
        slot = slot_at(edge_count - TABLE_READ_EDGE);
        cause = cal_cause(write, slot);
      end else begin
        slot = slot_at(edge_count - (write ? LAST_WRITE_EDGE : TABLE_READ_EDGE));
        cause = last_cause(write, slot);
        if (cause != CAUSE_NONE && !write && last_addr != slot.row) begin
          refuse(index, write, slot, $sformatf("address %0d is not the slot's row", last_addr));
          continue;
        end
      end

      if (cause == CAUSE_NONE) refuse(index, write, slot, "no cause in the table");
      else count(index, cause);
    end

    // image reads that an event or drain slot did not issue
    if (rst_core_sync_n) begin
      slot = slot_at(edge_count - IMAGE_READ_EDGE);
      previous = slot_at(edge_count - IMAGE_READ_EDGE - 2);
      if (slot.valid && ((slot.kind == SLOT_EVENT && slot.accepted) || slot.kind == SLOT_DRAIN)) begin
        for (int k = 0; k < LANES; k++) begin
          if (men[k] === 1'b1) continue;
          if (!forwarded(slot, previous)) refuse(k, 0, slot, "read missing without forwarding");
          else count(k, slot.kind == SLOT_DRAIN ? DRAIN_READ_SKIPPED : EVENT_READ_SKIPPED);
        end
      end
    end
  end

  final begin
    longint total;
    if (trace != 0) $fclose(trace);
    $display("MACRO ACCESS EDGES %0d", edge_count);
    $display("MACRO ACCESS SLOTS events %0d accepted %0d", event_slots, accepted_slots);
    $display("MACRO ACCESS UNKNOWN before the first reset release %0d macro edges", unknown_before_reset);
    for (int index = 0; index < MACROS; index++) begin
      total = 0;
      for (int c = 1; c < CAUSES; c++) begin
        if (cause_t'(c) != EVENT_READ_SKIPPED && cause_t'(c) != DRAIN_READ_SKIPPED) total += counts[index][c];
        if (counts[index][c] != 0) $display("MACRO ACCESS COUNT %s %s %0d", macro_name(index), cause_names[c], counts[index][c]);
      end
      $display("MACRO ACCESS ENABLED %s %0d classified %0d", macro_name(index), enabled[index], total);
      if (total != enabled[index]) unclassified++;
    end
    if (unclassified == 0) $display("MACRO ACCESS PASS");
    else $display("MACRO ACCESS FAIL %0d unclassified", unclassified);
  end

endmodule
