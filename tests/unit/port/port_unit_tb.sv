// ============================================================================
// port_unit_tb.sv
// Port unit testbench, skewed lanes, two clocks, both modes
// ============================================================================

`timescale 1ps / 1ps

module port_unit_tb
  import efifo_pkg::*;
#(
  parameter int COLUMNS = 6000
);

  typedef lane_word_t [LANES-1:0] column_t;

  import "DPI-C" function void efifo_dpi_create();
  import "DPI-C" function void efifo_dpi_configure(int port, int mode, int watermark, int hysteresis,
                                                   int min_gap, int recognition, int limit);
  import "DPI-C" function void efifo_dpi_write(int port, longint unsigned time_ps,
                                               longint unsigned word0, longint unsigned word1,
                                               longint unsigned word2, longint unsigned word3);
  import "DPI-C" function void efifo_dpi_tx_tick_slots(longint unsigned time_ps, int reset, int lost,
                                                     int slots);
  import "DPI-C" function void efifo_dpi_keep_deleted(int keep);
  import "DPI-C" function void efifo_dpi_keep_output(int columns, int codes);
  import "DPI-C" function int efifo_dpi_pop_code(int port, int lane, output int code);
  import "DPI-C" function int efifo_dpi_pop_column(int port, output longint unsigned word0,
                                                   output longint unsigned word1,
                                                   output longint unsigned word2,
                                                   output longint unsigned word3, output int op);
  import "DPI-C" function longint unsigned efifo_dpi_counter(int port, int index);
  import "DPI-C" function int efifo_dpi_violations();
  import "DPI-C" function string efifo_dpi_last_error();

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  int           rx_period = 20000;
  int           tx_period = 20100;
  int           seed = 1;
  logic         rx_clock = 1'b0;
  logic         tx_clock = 1'b0;
  logic         rx_reset_n = 1'b0;
  logic         rx_device_reset_n = 1'b0;
  logic         tx_reset_n = 1'b0;
  logic         rx_running = 1'b1;
  port_config_t port_config = PORT_CONFIG_RESET;

  // Outside case files the watermark register is 0, so the copy carries the
  // default of the mode and the model is given 0
  int start_mode = 0;
  int mode_change_at = 0;

  initial begin
    case_mode = $value$plusargs("case=%s", case_file);
    if (case_mode) tx_period = 20000;
    void'($value$plusargs("rx_period=%d", rx_period));
    void'($value$plusargs("tx_period=%d", tx_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lost_delay=%d", lost_delay));
    void'($value$plusargs("mode=%d", start_mode));
    void'($value$plusargs("mode_change_at=%d", mode_change_at));
    void'($value$plusargs("frame_shortest=%d", frame_shortest));
    void'($value$plusargs("frame_spread=%d", frame_spread));
    void'($value$plusargs("starved=%d", starved));
    void'($value$plusargs("spacing=%d", spacing_test));
    read_flips();
    random_state = seed;
    if (case_mode) begin
      source_end = 1 << 30;
      read_case();
    end else begin
      port_config.mode      = start_mode != 0;
      port_config.watermark = start_mode != 0 ? 5'(WATERMARK_257B) : 5'(WATERMARK_8B10B);
      build_source();
      build_arrivals();
    end

    efifo_dpi_create();
    efifo_dpi_keep_deleted(1);
    model_mode = int'(port_config.mode);
    efifo_dpi_keep_output(1, model_mode);
    efifo_dpi_configure(0, model_mode, case_mode ? int'(port_config.watermark) : 0,
                        int'(port_config.hysteresis), int'(port_config.min_gap),
                        int'(port_config.recognition), int'(port_config.limit));

    forever begin
      #(rx_period / 2) if (rx_running) rx_clock = 1'b1;
      #(rx_period - rx_period / 2) rx_clock = 1'b0;
    end
  end

  initial begin
    #1;
    forever #(tx_period / 2) tx_clock = !tx_clock;
  end

  // A second transmit reset in mid-traffic, or a pause of the source with a
  // lost report, when asked for. Either may drop columns.
  int   tx_reset_at = 0;
  int   pause_at = 0;
  logic tx_lost = 1'b0;
  logic interrupted;

  assign interrupted = tx_reset_at > 0 || pause_at > 0 || mode_change_at > 0 || starved > 0;

  initial begin
    void'($value$plusargs("tx_reset_at=%d", tx_reset_at));
    repeat (5) @(posedge tx_clock);
    tx_reset_n <= 1'b1;
    if (tx_reset_at > 0) begin
      repeat (tx_reset_at) @(posedge tx_clock);
      tx_reset_n <= 1'b0;
      repeat (3) @(posedge tx_clock);
      tx_reset_n <= 1'b1;
    end

    // Transmit resets of a case
    forever begin
      @(posedge tx_clock);
      if (reset_request > 0) begin
        tx_reset_n <= 1'b0;
        repeat (reset_request) @(posedge tx_clock);
        tx_reset_n     <= 1'b1;
        reset_request  = 0;
        fault_end_slot = slot_index;
        $display("%0t slot %0d: transmit reset released", $time, slot_index);
      end
    end
  end

  // The device reset of the receive side is released with the first
  // receive reset and never asserted again
  initial begin
    repeat (8) @(posedge rx_clock);
    rx_reset_n        <= 1'b1;
    rx_device_reset_n <= 1'b1;
    if (case_mode) begin
      if (parse_errors == 0) run_case();
      else case_done = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  lane_word_t [LANES-1:0] rx_word;
  logic       [LANES-1:0] rx_word_valid;
  lane_word_t [LANES-1:0] tx_word;
  logic                   tx_word_load;
  logic                   misaligned;
  logic                   dropped;
  logic                   probe_write;
  logic [159:0]           probe_column;
  logic                   deletion;
  logic                   insertion;
  logic                   underflow;
  logic                   overflow;
  logic                   abort;
  logic                   lost_drain;
  lane_word_t [LANES-1:0] deleted_word;
  logic                   marker_spacing;
  logic       [LANES-1:0] deskew_corrected;
  logic       [LANES-1:0] deskew_uncorrectable;
  logic       [LANES-1:0] elastic_corrected;
  logic       [LANES-1:0] elastic_uncorrectable;
  logic                   probe_decision;
  logic                   probe_mode;
  logic       [LANES-1:0] lanes_locked = '1;

  port_unit #(
    .PORT (0)
  ) u_dut (
    .rx_clock      (rx_clock),
    .rx_reset_n    (rx_reset_n),
    .rx_device_reset_n (rx_device_reset_n),
    .rx_word       (rx_word),
    .rx_word_valid (rx_word_valid),
    .rx_locked     (lanes_locked),
    .rx_config     (port_config),
    .misaligned    (misaligned),
    .dropped       (dropped),
    .marker_spacing       (marker_spacing),
    .deskew_corrected     (deskew_corrected),
    .deskew_uncorrectable (deskew_uncorrectable),
    .probe_write   (probe_write),
    .probe_column  (probe_column),
    .tx_clock      (tx_clock),
    .tx_reset_n    (tx_reset_n),
    .tx_lost       (tx_lost),
    .tx_config     (port_config),
    .tx_word       (tx_word),
    .tx_word_load  (tx_word_load),
    .deletion      (deletion),
    .insertion     (insertion),
    .underflow     (underflow),
    .overflow      (overflow),
    .aborted       (abort),
    .lost_drain    (lost_drain),
    .engine_state  (),
    .deleted_word  (deleted_word),
    .elastic_corrected     (elastic_corrected),
    .elastic_uncorrectable (elastic_uncorrectable),
    .probe_unaligned (),
    .probe_decision  (probe_decision),
    .probe_mode      (probe_mode)
  );

  // The port's transmit lanes, for their line groups in 257b
  logic [LANES-1:0][9:0] tx_group;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tx_lane u_lane (
      .tx_clock   (tx_clock),
      .tx_reset_n (tx_reset_n),
      .word       (tx_word[lane]),
      .word_load  (tx_word_load),
      .mode       (port_config.mode),
      .tx_group   (tx_group[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Source stream
  // --------------------------------------------------------------------------

  // Frames of up to 537 words with a slow receive clock starve the servo of
  // sites, so the level runs down to an underflow inside a frame while
  // columns still arrive
  column_t source[$];
  int      random_state = 1;
  int      frame_shortest = 9;
  int      frame_spread = 60;
  int      starved = 0;

  function automatic int next_random(int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic lane_word_t ordered_set(logic [31:0] data, word_class_t word_class, logic flag);
    return '{flag: flag, word_class: word_class, control: OS_CONTROL, data: data};
  endfunction

  function automatic column_t whole(lane_word_t word);
    column_t column;
    for (int lane = 0; lane < LANES; lane++) column[lane] = word;
    return column;
  endfunction

  int since_mark = 0;

  task automatic push(column_t column, logic in_frame);
    source.push_back(column);
    since_mark++;
    if (!in_frame && since_mark >= 64 + next_random(40)) begin
      source.push_back(whole(ordered_set(OS_MARK, CLASS_MARK, 1'b0)));
      since_mark = 0;
    end
  endtask

  // Marker spacings around both limits, with IDLE between the markers.
  // 40, 58 and 4,097 are events, 59 and 4,096 are not, and 4,200 is one
  // event at its 4,097th column.
  int spacing_plan[6] = '{40, 58, 59, 4097, 4096, 4200};
  int spacing_test = 0;
  int spacing_section = 0;

  task automatic add_spacing_section();
    column_t idle = whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0));
    column_t mark = whole(ordered_set(OS_MARK, CLASS_MARK, 1'b0));
    while (since_mark < 64) push(idle, 1'b0);
    spacing_section = source.size();
    source.push_back(mark);
    foreach (spacing_plan[index]) begin
      repeat (spacing_plan[index] - 1) source.push_back(idle);
      source.push_back(mark);
    end
    since_mark = 0;
  endtask

  task automatic build_source();
    logic [31:0] sequences[4] = '{OS_NOS, OS_OLS, OS_LR, OS_LRR};
    int          length = COLUMNS;
    while (source.size() < length) begin
      int choice = next_random(10);
      if (spacing_test != 0 && spacing_section == 0 && source.size() >= COLUMNS / 2) begin
        add_spacing_section();
        length = COLUMNS + source.size() - spacing_section;
      end
      repeat (2 + next_random(4)) push(whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0)), 1'b0);
      if (choice < 7) begin
        int words = frame_shortest + next_random(frame_spread);
        column_t column;
        for (int index = 0; index < words; index++) begin
          lane_word_t word;
          if (index == 0)              word = ordered_set(OS_SOFN3, CLASS_SOF, 1'b0);
          else if (index == words - 1) word = ordered_set(OS_EOFN, CLASS_EOF, 1'b0);
          else                         word = '{flag: 1'b0, word_class: CLASS_DATA, control: 4'b0,
                                                data: 32'(next_random(1 << 23)) ^ 32'(index << 23)};
          column[index % LANES] = word;
          if (index % LANES == LANES - 1 || index == words - 1) begin
            for (int lane = index % LANES + 1; lane < LANES; lane++)
              column[lane] = ordered_set(OS_IDLE, CLASS_FILL, 1'b0);
            push(column, index != words - 1);
          end
        end
      end else if (choice < 9) begin
        logic [31:0] data = sequences[next_random(4)];
        int length = 1 + next_random(8);
        for (int index = 0; index < length; index++)
          push(whole(ordered_set(data, CLASS_SEQ, index == 0)), 1'b0);
      end else begin
        push(whole(ordered_set(OS_R_RDY, CLASS_SIGNAL, 1'b0)), 1'b0);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Skewed lanes
  // --------------------------------------------------------------------------

  // In 8b/10b a lane delivers a word every four receive cycles. In 257b it
  // delivers each word when its last bit has arrived, in blocks of eight
  // words that start at a bit offset of the lane's own, so words come two to
  // five cycles apart. A mode change drops the lock of every lane, and after
  // RELOCK cycles the lanes pick up the source further on in the new format.
  localparam int RELOCK = 400;
  localparam int RELOCK_SKIP = 60;

  int skew[LANES] = '{5, 37, 0, 62};
  int rx_cycle = 0;

  // Checks stop when the source runs dry
  int source_end = 40 + 4 * COLUMNS;

  // Each lane pauses for the same 400 cycles, shifted by its skew, so the
  // lanes stay aligned. The side is reported lost pause_lost cycles into the
  // pause and present again 500 cycles later. The default of 100 is short
  // enough for the 8b/10b level. 257b spends its level in about 3.2 cycles a
  // column and needs an earlier report to drain rather than underflow.
  int pause_lost = 100;
  int lane_cycle[LANES] = '{default: 0};
  int arrival_cycle[LANES][$];
  int arrival_column[LANES][$];
  int next_arrival[LANES] = '{default: 0};

  // Last bit of word w in a 257b block, counted from the header
  function automatic int word_end(column_t block[8], int lane, int word);
    int first = 8;
    for (int index = 7; index >= 0; index--)
      if (block[index][lane].control == OS_CONTROL) first = index;
    return 32 * word + 31 + (first < 8 ? (word < first ? 9 : 1) : 1);
  endfunction

  // Columns first to last - 1 from receive cycle start on, in one mode
  task automatic add_segment(int lane, int mode, int first, int last, int start, int stop);
    if (mode == 0) begin
      for (int column = first; column < last; column++) begin
        int cycle = start + skew[lane] + 4 * (column - first);
        if (cycle >= stop) break;
        arrival_cycle[lane].push_back(cycle);
        arrival_column[lane].push_back(column);
      end
    end else begin
      // The lane's first word sits at word slot offset of a block whose
      // header is bit_offset bits into the segment, earlier words are data
      int offset = next_random(8);
      int bit_offset = next_random(257);
      for (int column = first; column < last; column++) begin
        int     slot = offset + column - first;
        int     block_first = column - slot % 8;
        column_t block[8];
        int     cycle;
        for (int index = 0; index < 8; index++)
          block[index] = block_first + index >= first && block_first + index < source.size() ?
                         source[block_first + index] : '0;
        cycle = start + skew[lane] + (bit_offset + 257 * (slot / 8) + word_end(block, lane, slot % 8)) / 10;
        if (cycle >= stop) break;
        arrival_cycle[lane].push_back(cycle);
        arrival_column[lane].push_back(column);
      end
    end
  endtask

  task automatic build_arrivals();
    int last_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mode_change_at == 0) begin
        add_segment(lane, start_mode, 0, source.size(), 40, 1 << 30);
      end else begin
        int resume;
        add_segment(lane, start_mode, 0, source.size(), 40, mode_change_at);
        resume = (mode_change_at - 40) / (start_mode != 0 ? 3 : 4) + RELOCK_SKIP;
        add_segment(lane, 1 - start_mode, resume, source.size(), mode_change_at + RELOCK, 1 << 30);
      end
      if (arrival_cycle[lane][$] > last_cycle) last_cycle = arrival_cycle[lane][$];
    end
    source_end = last_cycle + 1;
  endtask

  initial begin
    void'($value$plusargs("pause_at=%d", pause_at));
    void'($value$plusargs("pause_lost=%d", pause_lost));
  end

  always @(posedge rx_clock) begin
    rx_cycle <= rx_cycle + 1;
    if (mode_change_at > 0 && !case_mode)
      lanes_locked <= rx_cycle < mode_change_at || rx_cycle >= mode_change_at + RELOCK ? '1 : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic paused = pause_at > 0 && rx_cycle >= pause_at + skew[lane] &&
                               rx_cycle < pause_at + skew[lane] + 400;
      automatic int   slot = rx_cycle - segment_base - skew[lane];
      rx_word_valid[lane] <= 1'b0;
      if (case_mode) begin
        if (segment_running && slot >= 0 && slot % 4 == 0 && slot / 4 < segment_valid.size() &&
            segment_valid[slot / 4]) begin
          rx_word[lane]       <= segment_column[slot / 4][lane];
          rx_word_valid[lane] <= 1'b1;
        end
      end else begin
        if (!paused) lane_cycle[lane] <= lane_cycle[lane] + 1;
        if (!paused && next_arrival[lane] < arrival_cycle[lane].size() &&
            arrival_cycle[lane][next_arrival[lane]] == lane_cycle[lane]) begin
          rx_word[lane]       <= source[arrival_column[lane][next_arrival[lane]]][lane];
          rx_word_valid[lane] <= 1'b1;
          next_arrival[lane]++;
        end
      end
    end
  end

  // The transmit copy of the mode follows the receive side at the same cycle
  int tx_count = 0;

  always @(posedge tx_clock) begin
    tx_count <= tx_count + 1;
    if (mode_change_at > 0 && !case_mode && tx_count == mode_change_at) begin
      port_config.mode      <= !port_config.mode;
      port_config.watermark <= port_config.mode ? 5'(WATERMARK_8B10B) : 5'(WATERMARK_257B);
    end
  end

  // A case reports its side lost a fixed delay after the loss and present
  // again after the lock qualification
  always @(posedge tx_clock) begin
    tx_cycle++;
    if (case_mode) begin
      if (loss_pending && tx_cycle >= loss_cycle + lost_delay) begin
        tx_lost      <= 1'b1;
        loss_pending = 1'b0;
      end else if (!loss_pending && side_up && tx_lost && tx_cycle >= lock_cycle + PRESENT_CYCLES) begin
        tx_lost <= 1'b0;
      end
    end else begin
      if (pause_at > 0 && rx_cycle == pause_at + pause_lost) tx_lost <= 1'b1;
      if (pause_at > 0 && rx_cycle == pause_at + pause_lost + 500) tx_lost <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reference model, fed with the written columns and the transmit edges
  // --------------------------------------------------------------------------

  // The model takes the decisions of the port at each edge, and a new
  // transmit copy of the mode at the edge that first holds it, which is the
  // edge of the restart. With deleted columns kept, a deletion slot pops the
  // deleted column (op 5) before the column sent in its place.
  int model_mode = 0;
  int model_compared = 0;
  int model_errors = 0;
  int deleted_compared = 0;
  int mode_compared[2] = '{0, 0};
  int groups_compared = 0;

  always @(posedge rx_clock) begin
    if (probe_write) begin
      automatic column_t column = column_t'(probe_column);
      elastic_writes++;
      column = as_read(column, elastic_writes);
      efifo_dpi_write(0, longint'($time), 64'(column[0]), 64'(column[1]), 64'(column[2]), 64'(column[3]));
    end
  end

  function automatic logic pop_model(output longint unsigned words[LANES], output int op);
    if (efifo_dpi_pop_column(0, words[0], words[1], words[2], words[3], op) == 0) begin
      if (model_errors++ < 10) $display("ERROR %0t model has no column", $time);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // In 257b the model gives the line group of every lane from edge 8 on, in
  // the tick of the edge that registers it, so it is compared one edge later.
  // Its 8b/10b code groups are not kept.
  always @(posedge tx_clock) begin
    longint unsigned words[LANES];
    int              op;
    int              code;
    if (rx_cycle < source_end && !case_done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (efifo_dpi_pop_code(0, lane, code) != 0) begin
          groups_compared++;
          if (10'(code) != tx_group[lane]) begin
            if (model_errors++ < 10)
              $display("ERROR %0t lane %0d line group %010b, model %010b", $time, lane, tx_group[lane], 10'(code));
          end
        end
      end
      if (int'(probe_mode) != model_mode) begin
        model_mode = int'(probe_mode);
        efifo_dpi_keep_output(1, model_mode);
        efifo_dpi_configure(0, model_mode, 0, int'(port_config.hysteresis), int'(port_config.min_gap),
                            int'(port_config.recognition), int'(port_config.limit));
      end
      efifo_dpi_tx_tick_slots(longint'($time), int'(!tx_reset_n),
                              int'({u_dut.probe_unaligned, 3'b000, tx_lost}), int'(probe_decision));
    end
    if (deletion && rx_cycle < source_end && !case_done) begin
      if (pop_model(words, op)) begin
        deleted_compared++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (op != 5 || words[lane] != 64'(deleted_word[lane])) begin
            if (model_errors++ < 10)
              $display("ERROR %0t deleted column lane %0d: %010h, model %010h (op %0d)",
                       $time, lane, deleted_word[lane], words[lane], op);
          end
        end
      end
    end
    if (tx_word_load && rx_cycle < source_end && !case_done) begin
      if (pop_model(words, op)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (words[lane] != 64'(tx_word[lane])) begin
            if (model_errors++ < 10)
              $display("ERROR %0t column %0d lane %0d: sent %010h, model %010h (op %0d)",
                       $time, model_compared, lane, tx_word[lane], words[lane], op);
          end
        end
      end
      model_compared++;
      mode_compared[model_mode]++;
    end
  end

  // --------------------------------------------------------------------------
  // Slot decisions against the schedule
  // --------------------------------------------------------------------------

  // Edge 0 is the first edge out of a transmit reset, or the edge after the
  // one that first holds a new mode. 8b/10b decides at edges 3, 7, 11 and so
  // on, 257b decides column 8 b + w at edge 2 + floor((257 b + 32 w) / 10).
  int   schedule_edge = 0;
  int   schedule_column = 0;
  int   schedule_mode = -1;
  int   schedule_checked = 0;
  int   schedule_decisions = 0;
  int   schedule_errors = 0;

  function automatic int decision_edge(int column);
    return 2 + (257 * (column / 8) + 32 * (column % 8)) / 10;
  endfunction

  always @(posedge tx_clock) begin
    if (!tx_reset_n || int'(probe_mode) != schedule_mode) begin
      schedule_mode   = int'(probe_mode);
      schedule_edge   = 0;
      schedule_column = 0;
      if (probe_decision && tx_reset_n) begin
        if (schedule_errors++ < 5) $display("ERROR %0t decision at the edge of a mode change", $time);
      end
    end else begin
      automatic logic expected = schedule_mode != 0 ? schedule_edge == decision_edge(schedule_column)
                                                   : schedule_edge % 4 == 3;
      schedule_checked++;
      if (expected) schedule_column++;
      if (probe_decision) schedule_decisions++;
      if (probe_decision != expected) begin
        if (schedule_errors++ < 5)
          $display("ERROR %0t edge %0d in mode %0d: decision %0b, schedule %0b", $time, schedule_edge,
                   schedule_mode, probe_decision, expected);
      end
      schedule_edge++;
    end
  end

  // --------------------------------------------------------------------------
  // Level under the servo
  // --------------------------------------------------------------------------

  // From the hundredth TRAFFIC slot after entry the level of every slot stays
  // within three columns of the band W - H to W + H. The band needs the level
  // sum of eight slots beyond 8 (W + H) or below 8 (W - H), and a pending
  // request waits for a site, which the source offers every 20 columns or so.
  int level_slots = 0;
  int level_low = 1 << 30;
  int level_high = 0;
  int level_sum = 0;
  int traffic_slots = 0;
  int low_slots = 0;
  int traffic_underflows = 0;

  always @(posedge tx_clock) begin
    if (!case_mode && rx_cycle < source_end && u_dut.u_engine.decide) begin
      if (int'(u_dut.u_engine.state) == 3) begin
        automatic int level = int'(u_dut.u_engine.level);
        traffic_slots++;
        if (level > 0 && level <= 4) low_slots++;
        if (level == 0 && !u_dut.engine_lost && !u_dut.u_engine.draining) traffic_underflows++;
        if (traffic_slots > 100) begin
          level_slots++;
          level_sum += level;
          if (level < level_low)  level_low = level;
          if (level > level_high) level_high = level;
        end
      end else begin
        traffic_slots = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Written columns follow the source from a marker on
  // --------------------------------------------------------------------------

  column_t written[$];
  int      errors = 0;

  always @(posedge rx_clock) begin
    if (probe_write) written.push_back(column_t'(probe_column));
    if (misaligned || dropped) begin
      $display("ERROR misaligned %0b dropped %0b", misaligned, dropped);
      errors++;
    end
  end

  // The engine flushes until the alignment has crossed into its clock, so
  // the first written column can follow the alignment marker.
  task automatic check_written();
    foreach (source[start]) begin
      if (written.size() > 0 && source[start] == written[0]) begin
        // Columns that arrive during a flush are not written
        int matched = 0;
        int position = start;
        while (matched < written.size() && position < source.size()) begin
          if (same_column(source[position], written[matched])) matched++;
          else if (!interrupted) break;
          position++;
        end
        if (matched == written.size()) begin
          $display("written columns follow the source from column %0d", start);
          return;
        end
      end
    end
    $display("ERROR written columns do not follow the source");
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Sent columns follow the written ones
  // --------------------------------------------------------------------------

  column_t sent[$];
  int      deletions = 0;
  int      insertions = 0;
  int      events_bad = 0;
  int      underflow_count = 0;
  int      drains = 0;

  always @(posedge tx_clock) begin
    if (rx_cycle < source_end && !case_done) begin
      if (tx_word_load) sent.push_back(tx_word);
      if (deletion) deletions++;
      if (insertion) insertions++;
      if ((underflow && starved == 0) || overflow || (!interrupted && (abort || lost_drain))) events_bad++;
      if (underflow) underflow_count++;
      if (lost_drain) drains++;
    end
  end

  function automatic logic removable(column_t column);
    return column[0] == column[1] && column[0] == column[2] && column[0] == column[3] &&
           (column[0].word_class == CLASS_FILL || column[0].word_class == CLASS_SEQ);
  endfunction

  // Drops every FILL, SEQ and MARK column and compares what is left in order
  task automatic compare_streams();
    column_t expected[$];
    column_t actual[$];
    int      start = -1;
    foreach (source[index])
      if (!removable(source[index]) && source[index][0].word_class != CLASS_MARK)
        expected.push_back(source[index]);
    // The source sends no EOFa, so an abort column is the engine's own
    foreach (sent[index]) begin
      if (has_error(sent[index])) error_columns++;
      else if (!removable(sent[index]) && sent[index][0].word_class != CLASS_MARK &&
               sent[index][0].data != OS_EOFA)
        actual.push_back(sent[index]);
    end
    if (actual.size() == 0) begin
      $display("ERROR nothing sent");
      errors++;
      return;
    end
    foreach (expected[index]) if (start < 0 && expected[index] == actual[0]) start = index;
    if (start < 0) begin
      $display("ERROR first sent column not in the source");
      errors++;
      return;
    end
    // A transmit reset drops columns, so the sent ones need only keep their order
    begin
      int position = start;
      foreach (actual[index]) begin
        while ((interrupted || flips.size() > 0) && position < expected.size() &&
               expected[position] != actual[index])
          position++;
        if (position >= expected.size() || expected[position] != actual[index]) begin
          $display("ERROR sent column %0d differs", index);
          errors++;
          return;
        end
        position++;
      end
    end
    $display("compared %0d frame and signal columns from source column %0d", actual.size(), start);
  endtask

  // --------------------------------------------------------------------------
  // Bank errors injected by the RAM model
  // --------------------------------------------------------------------------

  // The same +ram_flipN=PATH:WRITE:BIT[:BIT] arguments that the RAM model
  // takes. A double error reaches the engine as an ERROR word, so the model
  // is given the column as the elastic bank returns it.
  typedef struct {
    logic        elastic;
    int          lane;
    int          write;
    int          bits;
    logic [46:0] mask;
  } flip_t;

  flip_t flips[$];
  int    elastic_writes = 0;
  int    deskew_writes[LANES] = '{default: 0};
  int    flips_reached[2][2];
  int    flip_errors = 0;
  int    error_columns = 0;

  function automatic int find(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return index;
    return -1;
  endfunction

  function automatic void read_flips();
    string spec;
    for (int index = 0; index < 8; index++) begin
      automatic flip_t flip;
      automatic int    field[$];
      automatic int    lane_at;
      if (!$value$plusargs($sformatf("ram_flip%0d=%%s", index), spec)) continue;
      for (int position = 0; position < spec.len(); position++)
        if (spec.getc(position) == ":") field.push_back(position);
      lane_at = find(spec, "g_lane[");
      if (field.size() < 2 || lane_at < 0 || (find(spec, "u_elastic") < 0 && find(spec, "u_deskew") < 0)) begin
        $display("ERROR ram_flip%0d: %s names no bank lane", index, spec);
        flip_errors++;
        continue;
      end
      flip.elastic = find(spec, "u_elastic") >= 0;
      flip.lane    = spec.getc(lane_at + 7) - "0";
      flip.write   = spec.substr(field[0] + 1, field[1] - 1).atoi();
      flip.bits    = field.size() - 1;
      flip.mask    = '0;
      for (int bit_field = 1; bit_field < field.size(); bit_field++)
        flip.mask[spec.substr(field[bit_field] + 1,
                              bit_field + 1 < field.size() ? field[bit_field + 1] - 1 : spec.len() - 1).atoi()] = 1'b1;
      flips.push_back(flip);
      $display("bank error %0d: %s bank lane %0d, write %0d, %0d bits", index, flip.elastic ? "elastic" : "deskew",
               flip.lane, flip.write, flip.bits);
    end
  endfunction

  function automatic logic has_error(column_t column);
    foreach (column[lane]) if (column[lane].word_class == CLASS_ERROR) return 1'b1;
    return 1'b0;
  endfunction

  // An ERROR word from a double error stands for any source word
  function automatic logic same_column(column_t expected, column_t actual);
    if (flips.size() == 0) return expected == actual;
    foreach (expected[lane])
      if (expected[lane] != actual[lane] && actual[lane].word_class != CLASS_ERROR) return 1'b0;
    return 1'b1;
  endfunction

  function automatic column_t as_read(column_t column, int write);
    foreach (flips[index]) begin
      if (flips[index].elastic && flips[index].write == write) begin
        flips_reached[1][flips[index].bits - 1]++;
        if (flips[index].bits == 2) begin
          column[flips[index].lane]            = column[flips[index].lane] ^ flips[index].mask[39:0];
          column[flips[index].lane].word_class = CLASS_ERROR;
        end
      end
    end
    return column;
  endfunction

  // A deskew bank word is read once alignment has started, and a double
  // error in a marker would make a misaligned marker
  always @(posedge rx_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_word_valid[lane]) begin
        deskew_writes[lane]++;
        foreach (flips[index]) begin
          if (!flips[index].elastic && flips[index].lane == lane && flips[index].write == deskew_writes[lane]) begin
            flips_reached[0][flips[index].bits - 1]++;
            if (!u_dut.port_aligned || (flips[index].bits == 2 && rx_word[lane].word_class == CLASS_MARK)) begin
              $display("ERROR deskew write %0d of lane %0d is before alignment or a marker", flips[index].write,
                       lane);
              flip_errors++;
            end
          end
        end
      end
    end
  end

  int bank_events[2][2][LANES];

  always @(posedge rx_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_events[0][0][lane] += int'(deskew_corrected[lane]);
      bank_events[0][1][lane] += int'(deskew_uncorrectable[lane]);
    end
  end

  always @(posedge tx_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_events[1][0][lane] += int'(elastic_corrected[lane]);
      bank_events[1][1][lane] += int'(elastic_uncorrectable[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Marker spacing of the written columns
  // --------------------------------------------------------------------------

  // The reference counts positions in the written stream. It starts again
  // when the port is not aligned or its elastic bank not written.
  int spacing_seen = 0;
  int spacing_expected = 0;
  int written_position = 0;
  int last_marker = -1;

  always @(posedge rx_clock) begin
    if (marker_spacing) spacing_seen++;
    if (!u_dut.port_aligned || u_dut.u_elastic.waiting || u_dut.u_elastic.taken) begin
      last_marker = -1;
    end else if (probe_write) begin
      automatic column_t column = column_t'(probe_column);
      written_position++;
      if (last_marker >= 0 && written_position - last_marker == 4097) begin
        spacing_expected++;
        last_marker = -1;
        if (column[0].word_class == CLASS_MARK) last_marker = written_position;
      end else if (column[0].word_class == CLASS_MARK) begin
        if (last_marker >= 0 && written_position - last_marker < 59) spacing_expected++;
        last_marker = written_position;
      end
    end
  end

  task automatic check_bank_events();
    string kinds[2] = '{"corrected", "uncorrectable"};
    string banks[2] = '{"deskew", "elastic"};
    $display("marker spacing events: %0d, expected %0d", spacing_seen, spacing_expected);
    if (spacing_seen != spacing_expected || (spacing_test != 0 && spacing_expected != 4)) begin
      $display("ERROR %0d marker spacing events, expected %0d%s", spacing_seen, spacing_expected,
               spacing_test != 0 ? " and 4 in the spacing plan" : "");
      errors++;
    end
    errors += flip_errors;
    for (int bank = 0; bank < 2; bank++) begin
      for (int kind = 0; kind < 2; kind++) begin
        automatic int expected[LANES] = '{default: 0};
        automatic int total = 0;
        foreach (flips[index])
          if (int'(flips[index].elastic) == bank && flips[index].bits == kind + 1) expected[flips[index].lane]++;
        for (int lane = 0; lane < LANES; lane++) begin
          total += bank_events[bank][kind][lane];
          if (bank_events[bank][kind][lane] != expected[lane]) begin
            $display("ERROR %s bank lane %0d: %0d %s errors, %0d injected", banks[bank], lane,
                     bank_events[bank][kind][lane], kinds[kind], expected[lane]);
            errors++;
          end
        end
        if (flips_reached[bank][kind] != expected.sum()) begin
          $display("ERROR %s bank: %0d of %0d %s errors written", banks[bank], flips_reached[bank][kind],
                   expected.sum(), kinds[kind]);
          errors++;
        end
        $display("%s bank %s errors: %0d", banks[bank], kinds[kind], total);
      end
    end
    if (error_columns != flips_reached[0][1] + flips_reached[1][1]) begin
      $display("ERROR %0d sent columns hold an ERROR word for %0d double errors", error_columns,
               flips_reached[0][1] + flips_reached[1][1]);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  function automatic logic contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (case_mode) begin
      wait (case_done);
      repeat (2) @(posedge tx_clock);
      finish_case();
    end else begin
      wait (rx_cycle > source_end + 400);
    check_written();
    compare_streams();
    if (written.size() < COLUMNS / 2) begin
      $display("ERROR only %0d columns written", written.size());
      errors++;
    end
    if (starved > 0 && underflow_count == 0) begin
      $display("ERROR no underflow in a starved run");
      errors++;
    end
    if (pause_at > 0 && drains != 1) begin
      $display("ERROR %0d lost drains for one pause", drains);
      errors++;
    end
    if (events_bad != 0) begin
      $display("ERROR %0d underflow, overflow, abort or drain events", events_bad);
      errors++;
    end
    if (model_compared < COLUMNS / 2) begin
      $display("ERROR only %0d columns compared with the model", model_compared);
      errors++;
    end
    if (schedule_errors != 0 || schedule_decisions < COLUMNS / 2) begin
      $display("ERROR schedule: %0d of %0d edges wrong, %0d decisions", schedule_errors, schedule_checked,
               schedule_decisions);
      errors++;
    end
    if (deleted_compared != deletions) begin
      $display("ERROR %0d deleted columns compared for %0d deletions", deleted_compared, deletions);
      errors++;
    end
    check_bank_events();
    $display("columns compared: %0d in 8b/10b, %0d in 257b, %0d line groups of the lanes", mode_compared[0],
             mode_compared[1], groups_compared);
    if (mode_compared[1] > 0 && groups_compared < 4 * mode_compared[1]) begin
      $display("ERROR too few line groups compared");
      errors++;
    end
    if (mode_change_at > 0 && (mode_compared[0] < COLUMNS / 8 || mode_compared[1] < COLUMNS / 8)) begin
      $display("ERROR too few columns compared in one of the modes");
      errors++;
    end
    if (!interrupted) begin
      automatic int low  = int'(port_config.watermark) - int'(port_config.hysteresis) - 3;
      automatic int high = int'(port_config.watermark) + int'(port_config.hysteresis) + 3;
      $display("level over %0d TRAFFIC slots from %0d to %0d, mean %0.2f", level_slots, level_low, level_high,
               level_slots > 0 ? real'(level_sum) / real'(level_slots) : 0.0);
      if (level_slots < COLUMNS / 2 || level_low < low || level_high > high) begin
        $display("ERROR level outside %0d to %0d", low, high);
        errors++;
      end
      if (deletions + insertions == 0) begin
        $display("ERROR the servo made no deletion or insertion");
        errors++;
      end
    end
    // The model counts every underflow in TRAFFIC as a broken invariant, and
    // a starved run has them on purpose
    if (model_errors != 0 || efifo_dpi_violations() != traffic_underflows ||
        traffic_underflows > 0 && !contains(efifo_dpi_last_error(), "underflow in traffic")) begin
      $display("ERROR model: %0d of %0d columns differ, %0d violations for %0d underflows in TRAFFIC %s",
               model_errors, model_compared, efifo_dpi_violations(), traffic_underflows,
               efifo_dpi_last_error());
      errors++;
    end
    if (starved > 0) begin
      $display("starved: %0d underflows in TRAFFIC, %0d TRAFFIC slots at a level of 1 to 4",
               traffic_underflows, low_slots);
      if (traffic_underflows == 0 || low_slots == 0) begin
        $display("ERROR the level never ran low in TRAFFIC");
        errors++;
      end
    end
    $display("mode %0d rx %0d ps tx %0d ps: %0d written, %0d sent, %0d compared with the model, %0d deletions, %0d insertions, %0d decisions checked",
             start_mode, rx_period, tx_period, written.size(), sent.size(), model_compared, deletions, insertions,
             schedule_checked);
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
    end
  end

  // Watchdog
  initial begin
    #200ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

  `include "port_unit_case.svh"

endmodule
