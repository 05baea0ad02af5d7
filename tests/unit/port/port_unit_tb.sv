// ============================================================================
// port_unit_tb.sv
// Port unit bring-up testbench, skewed lanes and two clocks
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
  import "DPI-C" function void efifo_dpi_tx_tick(longint unsigned time_ps, int reset, int lost);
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
  logic         tx_reset_n = 1'b0;
  logic         rx_running = 1'b1;
  port_config_t port_config = PORT_CONFIG_RESET;

  initial begin
    case_mode = $value$plusargs("case=%s", case_file);
    if (case_mode) tx_period = 20000;
    void'($value$plusargs("rx_period=%d", rx_period));
    void'($value$plusargs("tx_period=%d", tx_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lost_delay=%d", lost_delay));
    random_state = seed;
    if (case_mode) begin
      source_end = 1 << 30;
      read_case();
    end else begin
      build_source();
    end

    efifo_dpi_create();
    efifo_dpi_configure(0, 0, int'(port_config.watermark), int'(port_config.hysteresis),
                        int'(port_config.min_gap), int'(port_config.recognition), int'(port_config.limit));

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

  assign interrupted = tx_reset_at > 0 || pause_at > 0;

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

  initial begin
    repeat (8) @(posedge rx_clock);
    rx_reset_n <= 1'b1;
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

  port_unit #(
    .PORT (0)
  ) u_dut (
    .rx_clock      (rx_clock),
    .rx_reset_n    (rx_reset_n),
    .rx_word       (rx_word),
    .rx_word_valid (rx_word_valid),
    .rx_locked     (4'b1111),
    .rx_config     (port_config),
    .misaligned    (misaligned),
    .dropped       (dropped),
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
    .probe_unaligned ()
  );

  // --------------------------------------------------------------------------
  // Source stream
  // --------------------------------------------------------------------------

  column_t source[$];
  int      random_state = 1;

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

  task automatic build_source();
    logic [31:0] sequences[4] = '{OS_NOS, OS_OLS, OS_LR, OS_LRR};
    while (source.size() < COLUMNS) begin
      int choice = next_random(10);
      repeat (2 + next_random(4)) push(whole(ordered_set(OS_IDLE, CLASS_FILL, 1'b0)), 1'b0);
      if (choice < 7) begin
        int words = 9 + next_random(60);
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
  // Skewed lanes, one word every four receive cycles
  // --------------------------------------------------------------------------

  int skew[LANES] = '{5, 37, 0, 62};
  int rx_cycle = 0;

  // Checks stop when the source runs dry
  int source_end = 40 + 4 * COLUMNS;

  // Each lane pauses for the same 400 cycles, shifted by its skew, so the
  // lanes stay aligned. The side is reported lost 100 cycles into the pause
  // and present again 500 cycles later.
  int lane_cycle[LANES] = '{default: 0};

  initial void'($value$plusargs("pause_at=%d", pause_at));

  always @(posedge rx_clock) begin
    rx_cycle <= rx_cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int   offset = lane_cycle[lane] - skew[lane] - 40;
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
        if (!paused && offset >= 0 && offset % 4 == 0 && offset / 4 < source.size()) begin
          rx_word[lane]       <= source[offset / 4][lane];
          rx_word_valid[lane] <= 1'b1;
        end
      end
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
      if (pause_at > 0 && rx_cycle == pause_at + 100) tx_lost <= 1'b1;
      if (pause_at > 0 && rx_cycle == pause_at + 600) tx_lost <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reference model, fed with the written columns and the transmit edges
  // --------------------------------------------------------------------------

  int model_compared = 0;
  int model_errors = 0;

  always @(posedge rx_clock) begin
    if (probe_write) begin
      automatic column_t column = column_t'(probe_column);
      efifo_dpi_write(0, longint'($time), 64'(column[0]), 64'(column[1]), 64'(column[2]), 64'(column[3]));
    end
  end

  always @(posedge tx_clock) begin
    longint unsigned words[LANES];
    int              op;
    if (rx_cycle < source_end && !case_done)
      efifo_dpi_tx_tick(longint'($time), int'(!tx_reset_n), int'({u_dut.probe_unaligned, 3'b000, tx_lost}));
    if (tx_word_load && rx_cycle < source_end && !case_done) begin
      if (efifo_dpi_pop_column(0, words[0], words[1], words[2], words[3], op) == 0) begin
        if (model_errors++ < 10) $display("ERROR %0t model has no column", $time);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (words[lane] != 64'(tx_word[lane])) begin
            if (model_errors++ < 10)
              $display("ERROR %0t column %0d lane %0d: sent %010h, model %010h (op %0d)",
                       $time, model_compared, lane, tx_word[lane], words[lane], op);
          end
        end
      end
      model_compared++;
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
          if (written[matched] == source[position]) matched++;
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
  int      drains = 0;

  always @(posedge tx_clock) begin
    if (rx_cycle < source_end && !case_done) begin
      if (tx_word_load) sent.push_back(tx_word);
      if (deletion) deletions++;
      if (insertion) insertions++;
      if (underflow || overflow || (!interrupted && (abort || lost_drain))) events_bad++;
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
    foreach (sent[index])
      if (!removable(sent[index]) && sent[index][0].word_class != CLASS_MARK &&
          sent[index][0].data != OS_EOFA)
        actual.push_back(sent[index]);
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
        while (interrupted && position < expected.size() && expected[position] != actual[index])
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
  // Results
  // --------------------------------------------------------------------------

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
    if (model_errors != 0 || efifo_dpi_violations() != 0) begin
      $display("ERROR model: %0d of %0d columns differ, %0d violations %s", model_errors,
               model_compared, efifo_dpi_violations(), efifo_dpi_last_error());
      errors++;
    end
    $display("rx %0d ps tx %0d ps: %0d written, %0d sent, %0d compared with the model, %0d deletions, %0d insertions",
             rx_period, tx_period, written.size(), sent.size(), model_compared, deletions, insertions);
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
