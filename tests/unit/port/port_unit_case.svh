// ============================================================================
// port_unit_case.svh
// Case file steps and checks of the port unit testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Case actions
  // --------------------------------------------------------------------------

  typedef enum int {
    ACTION_SLOT,
    ACTION_TX_RESET,
    ACTION_PPM,
    ACTION_UNLOCK,
    ACTION_LOCK,
    ACTION_STOP,
    ACTION_START
  } action_kind_t;

  typedef struct {
    action_kind_t kind;
    int           value;
    logic         has_column;
    column_t      column;
  } action_t;

  typedef struct {
    string name;
    int    first;
    int    second;
  } check_t;

  localparam int MARK_SPACING_MIN = 64;
  localparam int MARK_SPACING_MAX = 4000;
  localparam int PRESENT_CYCLES   = 256;
  localparam int TAIL_SLOTS       = 300;

  // Markers are added only where the spacing would pass the source limit.
  // The margin covers the longest frame (135 columns) and its gap.
  localparam int MARK_INSERT_AT = 3800;

  // Engine encodings, read through hierarchical references
  localparam int STATE_FILLGEN = 0;
  localparam int STATE_START   = 2;
  localparam int STATE_TRAFFIC = 3;
  localparam int SEND_MARK     = 1;
  localparam int SEND_HEAD     = 3;
  localparam int SEND_NEXT     = 4;

  string   case_file = "";
  logic    case_mode = 1'b0;
  logic    case_done = 1'b0;
  action_t actions[$];
  check_t  checks[$];
  column_t last_frame[$];
  int      case_line = 0;
  int      parse_errors = 0;
  int      rule_notes = 0;
  int      lost_delay = 16;

  // --------------------------------------------------------------------------
  // Source builder
  // --------------------------------------------------------------------------

  int          source_since_mark = 0;
  int          source_gap = 0;
  logic        source_frame_seen = 1'b0;
  logic [31:0] lane_previous[LANES] = '{default: '0};
  int          frame_serial = 0;
  logic        builder_side_up = 1'b1;
  logic        builder_clock_stopped = 1'b0;

  function automatic void note_rule(string text);
    $display("NOTE line %0d: %s", case_line, text);
    rule_notes++;
  endfunction

  function automatic void add_action(action_kind_t kind, int value);
    action_t action;
    action.kind       = kind;
    action.value      = value;
    action.has_column = 1'b0;
    action.column     = '0;
    actions.push_back(action);
  endfunction

  function automatic void add_column(column_t column);
    action_t action;
    for (int lane = 0; lane < LANES; lane++) begin
      if (column[lane].word_class == CLASS_SEQ) column[lane].flag = column[lane].data != lane_previous[lane];
      if (column[lane].word_class != CLASS_MARK) lane_previous[lane] = column[lane].data;
    end
    if (column[0].word_class == CLASS_MARK) begin
      if (source_since_mark + 1 < MARK_SPACING_MIN && case_line > 0)
        note_rule($sformatf("marker spacing of %0d columns", source_since_mark + 1));
      source_since_mark = 0;
    end else begin
      source_since_mark++;
      if (source_since_mark == MARK_SPACING_MAX) note_rule("marker spacing above 4000 columns");
    end
    action.kind       = ACTION_SLOT;
    action.value      = 0;
    action.has_column = 1'b1;
    action.column     = column;
    actions.push_back(action);
  endfunction

  function automatic void add_outside(column_t column);
    if (column[0].word_class != CLASS_MARK && source_since_mark >= MARK_INSERT_AT)
      add_column(whole(ordered_set(OS_MARK, CLASS_MARK, 1'b0)));
    if (column[0].word_class == CLASS_FILL) source_gap++;
    add_column(column);
  endfunction

  function automatic void add_frame(int words);
    column_t column;
    frame_serial++;
    last_frame.delete();
    if (words < 9 || words > 537) note_rule($sformatf("frame of %0d words", words));
    if (source_frame_seen && source_gap < 2) note_rule($sformatf("gap of %0d IDLE columns", source_gap));
    for (int index = 0; index < words; index++) begin
      lane_word_t word;
      if (index == 0)              word = ordered_set(OS_SOFN3, CLASS_SOF, 1'b0);
      else if (index == words - 1) word = ordered_set(OS_EOFN, CLASS_EOF, 1'b0);
      else                         word = '{flag: 1'b0, word_class: CLASS_DATA, control: 4'b0,
                                            data: {frame_serial[15:0], index[15:0]}};
      column[index % LANES] = word;
      if (index % LANES == LANES - 1 || index == words - 1) begin
        for (int lane = index % LANES + 1; lane < LANES; lane++)
          column[lane] = ordered_set(OS_IDLE, CLASS_FILL, 1'b0);
        add_column(column);
        last_frame.push_back(column);
      end
    end
    source_frame_seen = 1'b1;
    source_gap        = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  function automatic void parse_error(string text, string line);
    $display("ERROR line %0d: %s: %s", case_line, text, line);
    parse_errors++;
  endfunction

  // Decimal with an optional sign, nothing else
  function automatic logic to_number(string token, output int value);
    int first = 0;
    value = 0;
    if (token.len() > 0 && (token.getc(0) == "+" || token.getc(0) == "-")) first = 1;
    if (token.len() == first || token.len() > first + 9) return 1'b0;
    for (int index = first; index < token.len(); index++) begin
      if (token.getc(index) < "0" || token.getc(index) > "9") return 1'b0;
      value = value * 10 + int'(token.getc(index) - "0");
    end
    if (token.getc(0) == "-") value = -value;
    return 1'b1;
  endfunction

  function automatic void split(string line, ref string tokens[$]);
    string token = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character = line.getc(index);
      if (character == "#") break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic logic numbers(string tokens[$], int first, int count, output int values[4]);
    values = '{default: 0};
    if (tokens.size() != first + count) return 1'b0;
    for (int index = 0; index < count; index++)
      if (!to_number(tokens[first + index], values[index])) return 1'b0;
    return 1'b1;
  endfunction

  // Register ranges of the specification, a refused write fails the case
  function automatic void set_config(string key, int value, string line);
    case (key)
      "watermark":   if (value == 0 || value >= 8 && value <= 30) port_config.watermark = 5'(value == 0 ? WATERMARK_8B10B : value);
                     else parse_error("watermark out of range", line);
      "hysteresis":  if (value >= 1 && value <= 4)     port_config.hysteresis  = 3'(value);  else parse_error("hysteresis out of range", line);
      "min_gap":     if (value >= 1 && value <= 15)    port_config.min_gap     = 4'(value);  else parse_error("min_gap out of range", line);
      "recognition": if (value >= 1 && value <= 3)     port_config.recognition = 2'(value);  else parse_error("recognition out of range", line);
      "limit":       if (value >= 40 && value <= 1000) port_config.limit       = 10'(value); else parse_error("limit out of range", line);
      "mode":        if (value == 0)                   port_config.mode        = 1'b0;       else parse_error("case files run in 8b/10b mode", line);
      default:       parse_error($sformatf("unknown register %s", key), line);
    endcase
    if (int'(port_config.watermark) - int'(port_config.hysteresis) < 6) parse_error("W - H below 6", line);
  endfunction

  function automatic logic sequence_data(string name, output logic [31:0] data);
    data = '0;
    case (name)
      "NOS": data = OS_NOS;
      "OLS": data = OS_OLS;
      "LR":  data = OS_LR;
      "LRR": data = OS_LRR;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void parse_line(string line);
    string       tokens[$];
    int          values[4];
    logic [31:0] data;
    split(line, tokens);
    if (tokens.size() == 0) return;

    if (builder_side_up == 1'b0 &&
        (tokens[0] == "write" || tokens[0] == "frame" || tokens[0] == "frames")) begin
      parse_error("columns written while the side is down", line);
      return;
    end

    case (tokens[0])
      "config": begin
        if (tokens.size() < 3 || tokens.size() % 2 == 0 || actions.size() > 64) begin
          parse_error("config needs KEY VALUE pairs before the first write", line);
        end else begin
          for (int index = 1; index < tokens.size(); index += 2) begin
            if (!to_number(tokens[index + 1], values[0])) parse_error("bad value", line);
            else set_config(tokens[index], values[0], line);
          end
        end
      end

      "transmit_reset":
        if (numbers(tokens, 1, 1, values) && values[0] >= 1) add_action(ACTION_TX_RESET, values[0]);
        else parse_error("transmit_reset needs a cycle count", line);

      "write": begin
        if (tokens.size() == 4 && tokens[1] == "SEQ") begin
          if (!sequence_data(tokens[2], data) || !to_number(tokens[3], values[0]) || values[0] < 1)
            parse_error("write SEQ needs NOS, OLS, LR or LRR and a count", line);
          else
            repeat (values[0]) add_outside(whole(ordered_set(data, CLASS_SEQ, 1'b0)));
        end else if (numbers(tokens, 2, 1, values) && values[0] >= 1) begin
          case (tokens[1])
            "FILL":   repeat (values[0]) add_outside(whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0)));
            "MARK":   repeat (values[0]) add_outside(whole(ordered_set(OS_MARK, CLASS_MARK, 1'b0)));
            "SIGNAL": repeat (values[0]) add_outside(whole(ordered_set(OS_R_RDY, CLASS_SIGNAL, 1'b0)));
            default:  parse_error("write needs FILL, MARK, SIGNAL or SEQ", line);
          endcase
        end else begin
          parse_error("write needs a kind and a count", line);
        end
      end

      "frame":
        if (numbers(tokens, 1, 1, values) && values[0] >= 2) begin
          add_frame(values[0]);
          repeat (2) add_outside(whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0)));
        end else begin
          parse_error("frame needs a word count of 2 or more", line);
        end

      "frames":
        if (tokens.size() == 6 && tokens[2] == "gap" && tokens[4] == "count" &&
            to_number(tokens[1], values[0]) && to_number(tokens[3], values[1]) &&
            to_number(tokens[5], values[2]) && values[0] >= 2 && values[1] >= 0 && values[2] >= 1) begin
          repeat (values[2]) begin
            add_frame(values[0]);
            repeat (values[1]) add_outside(whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0)));
          end
        end else begin
          parse_error("frames needs WORDS gap G count N", line);
        end

      "rx_ppm":
        if (numbers(tokens, 1, 1, values) && values[0] >= -1000 && values[0] <= 1000)
          add_action(ACTION_PPM, values[0]);
        else
          parse_error("rx_ppm needs an offset within 1000 ppm", line);

      "wait":
        if (numbers(tokens, 1, 1, values) && values[0] >= 1) repeat (values[0]) add_action(ACTION_SLOT, 0);
        else parse_error("wait needs a slot count", line);

      "clock_stop":
        if (tokens.size() == 1 && builder_side_up) begin
          add_action(ACTION_STOP, 0);
          builder_side_up       = 1'b0;
          builder_clock_stopped = 1'b1;
        end else begin
          parse_error("clock_stop takes no argument and needs a running side", line);
        end

      "clock_start":
        if (tokens.size() == 1 && builder_clock_stopped) begin
          add_action(ACTION_START, 0);
          builder_side_up       = 1'b1;
          builder_clock_stopped = 1'b0;
        end else begin
          parse_error("clock_start takes no argument and needs a stopped clock", line);
        end

      "pll_unlock":
        if (tokens.size() == 3 && tokens[1] == "after_write" && to_number(tokens[2], values[0]) &&
            values[0] >= 0 && builder_side_up) begin
          add_action(ACTION_UNLOCK, values[0]);
          builder_side_up = 1'b0;
        end else begin
          parse_error("pll_unlock needs after_write CYCLES and a locked side", line);
        end

      "pll_lock":
        if (tokens.size() == 1 && !builder_side_up && !builder_clock_stopped) begin
          add_action(ACTION_LOCK, 0);
          builder_side_up = 1'b1;
        end else begin
          parse_error("pll_lock takes no argument and needs an unlocked PLL", line);
        end

      "expect": begin
        check_t check;
        logic   good;
        check.name   = tokens.size() > 1 ? tokens[1] : "";
        check.first  = 0;
        check.second = 0;
        case (check.name)
          "marker_spacing":        good = numbers(tokens, 2, 2, values) && values[0] <= values[1];
          "generated_mark_within": good = numbers(tokens, 2, 1, values) && values[0] >= 1;
          "traffic_within":        good = numbers(tokens, 2, 1, values) && values[0] >= 1;
          "no_replay", "drained":  good = tokens.size() == 2;
          "frame_whole":           good = tokens.size() == 2 && last_frame.size() > 0;
          default:                 good = 1'b0;
        endcase
        if (good) begin
          check.first  = values[0];
          check.second = values[1];
          checks.push_back(check);
        end else begin
          parse_error("unknown check or bad arguments", line);
        end
      end

      default: parse_error("unknown step", line);
    endcase
  endfunction

  // The port aligns on the first MARK column, so every case starts with one,
  // followed by fill that keeps the next marker at a legal spacing
  function automatic void read_case();
    int    file;
    string line;
    repeat (1) add_column(whole(ordered_set(OS_MARK, CLASS_MARK, 1'b0)));
    repeat (MARK_SPACING_MIN - 1) add_outside(whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0)));
    source_gap = 2;

    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", case_file);
      parse_errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      case_line++;
      parse_line(line);
    end
    $fclose(file);
    if (checks.size() == 0) begin
      $display("ERROR %s holds no check", case_file);
      parse_errors++;
    end
    $display("case %s: %0d actions, %0d checks, %0d stream rule notes", case_file, actions.size(),
             checks.size(), rule_notes);
  endfunction

  // --------------------------------------------------------------------------
  // Receive side and clock monitor
  // --------------------------------------------------------------------------

  column_t segment_column[$];
  logic    segment_valid[$];
  logic    segment_running = 1'b0;
  int      segment_base = 0;
  int      max_skew = 62;
  logic    side_up = 1'b1;
  logic    loss_pending = 1'b0;
  int      loss_cycle = 0;
  int      lock_cycle = 0;
  int      tx_cycle = 0;
  int      slot_index = 0;
  int      fault_end_slot = 0;
  int      reset_request = 0;

  function automatic int ppm_period(int ppm);
    return int'(real'(tx_period) * 1.0e6 / (1.0e6 + real'(ppm)));
  endfunction

  function automatic void apply_action(int index);
    case (actions[index].kind)
      ACTION_TX_RESET: reset_request = actions[index].value;
      ACTION_PPM: begin
        rx_period = ppm_period(actions[index].value);
        $display("rx %0d ps at %0d ppm", rx_period, actions[index].value);
      end
      default: ;
    endcase
  endfunction

  task automatic lose_side();
    $display("%0t slot %0d: side lost", $time, slot_index);
    side_up      = 1'b0;
    loss_pending = 1'b1;
    loss_cycle   = tx_cycle;
  endtask

  // A segment is the column stream between two losses. Each lane starts it
  // with its own skew, and a step between columns takes effect once the
  // column before it has reached the elastic bank.
  task automatic run_segment(int first, int last, int unlock_after);
    int trigger[$];
    int trigger_action[$];
    int slots = 0;
    int last_column = -1;
    int final_cycle;
    int offer_cycle = -1;
    int cycle;

    segment_column.delete();
    segment_valid.delete();
    for (int index = first; index < last; index++) begin
      if (actions[index].kind == ACTION_SLOT) begin
        segment_column.push_back(actions[index].column);
        segment_valid.push_back(actions[index].has_column);
        if (actions[index].has_column) last_column = slots;
        slots++;
      end else begin
        trigger.push_back(slots == 0 ? 0 : 4 * (slots - 1) + max_skew + 5);
        trigger_action.push_back(index);
      end
    end
    final_cycle = slots == 0 ? 0 : 4 * (slots - 1) + max_skew;
    if (trigger.size() > 0 && trigger[$] > final_cycle) final_cycle = trigger[$];

    segment_base    = rx_cycle + 1;
    segment_running = 1'b1;
    forever begin
      @(posedge rx_clock);
      cycle = rx_cycle - segment_base;
      while (trigger.size() > 0 && trigger[0] <= cycle) begin
        apply_action(trigger_action.pop_front());
        void'(trigger.pop_front());
      end

      // The deskew takes less than a column, so the first column offered
      // after the last lane word is the last column
      if (last_column >= 0 && offer_cycle < 0 && cycle > 4 * last_column + max_skew && u_dut.aligned_valid)
        offer_cycle = cycle;

      if (unlock_after < 0) begin
        if (cycle > final_cycle) break;
      end else if (cycle >= final_cycle) begin
        if (last_column < 0 || offer_cycle >= 0 && cycle >= offer_cycle + unlock_after) break;
        if (cycle > 4 * last_column + max_skew + 16) begin
          $display("ERROR last column before the unlock never reached the elastic bank");
          errors++;
          break;
        end
      end
    end
    segment_running = 1'b0;

    if (unlock_after >= 0) begin
      rx_reset_n <= 1'b0;
      lose_side();
    end
  endtask

  task automatic idle_slot();
    if (rx_running) repeat (4) @(posedge rx_clock);
    else            #(4 * rx_period);
  endtask

  task automatic run_case();
    int index = 0;
    while (index < actions.size()) begin
      action_kind_t kind = actions[index].kind;
      if (kind == ACTION_SLOT || kind == ACTION_TX_RESET || kind == ACTION_PPM) begin
        if (side_up) begin
          int last = index;
          while (last < actions.size() && (actions[last].kind == ACTION_SLOT ||
                 actions[last].kind == ACTION_TX_RESET || actions[last].kind == ACTION_PPM))
            last++;
          if (last < actions.size() && actions[last].kind == ACTION_UNLOCK) begin
            run_segment(index, last, actions[last].value);
            index = last + 1;
          end else begin
            run_segment(index, last, -1);
            index = last;
          end
        end else begin
          if (kind == ACTION_SLOT) idle_slot();
          else                     apply_action(index);
          index++;
        end
      end else begin
        case (kind)
          ACTION_UNLOCK: begin
            @(posedge rx_clock);
            repeat (actions[index].value) @(posedge rx_clock);
            rx_reset_n <= 1'b0;
            lose_side();
          end
          ACTION_STOP: begin
            rx_running = 1'b0;
            rx_reset_n <= 1'b0;
            lose_side();
          end
          ACTION_LOCK, ACTION_START: begin
            rx_running = 1'b1;
            idle_slot();
            rx_reset_n     <= 1'b1;
            side_up        = 1'b1;
            lock_cycle     = tx_cycle;
            fault_end_slot = slot_index;
            $display("%0t slot %0d: side locked", $time, slot_index);
          end
          default: ;
        endcase
        index++;
      end
    end

    // Run out the checks
    begin
      int tail = TAIL_SLOTS;
      foreach (checks[index])
        if (checks[index].name == "traffic_within" && checks[index].first + 8 > tail)
          tail = checks[index].first + 8;
      wait (slot_index >= fault_end_slot + tail);
      repeat (4 * TAIL_SLOTS) @(posedge tx_clock);
    end
    case_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Shadow of the elastic bank
  // --------------------------------------------------------------------------

  column_t shadow_column[BANK_DEPTH];
  int      shadow_serial[BANK_DEPTH] = '{default: -1};
  int      shadow_generation[BANK_DEPTH] = '{default: -1};
  int      write_serial = 0;
  int      flush_generation = 0;

  always @(posedge u_dut.flush) flush_generation++;

  always @(posedge rx_clock) begin
    if (case_mode && probe_write) begin
      automatic int address = int'(u_dut.u_elastic.rx_write_count[BANK_AWIDTH-1:0]);
      shadow_column[address]     = column_t'(probe_column);
      shadow_serial[address]     = write_serial++;
      shadow_generation[address] = flush_generation;
    end
  end

  // --------------------------------------------------------------------------
  // Slot tracking
  // --------------------------------------------------------------------------

  int   consumed_serial = -1;
  int   consumed_generation = -1;
  int   replay_errors = 0;
  int   consumed_checked = 0;
  int   mark_since = 0;
  logic mark_seen = 1'b0;
  int   spacing_checked = 0;
  int   spacing_min = 1 << 30;
  int   spacing_max = 0;
  logic mark_due = 1'b0;
  int   mark_wait = 0;
  int   due_entries = 0;
  int   due_wait_max = 0;
  int   traffic_entries[$];
  logic tx_lost_previous = 1'b0;
  logic loss_open = 1'b0;
  int   loss_serial = -1;
  int   loss_generation = 0;
  int   losses = 0;
  int   drain_ends = 0;
  int   drain_errors = 0;
  int   underflows = 0;
  int   overflows = 0;
  int   aborts = 0;
  int   lost_drains = 0;
  int   state_changes = 0;
  string state_names[4] = '{"FILLGEN", "SEEK", "START", "TRAFFIC"};

  function automatic void slot_decision();
    int      state      = int'(u_dut.u_engine.state);
    int      state_next = int'(u_dut.u_engine.state_next);
    int      send       = int'(u_dut.u_engine.send);
    int      consume    = int'(u_dut.u_engine.consume);
    int      consumed   = int'(u_dut.u_engine.consumed);
    column_t sent       = column_t'(u_dut.u_engine.sent_words);

    slot_index++;

    // Consumed columns come from this flush, in write order
    for (int index = 0; index < consume; index++) begin
      int address = (consumed + index) % BANK_DEPTH;
      consumed_checked++;
      if (shadow_generation[address] != flush_generation || shadow_serial[address] <= consumed_serial) begin
        if (replay_errors++ < 5)
          $display("ERROR %0t slot %0d consumes address %0d, write %0d of flush %0d, after write %0d of flush %0d",
                   $time, slot_index, address, shadow_serial[address], shadow_generation[address],
                   consumed_serial, flush_generation);
      end else begin
        consumed_serial     = shadow_serial[address];
        consumed_generation = flush_generation;
        if (((send == SEND_HEAD && index == 0) || (send == SEND_NEXT && index == 1)) &&
            sent != shadow_column[address]) begin
          if (replay_errors++ < 5) $display("ERROR %0t slot %0d sends a column that was not written at address %0d",
                                            $time, slot_index, address);
        end
      end
    end

    // Output marker spacing and generated markers after FILLGEN entry
    if (send == SEND_MARK || (sent[0].word_class == CLASS_MARK && sent == whole(sent[0]))) begin
      if (mark_seen) begin
        spacing_checked++;
        if (mark_since + 1 < spacing_min) spacing_min = mark_since + 1;
        if (mark_since + 1 > spacing_max) spacing_max = mark_since + 1;
      end
      if (mark_due && mark_wait + 1 > due_wait_max) due_wait_max = mark_wait + 1;
      mark_seen = 1'b1;
      mark_since = 0;
      mark_due = 1'b0;
    end else begin
      mark_since++;
      if (mark_due) mark_wait++;
    end
    if (state != STATE_FILLGEN && state_next == STATE_FILLGEN && mark_since >= 63) begin
      mark_due  = 1'b1;
      mark_wait = 0;
      due_entries++;
    end

    if (state == STATE_START && state_next == STATE_TRAFFIC) traffic_entries.push_back(slot_index);
    if (state != state_next) state_changes++;
    if (state != state_next && state_changes <= 40)
      $display("%0t slot %0d: %s to %s, level %0d", $time, slot_index, state_names[state],
               state_names[state_next], int'(u_dut.u_engine.level));
  endfunction

  function automatic void restart_output();
    mark_since = 0;
    mark_seen  = 1'b0;
    mark_due   = 1'b0;
  endfunction

  always @(posedge tx_clock) begin
    if (case_mode && !case_done) begin
      if (!tx_reset_n) restart_output();
      else if (u_dut.u_engine.decide) slot_decision();

      // The columns written before the lost flag rose must all be consumed
      // by the end of the drain
      if (tx_lost && !tx_lost_previous) begin
        losses++;
        loss_open       = 1'b1;
        loss_serial     = write_serial - 1;
        loss_generation = flush_generation;
      end
      if (tx_lost != tx_lost_previous)
        $display("%0t slot %0d: reported %s", $time, slot_index, tx_lost ? "lost" : "present");
      tx_lost_previous = tx_lost;
      if (lost_drain) begin
        drain_ends++;
        if (!loss_open || consumed_generation != loss_generation || consumed_serial < loss_serial) begin
          $display("ERROR %0t drain ends after write %0d, %0d written before the loss",
                   $time, consumed_serial, loss_serial);
          drain_errors++;
        end
        loss_open = 1'b0;
      end

      if (underflow) underflows++;
      if (overflow)  overflows++;
      if (abort)     aborts++;
      if (lost_drain) lost_drains++;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic int evaluate(check_t check);
    case (check.name)
      "marker_spacing": begin
        $display("marker_spacing: %0d spacings from %0d to %0d, %0d columns after the last",
                 spacing_checked, spacing_min, spacing_max, mark_since);
        return spacing_checked > 0 && spacing_min >= check.first && spacing_max <= check.second &&
               mark_since < check.second ? 0 : 1;
      end

      "generated_mark_within": begin
        automatic int waited = mark_due ? mark_wait + 1 : due_wait_max;
        if (mark_due && due_wait_max > waited) waited = due_wait_max;
        $display("generated_mark_within: %0d FILLGEN entries with a marker due, longest wait %0d columns",
                 due_entries, waited);
        return due_entries > 0 && waited <= check.first ? 0 : 1;
      end

      "no_replay": begin
        $display("no_replay: %0d consumed columns checked, %0d errors", consumed_checked, replay_errors);
        return consumed_checked > 0 && replay_errors == 0 ? 0 : 1;
      end

      "drained": begin
        $display("drained: %0d losses, %0d drains ended, %0d short", losses, drain_ends, drain_errors);
        return losses > 0 && drain_ends == losses && drain_errors == 0 ? 0 : 1;
      end

      "frame_whole": begin
        int start = -1;
        foreach (sent[index]) if (start < 0 && sent[index] == last_frame[0]) start = index;
        if (start < 0) begin
          $display("frame_whole: the SOF column of the last frame was never sent");
          return 1;
        end
        foreach (last_frame[index]) begin
          if (start + index >= sent.size() || sent[start + index] != last_frame[index]) begin
            $display("frame_whole: column %0d of %0d differs", index, last_frame.size());
            return 1;
          end
        end
        $display("frame_whole: %0d columns sent whole", last_frame.size());
        return 0;
      end

      "traffic_within": begin
        int entry = -1;
        foreach (traffic_entries[index])
          if (entry < 0 && traffic_entries[index] > fault_end_slot) entry = traffic_entries[index];
        if (entry < 0) begin
          $display("traffic_within: TRAFFIC not entered after slot %0d", fault_end_slot);
          return 1;
        end
        $display("traffic_within: TRAFFIC entered %0d slots after slot %0d", entry - fault_end_slot,
                 fault_end_slot);
        return entry - fault_end_slot <= check.first ? 0 : 1;
      end

      default: return 1;
    endcase
  endfunction

  task automatic finish_case();
    longint unsigned model_counts[6];
    int              rtl_counts[6] = '{deletions, insertions, underflows, overflows, lost_drains, aborts};
    string           names[6] = '{"deletions", "insertions", "underflows", "overflows", "lost drains", "aborts"};

    if (parse_errors != 0) begin
      $display("FAIL %0d lines not parsed", parse_errors);
      $finish;
      return;
    end

    foreach (checks[index]) begin
      if (evaluate(checks[index]) != 0) begin
        $display("ERROR check %s failed", checks[index].name);
        errors++;
      end
    end

    for (int index = 0; index < 6; index++) begin
      model_counts[index] = efifo_dpi_counter(0, index + 2);
      if (model_counts[index] != longint'(rtl_counts[index])) begin
        $display("ERROR %s: %0d in the RTL, %0d in the model", names[index], rtl_counts[index],
                 model_counts[index]);
        errors++;
      end
    end
    if (schedule_errors != 0) begin
      $display("ERROR schedule: %0d of %0d edges wrong", schedule_errors, schedule_checked);
      errors++;
    end
    if (deleted_compared != deletions) begin
      $display("ERROR %0d deleted columns compared for %0d deletions", deleted_compared, deletions);
      errors++;
    end
    if (model_compared == 0 || model_errors != 0 || efifo_dpi_violations() != 0) begin
      $display("ERROR model: %0d of %0d columns differ, %0d violations %s", model_errors,
               model_compared, efifo_dpi_violations(), efifo_dpi_last_error());
      errors++;
    end

    $display("%0d written, %0d sent, %0d compared with the model, %0d deletions, %0d insertions, %0d underflows, %0d aborts, %0d drains",
             write_serial, sent.size(), model_compared, deletions, insertions, underflows, aborts, lost_drains);
    if (errors == 0 && parse_errors == 0) $display("PASS");
    else                                  $display("FAIL %0d errors", errors + parse_errors);
    $finish;
  endtask
