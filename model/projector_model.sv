package projector_model_pkg;

  localparam int ROWS = 512;
  localparam int PADS = 384;
  localparam int MAX_ELEMENTS = 16;
  localparam int MATRIX_MACROS = 4;
  localparam int WINDOW = 512;
  localparam int PIXEL_MODULUS = 1 << 20;
  localparam int HALF_PIXEL_RANGE = 1 << 19;
  localparam int IDLE_STEP = 1 << 21;

  // event word
  localparam int PAD_LSB = 0;
  localparam int ENERGY_LSB = 9;
  localparam int PILEUP_BIT = 23;
  localparam int TIME_LSB = 24;
  localparam int PIXEL_LSB = 44;

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_START_PIXEL = 16'h000C;
  localparam bit [15:0] ADDR_FLUSH_PIXEL = 16'h0010;
  localparam bit [15:0] ADDR_RESOLVE_TIME = 16'h0014;
  localparam bit [15:0] ADDR_IDLE_LIMIT = 16'h0018;
  localparam bit [15:0] ADDR_POSITION = 16'h001C;
  localparam bit [15:0] ADDR_RETIRE = 16'h0020;
  localparam bit [15:0] ADDR_DRAIN = 16'h0024;
  localparam bit [15:0] ADDR_ACCEPTED = 16'h0040;
  localparam bit [15:0] ADDR_DROP_FLAG = 16'h0044;
  localparam bit [15:0] ADDR_DROP_RESOLVE = 16'h0048;
  localparam bit [15:0] ADDR_DROP_PAD = 16'h004C;
  localparam bit [15:0] ADDR_DROP_CHANNEL = 16'h0050;
  localparam bit [15:0] ADDR_DROP_PIXEL = 16'h0054;
  localparam bit [15:0] ADDR_DRAINED = 16'h0058;
  localparam bit [15:0] ADDR_MAX_LATENCY = 16'h005C;

  localparam bit [15:0] BASE_CAL = 16'h1000;
  localparam bit [15:0] BASE_LAST = 16'h2000;
  localparam bit [15:0] BASE_MATRIX = 16'h4000;
  localparam bit [15:0] BASE_IMAGE = 16'h8000;

  // control commands
  localparam bit [31:0] COMMAND_START = 32'h1;
  localparam bit [31:0] COMMAND_FLUSH = 32'h2;
  localparam bit [31:0] COMMAND_CLEAR_IMAGE = 32'h4;
  localparam bit [31:0] COMMAND_CLEAR_LAST = 32'h8;
  localparam bit [31:0] COMMAND_CLEAR_COUNTERS = 32'h10;

  // status bits
  localparam bit [31:0] STATUS_RUNNING = 32'h1;
  localparam bit [31:0] STATUS_BUSY = 32'h2;
  localparam bit [31:0] STATUS_EMPTY = 32'h4;
  localparam bit [31:0] STATUS_JUMP = 32'h8;
  localparam bit [31:0] STATUS_FLUSHING = 32'h10;
  localparam bit [31:0] STATUS_CLEARING = 32'h20;

  localparam bit [1:0] RESPONSE_OKAY = 2'd0;
  localparam bit [1:0] RESPONSE_SLVERR = 2'd2;

  typedef enum int {
    OUTCOME_ACCEPT,
    OUTCOME_DROP_PAD,
    OUTCOME_DROP_FLAG,
    OUTCOME_DROP_RESOLVE,
    OUTCOME_DROP_PIXEL,
    OUTCOME_DROP_CHANNEL,
    OUTCOME_EITHER_PIXEL
  } outcome_t;

  typedef enum int {
    TABLE_NONE,
    TABLE_REGISTER,
    TABLE_CAL,
    TABLE_LAST,
    TABLE_MATRIX,
    TABLE_IMAGE
  } table_t;

  typedef enum int {
    POSITION_IGNORED,
    POSITION_STEP,
    POSITION_JUMP,
    POSITION_DURING_JUMP,
    POSITION_AMBIGUOUS
  } position_kind_t;

  function automatic bit [63:0] event_word(int pad, int energy, bit pileup, int timestamp, int pixel);
    bit [63:0] word;
    word = '0;
    word[PAD_LSB +: 9] = pad[8:0];
    word[ENERGY_LSB +: 14] = energy[13:0];
    word[PILEUP_BIT] = pileup;
    word[TIME_LSB +: 20] = timestamp[19:0];
    word[PIXEL_LSB +: 20] = pixel[19:0];
    return word;
  endfunction

  function automatic bit [19:0] pixel_add(bit [19:0] pixel, int offset);
    return 20'(int'(pixel) + offset);
  endfunction

  function automatic int pixel_distance(bit [19:0] to_pixel, bit [19:0] from_pixel);
    bit [19:0] difference;
    difference = to_pixel - from_pixel;
    return int'(difference);
  endfunction

  // position beyond a pixel
  function automatic bit is_beyond(bit [19:0] position, bit [19:0] pixel);
    int distance;
    distance = pixel_distance(position, pixel);
    return distance >= 1 && distance < HALF_PIXEL_RANGE;
  endfunction

  function automatic int saturate_add(int sum, int weight);
    longint total;
    total = longint'(sum) + longint'(weight);
    if (total > 64'sd2147483647) total = 64'sd2147483647;
    if (total < -64'sd2147483648) total = -64'sd2147483648;
    return int'(total);
  endfunction

  function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] new_value, bit [3:0] strobe);
    bit [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) merged[8*b +: 8] = new_value[8*b +: 8];
    return merged;
  endfunction

  function automatic bit [31:0] byte_mask(bit [3:0] known);
    bit [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{known[b]}};
    return mask;
  endfunction

  class contribution;
    bit [19:0] pixel;
    int weight [MAX_ELEMENTS];
  endclass

  // An optional drain lies beyond the last pixel that a jump or flush must drain, within the
  // pixels that it drains when the normal drains in flight are counted.
  class drain_record;
    bit [19:0] pixel;
    bit taken;
    bit optional;
    bit was_optional;
    bit ends_flush;
    bit known;
    int base [MAX_ELEMENTS];
    contribution options [$];
  endclass

  class projector_model;
    int elements = MAX_ELEMENTS;
    int revision = 0;

    // tables and known bytes
    bit [63:0] cal_row [ROWS];
    bit [7:0] cal_known [ROWS];
    bit [31:0] last_row [ROWS];
    bit [3:0] last_known [ROWS];
    bit [63:0] matrix_row [MATRIX_MACROS][ROWS];
    bit [7:0] matrix_known [MATRIX_MACROS][ROWS];
    int image_sum [ROWS][MAX_ELEMENTS];
    bit [3:0] image_known [ROWS][MAX_ELEMENTS];
    contribution options [$];

    // write that may not have landed
    bit uncertain_active;
    bit [15:0] uncertain_address;
    bit [31:0] uncertain_old;
    bit [31:0] uncertain_new;

    // registers
    bit [19:0] start_pixel;
    bit [19:0] flush_pixel;
    bit [18:0] resolve_time;
    bit [23:0] idle_limit;
    bit [19:0] position;
    bit [19:0] retire;
    bit running;
    bit jumping;
    bit flushing;
    bit [19:0] jump_pixel;
    bit [19:0] schedule_next;
    bit [30:0] reference_time;

    // counters and free events
    int unsigned accepted;
    int unsigned drop_flag;
    int unsigned drop_resolve;
    int unsigned drop_pad;
    int unsigned drop_channel;
    int unsigned drop_pixel;
    int unsigned drained;
    int unsigned free_accept_or_pixel;
    int unsigned free_channel_or_pixel;

    // drains in stream order
    drain_record due [$];

    function new();
      for (int r = 0; r < ROWS; r++) begin
        cal_known[r] = '0;
        last_known[r] = '0;
        for (int m = 0; m < MATRIX_MACROS; m++)
          matrix_known[m][r] = '0;
        for (int e = 0; e < MAX_ELEMENTS; e++)
          image_known[r][e] = '0;
      end
      uncertain_active = 0;
      core_reset(0);
    endfunction

    function int image_macros();
      return (elements + 1) / 2;
    endfunction

    function int matrix_macros();
      return (elements + 3) / 4;
    endfunction

    function int beats();
      return (elements + 1) / 2;
    endfunction

    // resets

    function void core_reset(bit traffic_in_flight);
      start_pixel = '0;
      flush_pixel = '0;
      resolve_time = '0;
      idle_limit = '0;
      position = '0;
      retire = '0;
      schedule_next = '0;
      running = 0;
      jumping = 0;
      flushing = 0;
      reference_time = '0;
      clear_counters();
      due.delete();
      options.delete();
      if (traffic_in_flight) forget_written_tables();
    endfunction

    function void forget_written_tables();
      for (int r = 0; r < ROWS; r++) begin
        last_known[r] = '0;
        for (int e = 0; e < MAX_ELEMENTS; e++)
          image_known[r][e] = '0;
      end
    endfunction

    function void clear_counters();
      accepted = 0;
      drop_flag = 0;
      drop_resolve = 0;
      drop_pad = 0;
      drop_channel = 0;
      drop_pixel = 0;
      drained = 0;
      free_accept_or_pixel = 0;
      free_channel_or_pixel = 0;
    endfunction

    function void clear_image();
      for (int r = 0; r < ROWS; r++)
        for (int e = 0; e < MAX_ELEMENTS; e++) begin
          image_sum[r][e] = 0;
          image_known[r][e] = 4'hF;
        end
    endfunction

    function void clear_last();
      for (int r = 0; r < ROWS; r++) begin
        last_row[r] = '0;
        last_known[r] = 4'hF;
      end
    endfunction

    // extended time

    function bit [30:0] extend_time(bit [19:0] timestamp);
      bit [19:0] low_difference;
      int signed_difference;
      low_difference = timestamp - reference_time[19:0];
      signed_difference = int'(signed'(low_difference));
      return 31'(int'(reference_time) + signed_difference);
    endfunction

    function void advance_reference(bit [30:0] extended);
      bit [30:0] step;
      step = extended - reference_time;
      if (step < 31'(HALF_PIXEL_RANGE)) reference_time = extended;
    endfunction

    function void idle_advance(int count);
      reference_time = reference_time + 31'(count) * 31'(IDLE_STEP);
    endfunction

    // rows visited by the scrub
    function void scrub_settled();
      for (int r = 0; r < ROWS; r++)
        if (last_known[r] == 4'hF && last_row[r][20]) begin
          bit [30:0] stored;
          stored = {last_row[r][31:21], last_row[r][19:0]};
          if (31'(reference_time - stored) >= 31'(IDLE_STEP)) last_row[r][20] = 1'b0;
        end
    endfunction

    function int valid_rows();
      int count;
      count = 0;
      for (int r = 0; r < ROWS; r++)
        if (last_row[r][20]) count++;
      return count;
    endfunction

    // calibration

    function longint channel_value(bit [8:0] pad, bit [13:0] energy);
      longint gain;
      longint offset;
      longint value;
      gain = longint'(cal_row[pad][15:0]);
      offset = longint'(signed'(cal_row[pad][31:16]));
      value = longint'(energy) * gain + offset * 256;
      if (revision == 1) begin
        longint coefficient;
        longint square;
        coefficient = longint'(signed'(cal_row[pad][47:32]));
        square = longint'(energy) * longint'(energy);
        value = value + ((coefficient * square) >>> 14);
      end
      return value;
    endfunction

    function longint channel_of(bit [8:0] pad, bit [13:0] energy);
      return channel_value(pad, energy) >>> 16;
    endfunction

    function int weight_of(int channel, int element);
      int macro;
      int lane;
      macro = element / 4;
      lane = element % 4;
      return int'(signed'(matrix_row[macro][channel][16*lane +: 16]));
    endfunction

    // The model's retire pointer trails the design's, which can be at most retire_high when
    // an event reaches the range check.
    function outcome_t classify_pixel(bit [19:0] pixel, bit [19:0] retire_high);
      int spread;
      spread = pixel_distance(retire_high, retire);
      if (spread >= WINDOW) spread = 0;
      if (pixel_distance(pixel, retire_high) < WINDOW - spread) return OUTCOME_ACCEPT;
      if (pixel_distance(pixel, retire) >= WINDOW + spread) return OUTCOME_DROP_PIXEL;
      return OUTCOME_EITHER_PIXEL;
    endfunction

    function bit [19:0] retire_bound(bit [19:0] entry_position);
      if (pixel_distance(entry_position, retire) < WINDOW) return entry_position;
      return retire;
    endfunction

    // An error names a fault of the test, not of the design.
    function outcome_t process_event(bit [63:0] word, bit [19:0] retire_high, output string error);
      bit [8:0] pad;
      bit [13:0] energy;
      bit pileup;
      bit [19:0] timestamp;
      bit [19:0] pixel;
      bit [30:0] extended;
      bit [30:0] previous;
      bit previous_valid;
      bit [30:0] age;
      outcome_t pixel_class;
      longint channel;
      int row;

      error = "";
      pad = word[PAD_LSB +: 9];
      energy = word[ENERGY_LSB +: 14];
      pileup = word[PILEUP_BIT];
      timestamp = word[TIME_LSB +: 20];
      pixel = word[PIXEL_LSB +: 20];

      extended = extend_time(timestamp);
      advance_reference(extended);

      if (pad >= PADS) begin
        drop_pad++;
        return OUTCOME_DROP_PAD;
      end

      if (last_known[pad] != 4'hF) begin
        error = $sformatf("event on pad %0d whose last-time row is unknown", pad);
        return OUTCOME_DROP_PAD;
      end
      previous = {last_row[pad][31:21], last_row[pad][19:0]};
      previous_valid = last_row[pad][20];
      last_row[pad] = {extended[30:20], 1'b1, extended[19:0]};

      if (pileup) begin
        drop_flag++;
        return OUTCOME_DROP_FLAG;
      end

      age = extended - previous;
      if (previous_valid && age < 31'(resolve_time)) begin
        drop_resolve++;
        return OUTCOME_DROP_RESOLVE;
      end

      pixel_class = classify_pixel(pixel, retire_high);
      if (pixel_class == OUTCOME_DROP_PIXEL) begin
        drop_pixel++;
        return OUTCOME_DROP_PIXEL;
      end

      if (cal_known[pad][3:0] != 4'hF || (revision == 1 && cal_known[pad][5:4] != 2'b11)) begin
        error = $sformatf("event on pad %0d whose calibration row is unknown", pad);
        return OUTCOME_DROP_PAD;
      end
      channel = channel_of(pad, energy);
      if (channel < 0 || channel > 511) begin
        if (pixel_class == OUTCOME_EITHER_PIXEL) free_channel_or_pixel++;
        else drop_channel++;
        return pixel_class == OUTCOME_EITHER_PIXEL ? OUTCOME_EITHER_PIXEL : OUTCOME_DROP_CHANNEL;
      end

      for (int m = 0; m < matrix_macros(); m++)
        if (matrix_known[m][channel] != 8'hFF) begin
          error = $sformatf("event on channel %0d whose matrix row %0d is unknown", channel, m);
          return OUTCOME_DROP_CHANNEL;
        end

      row = int'(pixel) % ROWS;
      if (pixel_class == OUTCOME_EITHER_PIXEL) begin
        contribution option;
        option = new();
        option.pixel = pixel;
        for (int e = 0; e < MAX_ELEMENTS; e++)
          option.weight[e] = e < elements ? weight_of(int'(channel), e) : 0;
        options.push_back(option);
        free_accept_or_pixel++;
        return OUTCOME_EITHER_PIXEL;
      end

      for (int e = 0; e < elements; e++)
        image_sum[row][e] = saturate_add(image_sum[row][e], weight_of(int'(channel), e));
      accepted++;
      return OUTCOME_ACCEPT;
    endfunction

    function int free_options_on(bit [19:0] pixel);
      int count;
      count = 0;
      foreach (options[i])
        if (options[i].pixel == pixel) count++;
      return count;
    endfunction

    // scan control

    function void start();
      running = 1;
      jumping = 0;
      flushing = 0;
      position = start_pixel;
      retire = start_pixel;
      schedule_next = start_pixel;
      due.delete();
    endfunction

    function void schedule(bit [19:0] pixel);
      drain_record record;
      record = new();
      record.pixel = pixel;
      record.taken = 0;
      record.optional = 0;
      record.was_optional = 0;
      record.ends_flush = 0;
      due.push_back(record);
      schedule_next = pixel_add(pixel, 1);
    endfunction

    function void schedule_optional(bit [19:0] pixel);
      schedule(pixel);
      due[due.size() - 1].optional = 1;
    endfunction

    // The design's D lies from the first pixel not yet seen on the stream to the last one due,
    // because a drain can be issued and not yet streamed.
    function bit [19:0] drain_low();
      foreach (due[i])
        if (!due[i].taken) return due[i].pixel;
      return schedule_next;
    endfunction

    // pixels the position passed
    function void schedule_beyond();
      bit [19:0] pixel;
      pixel = schedule_next;
      while (is_beyond(position, pixel) && pixel_distance(pixel, retire) < WINDOW) begin
        schedule(pixel);
        pixel = pixel_add(pixel, 1);
      end
    endfunction

    function bit jump_lead(bit [19:0] pixel, bit [19:0] drain);
      int lead;
      lead = pixel_distance(pixel, drain);
      return lead >= WINDOW && lead < HALF_PIXEL_RANGE;
    endfunction

    // A jump or flush drains up to D+511 for D from low to high, so pixels beyond low+511 are
    // optional. The last pixel is the limit, or none.
    function void schedule_window(bit [19:0] low, bit [19:0] high, bit limited, bit [19:0] last);
      bit [19:0] next;
      next = schedule_next;
      while ((!limited || pixel_distance(last, next) < HALF_PIXEL_RANGE) && pixel_distance(next, low) < WINDOW) begin
        schedule(next);
        next = pixel_add(next, 1);
      end
      while ((!limited || pixel_distance(last, next) < HALF_PIXEL_RANGE) && pixel_distance(next, high) < WINDOW) begin
        schedule_optional(next);
        next = pixel_add(next, 1);
      end
    endfunction

    function position_kind_t position_update(bit [19:0] pixel);
      bit [19:0] low;
      bit [19:0] high;
      if (!running || flushing) return POSITION_IGNORED;
      if (jumping) begin
        position = pixel;
        return POSITION_DURING_JUMP;
      end
      low = drain_low();
      high = schedule_next;
      if (jump_lead(pixel, low) != jump_lead(pixel, high)) begin
        position = pixel;
        return POSITION_AMBIGUOUS;
      end
      position = pixel;
      if (jump_lead(pixel, high)) begin
        jumping = 1;
        jump_pixel = pixel;
        schedule_window(low, high, 0, '0);
        return POSITION_JUMP;
      end
      schedule_beyond();
      return POSITION_STEP;
    endfunction

    // jump drains precede later events
    function void jump_snapshot();
      foreach (due[i])
        if (!due[i].taken) take(due[i]);
    endfunction

    // A position held a jump away from the new window starts another jump over that window,
    // with the links still closed. The result is 1 for such a chained jump.
    function bit jump_end();
      retire = jump_pixel;
      schedule_next = jump_pixel;
      if (jump_lead(position, jump_pixel)) begin
        for (int i = 0; i < WINDOW; i++)
          schedule(pixel_add(jump_pixel, i));
        jump_pixel = position;
        return 1;
      end
      jumping = 0;
      schedule_beyond();
      return 0;
    endfunction

    function void flush_start();
      bit [19:0] low;
      bit [19:0] high;
      int first_new;
      flushing = 1;
      low = drain_low();
      high = schedule_next;
      first_new = due.size();
      if (pixel_distance(flush_pixel, schedule_next) < HALF_PIXEL_RANGE) schedule_window(low, high, 1, flush_pixel);
      for (int i = first_new; i < due.size(); i++)
        due[i].ends_flush = due[i].optional;
    endfunction

    function void flush_end();
      drop_optional();
      flushing = 0;
      running = 0;
      options.delete();
      clear_image();
    endfunction

    // Optional drains that did not come were never in the window, so their events were dropped.
    // A flush that stops short leaves D and R at its first missing pixel.
    function void drop_optional();
      bit [19:0] first;
      bit moved;
      moved = 0;
      while (due.size() != 0 && due[0].optional) begin
        drain_record record;
        record = due.pop_front();
        if (record.ends_flush && !moved) begin
          first = record.pixel;
          moved = 1;
        end
        if (!record.taken)
          for (int i = options.size() - 1; i >= 0; i--)
            if (options[i].pixel == record.pixel) begin
              record.options.push_front(options[i]);
              options.delete(i);
            end
        foreach (record.options[i]) begin
          free_accept_or_pixel--;
          drop_pixel++;
        end
      end
      if (moved) begin
        retire = first;
        schedule_next = first;
      end
    endfunction

    // drain: read, zero, advance
    function void take(drain_record record);
      int row;
      row = int'(record.pixel) % ROWS;
      record.taken = 1;
      record.known = 1;
      for (int e = 0; e < MAX_ELEMENTS; e++) begin
        record.base[e] = e < elements ? image_sum[row][e] : 0;
        if (e < elements && image_known[row][e] != 4'hF) record.known = 0;
        image_sum[row][e] = 0;
        image_known[row][e] = 4'hF;
      end
      for (int i = options.size() - 1; i >= 0; i--)
        if (options[i].pixel == record.pixel) begin
          record.options.push_front(options[i]);
          options.delete(i);
        end
      retire = pixel_add(record.pixel, 1);
    endfunction

    function drain_record front_drain();
      if (due.size() == 0) return null;
      if (!due[0].taken) take(due[0]);
      return due[0];
    endfunction

    // the drain that a first beat of this pixel completes
    function drain_record front_drain_for(bit [19:0] pixel);
      if (due.size() != 0 && due[0].optional) begin
        if (due[0].pixel == pixel) begin
          due[0].optional = 0;
          due[0].was_optional = 1;
        end
        else drop_optional();
      end
      return front_drain();
    endfunction

    // drained pixel against the model
    function string finish_drain(int observed [MAX_ELEMENTS]);
      drain_record record;
      int count;
      int found;
      record = front_drain();
      if (record == null) return "no drain expected";
      void'(due.pop_front());
      drained++;
      if (!record.known) return $sformatf("pixel %0d drained from a row the model does not know", record.pixel);
      count = record.options.size();
      if (count > 12) return $sformatf("pixel %0d has %0d free events, too many to resolve", record.pixel, count);
      found = -1;
      for (int subset = 0; subset < (1 << count) && found < 0; subset++) begin
        int candidate [MAX_ELEMENTS];
        bit match;
        for (int e = 0; e < MAX_ELEMENTS; e++)
          candidate[e] = record.base[e];
        for (int i = 0; i < count; i++)
          if (subset[i])
            for (int e = 0; e < elements; e++)
              candidate[e] = saturate_add(candidate[e], record.options[i].weight[e]);
        match = 1;
        for (int e = 0; e < MAX_ELEMENTS; e++)
          if (candidate[e] != observed[e]) match = 0;
        if (match) found = subset;
      end
      if (found < 0) begin
        string text;
        text = $sformatf("pixel %0d sums differ:", record.pixel);
        for (int e = 0; e < elements; e++)
          if (observed[e] != record.base[e])
            text = {text, $sformatf(" element %0d expected %0d got %0d;", e, record.base[e], observed[e])};
        if (count > 0) text = {text, $sformatf(" (%0d free events considered)", count)};
        return text;
      end
      for (int i = 0; i < count; i++) begin
        free_accept_or_pixel--;
        if (found[i]) accepted++;
        else drop_pixel++;
      end
      return "";
    endfunction

    function void expected_beat(drain_record record, int beat, output bit [63:0] data);
      int low;
      int high;
      low = 2 * beat;
      high = 2 * beat + 1;
      data[31:0] = record.base[low];
      data[63:32] = high < elements ? record.base[high] : 0;
    endfunction

    // A free event may land in either counter of its pair.
    function string check_counter(bit [15:0] address, bit [31:0] value);
      int unsigned low;
      int unsigned high;
      string name;
      case (address)
        ADDR_ACCEPTED: begin low = accepted; high = accepted + free_accept_or_pixel; name = "ACCEPTED"; end
        ADDR_DROP_FLAG: begin low = drop_flag; high = low; name = "DROP_FLAG"; end
        ADDR_DROP_RESOLVE: begin low = drop_resolve; high = low; name = "DROP_RESOLVE"; end
        ADDR_DROP_PAD: begin low = drop_pad; high = low; name = "DROP_PAD"; end
        ADDR_DROP_CHANNEL: begin low = drop_channel; high = drop_channel + free_channel_or_pixel; name = "DROP_CHANNEL"; end
        ADDR_DROP_PIXEL: begin
          low = drop_pixel;
          high = drop_pixel + free_accept_or_pixel + free_channel_or_pixel;
          name = "DROP_PIXEL";
        end
        ADDR_DRAINED: begin low = drained; high = low; name = "DRAINED"; end
        default: return $sformatf("no counter at 0x%04h", address);
      endcase
      if (value < low || value > high) begin
        if (low == high) return $sformatf("%s expected %0d got %0d", name, low, value);
        return $sformatf("%s expected %0d to %0d got %0d", name, low, high, value);
      end
      return "";
    endfunction

    function int unsigned events_counted();
      return accepted + drop_flag + drop_resolve + drop_pad + drop_channel + drop_pixel
             + free_accept_or_pixel + free_channel_or_pixel;
    endfunction

    // host address decoding

    function table_t decode(bit [15:0] address, output int macro, output int row, output int word);
      macro = 0;
      row = 0;
      word = 0;
      if (address >= BASE_IMAGE) begin
        macro = address[14:12];
        row = address[11:3];
        word = address[2];
        return macro < image_macros() ? TABLE_IMAGE : TABLE_NONE;
      end
      if (address >= BASE_MATRIX) begin
        macro = address[13:12];
        row = address[11:3];
        word = address[2];
        return macro < matrix_macros() ? TABLE_MATRIX : TABLE_NONE;
      end
      if (address >= 16'h2800) return TABLE_NONE;
      if (address >= BASE_LAST) begin
        row = address[10:2];
        return TABLE_LAST;
      end
      if (address >= BASE_CAL) begin
        row = address[11:3];
        word = address[2];
        return TABLE_CAL;
      end
      case ({address[15:2], 2'b00})
        ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_START_PIXEL, ADDR_FLUSH_PIXEL, ADDR_RESOLVE_TIME,
        ADDR_IDLE_LIMIT, ADDR_POSITION, ADDR_RETIRE, ADDR_DRAIN, ADDR_ACCEPTED, ADDR_DROP_FLAG,
        ADDR_DROP_RESOLVE, ADDR_DROP_PAD, ADDR_DROP_CHANNEL, ADDR_DROP_PIXEL, ADDR_DRAINED,
        ADDR_MAX_LATENCY: return TABLE_REGISTER;
        default: return TABLE_NONE;
      endcase
    endfunction

    function bit [31:0] identity();
      return {16'hDA90, 4'h0, 4'(revision), 8'(elements)};
    endfunction

    // table word and known bits
    function void table_word(table_t kind, int macro, int row, int word, output bit [31:0] value,
                             output bit [31:0] mask);
      value = '0;
      mask = '0;
      case (kind)
        TABLE_CAL: begin
          value = cal_row[row][32*word +: 32];
          mask = byte_mask(cal_known[row][4*word +: 4]);
        end
        TABLE_LAST: begin
          value = last_row[row];
          mask = byte_mask(last_known[row]);
        end
        TABLE_MATRIX: begin
          value = matrix_row[macro][row][32*word +: 32];
          mask = byte_mask(matrix_known[macro][row][4*word +: 4]);
        end
        TABLE_IMAGE: begin
          value = image_sum[row][2*macro + word];
          mask = byte_mask(image_known[row][2*macro + word]);
        end
        default: ;
      endcase
    endfunction

    function void set_table_word(table_t kind, int macro, int row, int word, bit [31:0] value,
                                 bit [3:0] strobe);
      case (kind)
        TABLE_CAL: begin
          cal_row[row][32*word +: 32] = merge_strobes(cal_row[row][32*word +: 32], value, strobe);
          cal_known[row][4*word +: 4] = cal_known[row][4*word +: 4] | strobe;
        end
        TABLE_LAST: begin
          last_row[row] = merge_strobes(last_row[row], value, strobe);
          last_known[row] = last_known[row] | strobe;
        end
        TABLE_MATRIX: begin
          matrix_row[macro][row][32*word +: 32] = merge_strobes(matrix_row[macro][row][32*word +: 32], value, strobe);
          matrix_known[macro][row][4*word +: 4] = matrix_known[macro][row][4*word +: 4] | strobe;
        end
        TABLE_IMAGE: begin
          image_sum[row][2*macro + word] = int'(merge_strobes(image_sum[row][2*macro + word], value, strobe));
          image_known[row][2*macro + word] = image_known[row][2*macro + word] | strobe;
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] register_value(bit [15:0] address);
      case ({address[15:2], 2'b00})
        ADDR_ID: return identity();
        ADDR_START_PIXEL: return {12'h0, start_pixel};
        ADDR_FLUSH_PIXEL: return {12'h0, flush_pixel};
        ADDR_RESOLVE_TIME: return {13'h0, resolve_time};
        ADDR_IDLE_LIMIT: return {8'h0, idle_limit};
        ADDR_POSITION: return {12'h0, position};
        ADDR_RETIRE: return {12'h0, retire};
        ADDR_DRAIN: return {12'h0, schedule_next};
        default: return '0;
      endcase
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      case ({address[15:2], 2'b00})
        ADDR_START_PIXEL: start_pixel = 20'(merge_strobes({12'h0, start_pixel}, data, strobe));
        ADDR_FLUSH_PIXEL: flush_pixel = 20'(merge_strobes({12'h0, flush_pixel}, data, strobe));
        ADDR_RESOLVE_TIME: resolve_time = 19'(merge_strobes({13'h0, resolve_time}, data, strobe));
        ADDR_IDLE_LIMIT: idle_limit = 24'(merge_strobes({8'h0, idle_limit}, data, strobe));
        default: ;
      endcase
    endfunction

    // commands need byte 0
    function bit [4:0] commands_of(bit [31:0] data, bit [3:0] strobe);
      return strobe[0] ? data[4:0] : 5'b0;
    endfunction

    // allowed commands
    function bit command_allowed(bit [4:0] commands, bit clearing);
      if (commands[0]) return commands == 5'b00001 && !running && !clearing;
      if (commands[1]) return (commands & 5'b01101) == 0 && running && !jumping && !flushing;
      if (commands[3:2] != 0) return !running && !clearing;
      return 1;
    endfunction

    // expected response and data
    function void host_expect(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                              bit clearing, output bit [1:0] response, output bit [31:0] value,
                              output bit [31:0] mask);
      table_t kind;
      int macro;
      int row;
      int word;
      kind = decode(address, macro, row, word);
      value = '0;
      mask = 32'hFFFF_FFFF;
      response = RESPONSE_OKAY;
      if (kind == TABLE_NONE) begin
        response = RESPONSE_SLVERR;
        return;
      end
      if (kind != TABLE_REGISTER && running) begin
        response = RESPONSE_SLVERR;
        return;
      end
      if (kind == TABLE_REGISTER) begin
        if (write && {address[15:2], 2'b00} == ADDR_CONTROL && !command_allowed(commands_of(data, strobe), clearing))
          response = RESPONSE_SLVERR;
        if (!write) value = register_value(address);
        return;
      end
      if (!write) table_word(kind, macro, row, word, value, mask);
    endfunction

    function void host_write_table(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      table_t kind;
      int macro;
      int row;
      int word;
      kind = decode(address, macro, row, word);
      set_table_word(kind, macro, row, word, data, strobe);
    endfunction

    // write that may not have landed
    function void host_write_uncertain(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      table_t kind;
      int macro;
      int row;
      int word;
      bit [31:0] mask;
      kind = decode(address, macro, row, word);
      uncertain_active = 1;
      uncertain_address = {address[15:2], 2'b00};
      if (kind == TABLE_REGISTER) begin
        uncertain_old = register_value(address);
        uncertain_new = register_value(address);
        write_register(address, data, strobe);
        uncertain_new = register_value(address);
        write_register(address, uncertain_old, 4'hF);
        return;
      end
      table_word(kind, macro, row, word, uncertain_old, mask);
      if (mask != 32'hFFFF_FFFF) begin
        uncertain_active = 0;
        return;
      end
      uncertain_new = merge_strobes(uncertain_old, data, strobe);
    endfunction

    // A read settles a write that may not have landed.
    function string check_read(bit [15:0] address, bit [31:0] observed);
      table_t kind;
      int macro;
      int row;
      int word;
      bit [31:0] value;
      bit [31:0] mask;
      kind = decode(address, macro, row, word);
      if (uncertain_active && uncertain_address == {address[15:2], 2'b00}) begin
        if (observed != uncertain_old && observed != uncertain_new)
          return $sformatf("read 0x%04h expected 0x%08h or 0x%08h (write may or may not land) got 0x%08h",
                           address, uncertain_old, uncertain_new, observed);
        uncertain_active = 0;
        if (kind == TABLE_REGISTER) write_register(address, observed, 4'hF);
        else set_table_word(kind, macro, row, word, observed, 4'hF);
        return "";
      end
      if (kind == TABLE_REGISTER) begin
        value = register_value(address);
        mask = 32'hFFFF_FFFF;
      end
      else table_word(kind, macro, row, word, value, mask);
      if (kind == TABLE_LAST && value[20] && ((observed ^ value) & mask) == 32'h0010_0000) begin
        bit [30:0] stored;
        stored = {value[31:21], value[19:0]};
        if (31'(reference_time - stored) >= 31'(IDLE_STEP)) return "";
      end
      if (((observed ^ value) & mask) != 0)
        return $sformatf("read 0x%04h expected 0x%08h (mask 0x%08h) got 0x%08h", address, value, mask, observed);
      return "";
    endfunction
  endclass

endpackage
