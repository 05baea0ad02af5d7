// ============================================================================
// lanes_tb.sv
// Unit testbench of the receive and transmit lanes
// ============================================================================

module lanes_tb;

  import efifo_pkg::*;

  `include "reference_8b10b.svh"

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // ==========================================================================
  // Code tables
  // ==========================================================================

  logic [7:0] encoder_data;
  logic       encoder_control;
  logic       encoder_disparity;
  logic [9:0] encoder_code;
  logic       encoder_disparity_out;

  logic [9:0] decoder_code;
  logic       decoder_disparity;
  logic [7:0] decoder_data;
  logic       decoder_control;
  logic       decoder_error;
  logic       decoder_disparity_out;

  encoder_8b10b u_encoder (
    .data          (encoder_data),
    .control       (encoder_control),
    .disparity_in  (encoder_disparity),
    .code          (encoder_code),
    .disparity_out (encoder_disparity_out)
  );

  decoder_8b10b u_decoder (
    .code          (decoder_code),
    .disparity_in  (decoder_disparity),
    .data          (decoder_data),
    .control       (decoder_control),
    .code_error    (decoder_error),
    .disparity_out (decoder_disparity_out)
  );

  // Valid code groups by column, {valid, control, disparity after, data}
  logic [10:0] column [2][1024];

  task automatic build_columns();
    bit after;
    logic [9:0] code;
    for (int rd = 0; rd < 2; rd++)
      for (int n = 0; n < 1024; n++) column[rd][n] = '0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        for (int k = 0; k < 2; k++) begin
          if (k == 1 && !reference_k_valid(8'(value))) continue;
          code = reference_encode(8'(value), k[0], rd[0], after);
          if (column[rd][code][10])
            fail($sformatf("table: code %010b used twice in column %0d", code, rd));
          column[rd][code] = {1'b1, k[0], after, 8'(value)};
        end
      end
    end
  endtask

  // Published code groups and the properties of the table
  task automatic check_table();
    bit after;
    logic [19:0] pair;
    int run;
    int longest;
    check(reference_encode(8'hBC, 1, 0, after) == 10'b0011111010, "table: K28.5-");
    check(reference_encode(8'hBC, 1, 1, after) == 10'b1100000101, "table: K28.5+");
    check(reference_encode(8'hB5, 0, 0, after) == 10'b1010101010, "table: D21.5");
    check(reference_encode(8'h4A, 0, 0, after) == 10'b0101010101, "table: D10.2");
    check(reference_encode(8'h00, 0, 0, after) == 10'b1001110100, "table: D0.0-");
    check(reference_encode(8'h95, 0, 0, after) == 10'b1010101101, "table: D21.4-");
    check(reference_encode(8'h95, 0, 1, after) == 10'b1010100010, "table: D21.4+");
    check(reference_encode(8'hF1, 0, 0, after) == 10'b1000110111, "table: D17.7- alternate");
    check(reference_encode(8'hEB, 0, 1, after) == 10'b1101001000, "table: D11.7+ alternate");

    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) begin
        if (!column[rd][code][10]) continue;
        // Disparity of a code group
        if (rd == 0) check(ones(10'(code)) == 5 || ones(10'(code)) == 6, "table: disparity in column -");
        else         check(ones(10'(code)) == 5 || ones(10'(code)) == 4, "table: disparity in column +");
        // A code valid in both columns means the same character
        if (column[1-rd][code][10])
          check(column[1-rd][code][9] == column[rd][code][9] &&
                column[1-rd][code][7:0] == column[rd][code][7:0], "table: columns disagree");
        // Run length and comma position over every legal pair
        for (int next = 0; next < 1024; next++) begin
          if (!column[column[rd][code][8]][next][10]) continue;
          pair    = {10'(code), 10'(next)};
          run     = 1;
          longest = 1;
          for (int n = 18; n >= 0; n--) begin
            run     = (pair[n] == pair[n+1]) ? run + 1 : 1;
            longest = (run > longest) ? run : longest;
          end
          check(longest <= 5, $sformatf("table: run of %0d in %020b", longest, pair));
          if (!(column[rd][code][9] && column[rd][code][7:0] == 8'hFC)) begin
            for (int n = 1; n < 10; n++)
              check(pair[19-n -: 7] != 7'b0011111 && pair[19-n -: 7] != 7'b1100000,
                    $sformatf("table: comma at offset %0d of %020b", n, pair));
          end
        end
      end
    end
  endtask

  task automatic test_encoder();
    bit after;
    logic [9:0] expected;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        for (int k = 0; k < 2; k++) begin
          encoder_data      = 8'(value);
          encoder_control   = k[0];
          encoder_disparity = rd[0];
          #1;
          if (k == 1 && !reference_k_valid(8'(value)))
            expected = reference_encode(8'hFE, 1, rd[0], after);
          else
            expected = reference_encode(8'(value), k[0], rd[0], after);
          check(encoder_code == expected && encoder_disparity_out == after,
                $sformatf("encoder: %s%02x rd %0d gives %010b/%0d, expected %010b/%0d",
                          k ? "K" : "D", value, rd, encoder_code, encoder_disparity_out, expected, after));
        end
      end
    end
  endtask

  task automatic test_decoder();
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) begin
        decoder_code      = 10'(code);
        decoder_disparity = rd[0];
        #1;
        if (column[rd][code][10])
          check(!decoder_error && decoder_control == column[rd][code][9] &&
                decoder_data == column[rd][code][7:0] && decoder_disparity_out == column[rd][code][8],
                $sformatf("decoder: %010b rd %0d gives %02x/%0d err %0d", code, rd,
                          decoder_data, decoder_control, decoder_error));
        else
          check(decoder_error && decoder_control && decoder_data == 8'hFE,
                $sformatf("decoder: %010b rd %0d not flagged", code, rd));
      end
    end
  endtask

  // ==========================================================================
  // Clock and small units
  // ==========================================================================

  logic clock = 1'b0;
  always #10 clock = !clock;

  longint cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  // Classifier
  logic        class_reset_n = 1'b0;
  logic        class_clear   = 1'b0;
  logic [31:0] class_data    = '0;
  logic [3:0]  class_control = '0;
  logic        class_error   = 1'b0;
  logic        class_valid   = 1'b0;
  lane_word_t  class_word;
  logic        class_word_valid;

  classifier u_classifier (
    .clock      (clock),
    .reset_n    (class_reset_n),
    .clear      (class_clear),
    .data       (class_data),
    .control    (class_control),
    .code_error (class_error),
    .valid      (class_valid),
    .word       (class_word),
    .word_valid (class_word_valid)
  );

  task automatic classify(input logic [31:0] data, input logic [3:0] control, input bit code_error,
                          input logic [2:0] expected_class, input bit expected_flag, input string name);
    @(negedge clock);
    class_data    = data;
    class_control = control;
    class_error   = code_error;
    class_valid   = 1'b1;
    @(negedge clock);
    class_valid = 1'b0;
    check(class_word_valid && class_word.data == data && class_word.control == control &&
          class_word.word_class == word_class_t'(expected_class) && class_word.flag == expected_flag,
          $sformatf("classifier: %s gives class %0d flag %0d", name, class_word.word_class, class_word.flag));
  endtask

  task automatic test_classifier();
    class_reset_n = 1'b1;
    classify(32'hBC95B5B5, 4'b1000, 0, 3'd3, 0, "IDLE");
    classify(32'hBC954A4A, 4'b1000, 0, 3'd4, 0, "R_RDY");
    classify(32'hBC95F512, 4'b1000, 0, 3'd4, 0, "VC_RDY");
    classify(32'hBC959696, 4'b1000, 0, 3'd4, 0, "BB_SCs");
    classify(32'hBC95D6D6, 4'b1000, 0, 3'd4, 0, "BB_SCr");
    classify(32'hBC94FFFF, 4'b1000, 0, 3'd4, 0, "ARB(ff)");
    classify(32'hBC123456, 4'b1000, 0, 3'd4, 0, "unknown ordered set");
    classify(32'hBCB55656, 4'b1000, 0, 3'd1, 0, "SOFi3");
    classify(32'hBCB53636, 4'b1000, 0, 3'd1, 0, "SOFn3");
    classify(32'hBCB55555, 4'b1000, 0, 3'd1, 0, "SOFi2");
    classify(32'hBCB53535, 4'b1000, 0, 3'd1, 0, "SOFn2");
    classify(32'hBCB55858, 4'b1000, 0, 3'd1, 0, "SOFf");
    classify(32'hBC957575, 4'b1000, 0, 3'd2, 0, "EOFt-");
    classify(32'hBCB57575, 4'b1000, 0, 3'd2, 0, "EOFt+");
    classify(32'hBC959595, 4'b1000, 0, 3'd2, 0, "EOFdt-");
    classify(32'hBCB59595, 4'b1000, 0, 3'd2, 0, "EOFdt+");
    classify(32'hBC95F5F5, 4'b1000, 0, 3'd2, 0, "EOFa-");
    classify(32'hBCB5F5F5, 4'b1000, 0, 3'd2, 0, "EOFa+");
    classify(32'hBC95D5D5, 4'b1000, 0, 3'd2, 0, "EOFn-");
    classify(32'hBCB5D5D5, 4'b1000, 0, 3'd2, 0, "EOFn+");
    classify(32'hBCF0F0F0, 4'b1000, 0, 3'd6, 0, "MARK");
    classify(32'hBC127575, 4'b1000, 0, 3'd4, 0, "EOF tail after another byte");
    classify(32'hBCB5B5B5, 4'b1000, 0, 3'd4, 0, "IDLE with D21.5 second");
    classify(32'hBC955656, 4'b1000, 0, 3'd4, 0, "SOF tail after D21.4");
    classify(32'hBC55BF49, 4'b1000, 0, 3'd4, 0, "near NOS");
    classify(32'h12345678, 4'b0000, 0, 3'd0, 0, "DATA");
    classify(32'hBC95B5B5, 4'b1100, 0, 3'd7, 0, "K in byte 1");
    classify(32'h12BC5678, 4'b0100, 0, 3'd7, 0, "K28.5 in byte 1");
    classify(32'hFC95B5B5, 4'b1000, 0, 3'd7, 0, "K28.7 in byte 0");
    classify(32'hFE95B5B5, 4'b1000, 1, 3'd7, 1, "coding error");
    classify(32'h1234FE78, 4'b0010, 1, 3'd7, 1, "coding error in byte 2");

    // Sequence runs, MARK is transparent
    classify(32'hBC358A55, 4'b1000, 0, 3'd5, 1, "OLS first");
    classify(32'hBC358A55, 4'b1000, 0, 3'd5, 0, "OLS second");
    classify(32'hBCF0F0F0, 4'b1000, 0, 3'd6, 0, "MARK in run");
    classify(32'hBC358A55, 4'b1000, 0, 3'd5, 0, "OLS after MARK");
    classify(32'hBC55BF45, 4'b1000, 0, 3'd5, 1, "NOS after OLS");
    classify(32'hBC49BF49, 4'b1000, 0, 3'd5, 1, "LR after NOS");
    classify(32'hBC35BF49, 4'b1000, 0, 3'd5, 1, "LRR after LR");
    classify(32'hBC35BF49, 4'b1000, 0, 3'd5, 0, "LRR second");
    classify(32'hBC95B5B5, 4'b1000, 0, 3'd3, 0, "IDLE in run");
    classify(32'hBC35BF49, 4'b1000, 0, 3'd5, 1, "LRR after IDLE");
    classify(32'hBC95B5B5, 4'b1000, 1, 3'd7, 1, "error in run");
    classify(32'hBC35BF49, 4'b1000, 0, 3'd5, 1, "LRR after error");

    // Clear starts a new run
    @(negedge clock);
    class_clear = 1'b1;
    @(negedge clock);
    class_clear = 1'b0;
    classify(32'hBC35BF49, 4'b1000, 0, 3'd5, 1, "LRR after clear");
  endtask

  // Word lock
  logic       lock_reset_n   = 1'b0;
  logic       lock_clear     = 1'b0;
  logic [7:0] lock_data      = '0;
  logic       lock_control   = 1'b0;
  logic       lock_error     = 1'b0;
  logic       lock_realigned = 1'b0;
  logic       lock_valid     = 1'b0;
  logic [31:0] lock_word_data;
  logic [3:0]  lock_word_control;
  logic        lock_word_error;
  logic        lock_word_valid;
  logic        lock_locked;

  word_lock u_word_lock (
    .clock           (clock),
    .reset_n         (lock_reset_n),
    .clear           (lock_clear),
    .data            (lock_data),
    .control         (lock_control),
    .code_error      (lock_error),
    .realigned       (lock_realigned),
    .character_valid (lock_valid),
    .word_data       (lock_word_data),
    .word_control    (lock_word_control),
    .word_error      (lock_word_error),
    .word_valid      (lock_word_valid),
    .locked          (lock_locked)
  );

  int lock_words = 0;
  int lock_error_words = 0;
  always @(posedge clock) begin
    if (lock_word_valid) begin
      lock_words++;
      if (lock_word_error) lock_error_words++;
    end
  end

  task automatic lock_character(input logic [7:0] data, input bit control,
                                input bit code_error = 0, input bit realigned = 0);
    @(negedge clock);
    lock_data      = data;
    lock_control   = control;
    lock_error     = code_error;
    lock_realigned = realigned;
    lock_valid     = 1'b1;
    @(negedge clock);
    lock_valid     = 1'b0;
    lock_realigned = 1'b0;
  endtask

  task automatic lock_word(input logic [31:0] data, input logic [3:0] control, input int error_byte = -1);
    for (int n = 0; n < 4; n++)
      lock_character(data[31-8*n -: 8], control[3-n], n == error_byte);
  endtask

  task automatic test_word_lock();
    int words_before;
    lock_reset_n = 1'b1;

    // Two ordered sets, an error, then three more
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_word(32'h11223344, 4'b0000, 2);
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_word(32'h55667788, 4'b0000);
    lock_word(32'hBC95B5B5, 4'b1000);
    check(!lock_locked, "word lock: locked across a coding error");
    lock_word(32'hBC95B5B5, 4'b1000);
    check(lock_locked, "word lock: not locked after three ordered sets");

    // Words while locked
    words_before = lock_words;
    lock_word(32'hCAFEF00D, 4'b0000);
    check(lock_words == words_before + 1 && lock_word_data == 32'hCAFEF00D && lock_word_control == 4'b0000,
          "word lock: data word not passed");

    // Three bad words keep lock, the fourth drops it
    lock_word(32'h11223344, 4'b0000, 1);
    lock_word(32'h12BC3456, 4'b0100);
    lock_word(32'h11223344, 4'b0000, 3);
    lock_word(32'hBC95B5B5, 4'b1000);
    check(lock_locked, "word lock: lost after three bad words");
    check(lock_error_words >= 2, "word lock: word error not reported");
    lock_word(32'h11223344, 4'b0000, 0);
    lock_word(32'h12BC3456, 4'b0100);
    lock_word(32'h123456BC, 4'b0001);
    check(lock_locked, "word lock: lost after three bad words");
    lock_word(32'h11223344, 4'b0000, 2);
    check(!lock_locked, "word lock: kept after four bad words");

    // An ordered set at another word phase starts the count again
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_character(8'h00, 0);
    lock_character(8'h00, 0);
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_word(32'hBC95B5B5, 4'b1000);
    check(!lock_locked, "word lock: locked over a phase change");
    lock_word(32'hBC95B5B5, 4'b1000);
    check(lock_locked, "word lock: not locked at the new phase");

    // A new character alignment starts the count again
    lock_clear = 1'b1;
    lock_character(8'h00, 0);
    lock_clear = 1'b0;
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_word(32'hBC95B5B5, 4'b1000);
    lock_character(8'hBC, 1, 0, 1);
    lock_character(8'h95, 0);
    lock_character(8'hB5, 0);
    lock_character(8'hB5, 0);
    lock_word(32'hBC95B5B5, 4'b1000);
    check(!lock_locked, "word lock: locked over a realignment");
    lock_word(32'hBC95B5B5, 4'b1000);
    check(lock_locked, "word lock: not locked after realignment");
  endtask

  // ==========================================================================
  // Loopback
  // ==========================================================================

  localparam int UI_PS      = 2000;
  localparam int TAP_PS     = 25;
  localparam int LATENCY    = 10;     // bits between transmitter and sampler
  localparam int PIPELINE   = 6;      // group cycle to word output
  localparam int BIT_BUFFER = 1 << 17;

  logic       tx_reset_n = 1'b0;
  logic       rx_reset_n = 1'b0;
  logic       tx_mode    = 1'b0;
  logic       rx_mode    = 1'b0;
  lane_word_t tx_word    = '0;
  logic       tx_load    = 1'b0;
  logic [9:0] tx_group;
  logic [9:0] rx_group   = '0;
  logic       rx_valid   = 1'b0;
  logic       delay_step;
  logic       delay_up;
  lane_word_t rx_word;
  logic       rx_word_valid;
  logic       rx_locked;
  logic       rx_code_error;

  tx_lane u_tx (
    .tx_clock   (clock),
    .tx_reset_n (tx_reset_n),
    .word       (tx_word),
    .word_load  (tx_load),
    .mode       (tx_mode),
    .tx_group   (tx_group)
  );

  rx_lane u_rx (
    .rx_clock       (clock),
    .rx_reset_n     (rx_reset_n),
    .rx_group       (rx_group),
    .rx_group_valid (rx_valid),
    .mode           (rx_mode),
    .delay_step     (delay_step),
    .delay_up       (delay_up),
    .word           (rx_word),
    .word_valid     (rx_word_valid),
    .locked         (rx_locked),
    .code_error     (rx_code_error)
  );

  // --------------------------------------------------------------------------
  // Channel settings
  // --------------------------------------------------------------------------

  int  static_delay = 0;      // ps, up to ten bits
  int  jitter       = 0;      // ps, peak
  int  tap          = 0;
  bit  serial [BIT_BUFFER];
  longint flip_at   = -1;     // next bit to flip
  longint flip_gap  = 0;      // mean bits between flips, 0 for none
  longint burst_end = -1;
  longint last_flip = -1000;
  longint rx_bits   = 0;      // bits delivered to the lane
  longint group_first [4096]; // first transmitted bit of each group, by cycle
  int  gap_chance   = 0;      // in 10,000 cycles

  // Delay line, saturating at both ends
  always @(negedge clock) begin
    if (delay_step) begin
      if (delay_up && tap < 127) tap++;
      else if (!delay_up && tap > 0) tap--;
    end
  end

  function automatic longint sample_index(input longint bit_number, input int offset_ps);
    longint position = bit_number * UI_PS - static_delay - tap * TAP_PS + offset_ps;
    if (position < 0) return -1;
    return position / UI_PS - LATENCY;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Transmit reference
  // --------------------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    logic [3:0]  control;
    longint      start;    // first bit of the last character
    bit          tainted;
  } sent_word_t;

  sent_word_t sent [$];

  logic [31:0] reference_data;
  logic [3:0]  reference_control;
  bit          reference_eof;
  int          reference_position;
  bit          reference_disparity;
  bit          reference_start;
  logic [31:0] sending_data;
  logic [3:0]  sending_control;
  bit          sending_whole;
  bit          loaded_last;
  lane_word_t  word_last;
  int          eof_words [2];

  task automatic reference_reset();
    reference_data      = 32'hBC95B5B5;
    reference_control   = 4'b1000;
    reference_eof       = 0;
    reference_position  = 3;
    reference_disparity = 0;
    reference_start     = 0;
    sending_whole       = 0;
  endtask

  // One edge of the transmit lane, then the check of its group
  task automatic reference_edge();
    logic [7:0] value;
    bit         control;
    bit         after;
    logic [9:0] expected;

    value   = reference_data[31 - 8*reference_position -: 8];
    control = reference_control[3 - reference_position];
    if (reference_position == 0) reference_start = reference_disparity;
    if (reference_position == 1 && reference_eof) begin
      value = reference_start ? 8'hB5 : 8'h95;
      eof_words[reference_start]++;
    end
    expected = reference_encode(value, control, reference_disparity, after);
    reference_disparity = after;
    check(tx_group == expected, $sformatf("transmit: group %010b, expected %010b (byte %0d of %08x)",
                                          tx_group, expected, reference_position, reference_data));

    if (reference_position == 0) begin
      sending_whole = 1;
      sending_control = '0;
    end
    sending_data[31 - 8*reference_position -: 8] = value;
    sending_control[3 - reference_position]      = control;

    if (reference_position == 3) begin
      if (reference_eof)
        check(!reference_disparity, "transmit: disparity positive after EOF");
      if (sending_whole)
        sent.push_back('{data: sending_data, control: sending_control, start: 10 * cycle,
                         tainted: last_flip >= 10 * cycle - 190});
    end

    if (loaded_last) begin
      if (reference_position != 3) sending_whole = 0;
      reference_data     = word_last.data;
      reference_control  = word_last.control;
      reference_eof      = word_last.word_class == CLASS_EOF;
      reference_position = 0;
    end else begin
      if (reference_position == 3) begin
        reference_data    = 32'hBC95B5B5;
        reference_control = 4'b1000;
        reference_eof     = 0;
      end
      reference_position = (reference_position + 1) % 4;
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  lane_word_t script [$];
  int         load_slot    = 1;     // loads are sampled at edges 5, 9 and so on

  function automatic lane_word_t make_word(input logic [31:0] data, input logic [3:0] control);
    lane_word_t word;
    word.data       = data;
    word.control    = control;
    word.word_class = word_class_t'(reference_class(data, control));
    word.flag       = 1'b0;
    return word;
  endfunction

  bit port_traffic = 0;    // frames and gaps shaped like the port stimulus

  // Frame of 9 to 64 words, then a gap of 2 to 6 words that can hold a
  // SIGNAL word, sometimes followed by a sequence run
  task automatic add_port_traffic();
    int length = random_range(2, 6);
    logic [31:0] sequence_word;
    script.push_back(make_word(OS_SOFI3, 4'b1000));
    repeat (random_range(7, 62)) script.push_back(make_word($urandom, 4'b0000));
    script.push_back(make_word(32'hBC957575, 4'b1000));
    for (int n = 0; n < length; n++)
      script.push_back(make_word((n == 1 && random_range(0, 9) < 3) ? OS_R_RDY : OS_IDLE, 4'b1000));
    if (random_range(0, 9) == 0) begin
      sequence_word = random_range(0, 1) ? OS_NOS : OS_LR;
      repeat (random_range(1, 40)) script.push_back(make_word(sequence_word, 4'b1000));
      repeat (2) script.push_back(make_word(OS_IDLE, 4'b1000));
    end
  endtask

  task automatic add_traffic();
    int choice = random_range(0, 99);
    int length;
    logic [31:0] sequence_word;
    if (choice < 40) begin
      length = random_range(2, 8);
      repeat (length) script.push_back(make_word(OS_IDLE, 4'b1000));
    end else if (choice < 70) begin
      script.push_back(make_word(OS_SOFI3, 4'b1000));
      length = random_range(6, 60);
      repeat (length) script.push_back(make_word($urandom, 4'b0000));
      case (random_range(0, 3))
        0: script.push_back(make_word(32'hBC957575, 4'b1000));
        1: script.push_back(make_word(32'hBCB59595, 4'b1000));
        2: script.push_back(make_word(32'hBC95F5F5, 4'b1000));
        default: script.push_back(make_word(32'hBCB5D5D5, 4'b1000));
      endcase
      repeat (2) script.push_back(make_word(OS_IDLE, 4'b1000));
    end else if (choice < 85) begin
      case (random_range(0, 3))
        0: sequence_word = OS_NOS;
        1: sequence_word = OS_OLS;
        2: sequence_word = OS_LR;
        default: sequence_word = OS_LRR;
      endcase
      length = random_range(1, 8);
      for (int n = 0; n < length; n++) begin
        script.push_back(make_word(sequence_word, 4'b1000));
        if (random_range(0, 5) == 0) script.push_back(make_word(OS_MARK, 4'b1000));
      end
    end else if (choice < 92) begin
      script.push_back(make_word(OS_MARK, 4'b1000));
    end else begin
      case (random_range(0, 3))
        0: script.push_back(make_word(OS_R_RDY, 4'b1000));
        1: script.push_back(make_word({16'hBC95, 8'hF5, 8'(random_range(0, 15))}, 4'b1000));
        2: script.push_back(make_word(32'hBC0102FF, 4'b1000));
        default: script.push_back(make_word(OS_BB_SCS, 4'b1000));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Receive check
  // --------------------------------------------------------------------------

  bit     rx_sync        = 0;
  bit     rx_last_seq    = 0;
  logic [31:0] rx_last_data = '0;
  int     rx_words       = 0;
  int     rx_error_words = 0;
  int     rx_code_errors = 0;
  int     rx_tainted     = 0;
  int     lock_losses    = 0;
  bit     locked_before  = 0;
  bit     hold_lock      = 0;     // a loss of lock is an error
  bit     verbose        = 0;
  bit     phase_moved    = 0;     // words not matched until lock is lost

  // A coding error always leaves K30.7 in the word
  function automatic bit has_k30_7(input logic [31:0] data, input logic [3:0] control);
    for (int n = 0; n < 4; n++)
      if (control[n] && data[8*n +: 8] == K30_7) return 1;
    return 0;
  endfunction

  task automatic receive_check();
    logic [2:0] expected_class;
    bit         expected_flag;
    longint     first;
    int         found;
    sent_word_t entry;

    if (rx_code_error) rx_code_errors++;

    if (locked_before && !rx_locked) begin
      lock_losses++;
      if (verbose) $display("  lock lost at %0t", $time);
      rx_sync     = 0;
      phase_moved = 0;
      if (hold_lock) fail("receive: lock lost");
    end
    locked_before = rx_locked;
    if (!rx_locked) rx_last_seq = 0;

    if (!rx_word_valid) return;
    if (verbose && rx_word.word_class == CLASS_ERROR) $display("  receive %08x at %0t", rx_word.data, $time);
    check(rx_locked, "receive: word without lock");
    rx_words++;

    // Class from the received word, then the run flag
    expected_class = reference_class(rx_word.data, rx_word.control);
    if (rx_word.word_class == CLASS_ERROR && rx_word.flag) begin
      expected_class = 3'd7;
      rx_error_words++;
      check(has_k30_7(rx_word.data, rx_word.control),
            $sformatf("receive: %08x/%04b flagged without K30.7", rx_word.data, rx_word.control));
    end
    if (expected_class == 3'd5)
      expected_flag = !(rx_last_seq && rx_last_data == rx_word.data);
    else
      expected_flag = expected_class == 3'd7 && rx_word.flag;
    if (expected_class != 3'd6) begin
      rx_last_seq  = expected_class == 3'd5;
      rx_last_data = rx_word.data;
    end
    check(rx_word.word_class == word_class_t'(expected_class) && rx_word.flag == expected_flag,
          $sformatf("receive: %08x/%04b class %0d flag %0d, expected %0d/%0d", rx_word.data,
                    rx_word.control, rx_word.word_class, rx_word.flag, expected_class, expected_flag));

    // The run history above follows every delivered word, but the words are
    // matched to the sent list only while the word phase is known.
    if (phase_moved) return;

    // The first word after lock is found by its arrival time
    if (!rx_sync) begin
      first = group_first[(cycle - PIPELINE) % 4096];
      found = -1;
      for (int n = 0; n < sent.size(); n++)
        if (sent[n].start >= first && sent[n].start < first + 10) found = n;
      if (found < 0) begin
        fail($sformatf("receive: no sent word near bit %0d", first));
        return;
      end
      repeat (found) void'(sent.pop_front());
      rx_sync = 1;
    end

    if (sent.size() == 0) begin
      fail("receive: more words than sent");
      return;
    end
    entry = sent.pop_front();
    if (entry.tainted) begin
      rx_tainted++;
      return;
    end
    check(rx_word.data == entry.data && rx_word.control == entry.control,
          $sformatf("receive: %08x/%04b, sent %08x/%04b", rx_word.data, rx_word.control,
                    entry.data, entry.control));
  endtask

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  bit loopback_run = 0;
  int tx_cycles    = 0;    // edges since the transmit reset was released
  int mode_delay_steps = 0;
  int up_steps         = 0;

  always @(negedge clock) begin : cycle_loop
    longint index;
    longint first;
    bit     value;
    int     offset;

    if (loopback_run) begin
      // Transmit side
      word_last   = tx_word;
      loaded_last = tx_load;
      if (tx_reset_n && !tx_mode) begin
        reference_edge();
        tx_cycles++;
      end else if (tx_mode) begin
        check(tx_group == 10'd0, "transmit: output in 257b mode");
      end

      // Channel, a flip taints the words that can see it
      for (int n = 0; n < 10; n++) begin
        index = 10 * cycle + n;
        value = tx_group[9 - n];
        if (index < burst_end) begin
          value     = 1'($urandom % 2);
          last_flip = index;
        end else if (index == flip_at) begin
          value     = !value;
          last_flip = index;
          flip_at   = (flip_gap != 0) ? index + 1 + longint'($urandom % (2 * flip_gap)) : -1;
        end
        if (last_flip == index && sent.size() != 0 && sent[$].start >= index - 9)
          sent[$].tainted = 1;
        serial[index % BIT_BUFFER] = value;
      end

      // Receive side
      if (rx_mode && delay_step) mode_delay_steps++;
      if (delay_step && delay_up) up_steps++;
      if (rx_reset_n && !rx_mode) receive_check();
      else check(!rx_word_valid && !rx_locked, "receive: output in reset or 257b mode");

      rx_valid = gap_chance == 0 || random_range(0, 9999) >= gap_chance;
      first    = -1000;
      if (rx_valid) begin
        for (int n = 0; n < 10; n++) begin
          offset = (jitter == 0) ? 0 : random_range(-jitter, jitter);
          index  = sample_index(rx_bits + n, offset);
          rx_group[9 - n] = (index < 0) ? 1'b0 : serial[index % BIT_BUFFER];
        end
        first    = sample_index(rx_bits, 0);
        rx_bits += 10;
      end
      group_first[(cycle + 1) % 4096] = first;

      // Next word
      tx_load = 1'b0;
      if (tx_reset_n && !tx_mode && (tx_cycles + 1) % 4 == load_slot) begin
        if (script.size() < 8) begin
          if (port_traffic) add_port_traffic();
          else add_traffic();
        end
        tx_word = script.pop_front();
        tx_load = 1'b1;
        if (verbose && tx_word.data == 32'h12BC3456) $display("  load %08x at %0t", tx_word.data, $time);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loopback scenarios
  // --------------------------------------------------------------------------

  // Scenario changes are made just after a falling edge, clear of the loop
  task automatic step();
    @(negedge clock);
    #1;
  endtask

  task automatic wait_lock(input int limit, input string name);
    int waited = 0;
    while (!rx_locked && waited < limit) begin
      step();
      waited++;
    end
    check(rx_locked, $sformatf("%s: no lock after %0d cycles", name, limit));
  endtask

  function automatic int sample_position();
    return ((-static_delay - tap * TAP_PS) % UI_PS + UI_PS) % UI_PS;
  endfunction

  function automatic int centre_distance();
    int position = sample_position();
    return (position > UI_PS / 2) ? position - UI_PS / 2 : UI_PS / 2 - position;
  endfunction

  task automatic check_centre(input string name);
    int distance = centre_distance();
    $display("  %s: tap %0d, sample %0d ps from the eye centre", name, tap, distance);
    check(distance <= 200, $sformatf("%s: sample %0d ps from the eye centre", name, distance));
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step();
  endtask

  // A closed eye never passes, so the sweep repeats without lock
  task automatic test_closed_eye();
    string name = "closed eye";
    $display("%s", name);
    loopback_run = 1;
    start_link(random_range(0, 19999), 1100, random_range(0, 127));
    up_steps = 0;
    repeat (120000) begin
      step();
      check(!rx_locked, "closed eye: locked");
    end
    check(up_steps >= 3 * 127, $sformatf("closed eye: %0d steps up, sweep not repeated", up_steps));

    // The lane does not re-centre when the eye opens during a sweep, so the
    // opened eye is trained from a receiver reset.
    start_link(static_delay, 300, random_range(0, 127));
    wait_lock(100000, name);
    check_centre(name);
    run_cycles(2000);
    loopback_run = 0;
  endtask

  // Commas without K28.5 pass training but never lock, so training repeats
  task automatic test_lock_timeout();
    string name = "lock timeout";
    $display("%s", name);
    loopback_run = 1;
    start_link(random_range(0, 19999), 300, random_range(0, 127));
    script.delete();
    push_words(32'hFC4A4A4A, 4'b1000, 40000);
    up_steps = 0;
    repeat (150000) begin
      step();
      check(!rx_locked, "lock timeout: locked without K28.5");
    end
    check(up_steps >= 3 * 127, $sformatf("lock timeout: %0d steps up, training not repeated", up_steps));
    script.delete();
    wait_lock(100000, name);
    run_cycles(2000);
    loopback_run = 0;
  endtask

  // --------------------------------------------------------------------------
  // Training time and centring
  // --------------------------------------------------------------------------

  localparam int TRAINING_LIMIT = 5000;    // cycles, 100 us

  bit training_run = 0;
  int edge_passes  = 0;     // tested settings that passed inside the jitter band

  always @(posedge clock) begin
    if (training_run && u_rx.u_bit_align.tap_done && u_rx.u_bit_align.tap_pass &&
        (sample_position() < jitter || sample_position() > UI_PS - jitter))
      edge_passes++;
  end

  // Conditions of the top-level testbench, cycles counted from the release
  // of the receive reset to lock. The distance limit covers a split eye,
  // where the longest run is cut by an end of the delay line.
  task automatic test_training(input int jitter_ps, input int distance_limit, input int trials);
    int     cycles;
    int     distance;
    int     passes;
    longint total_cycles  = 0;
    int     most_cycles   = 0;
    int     most_distance = 0;
    int     total_passes  = 0;
    $display("training jitter %0d ps", jitter_ps);
    loopback_run = 1;
    port_traffic = 1;
    for (int trial = 0; trial < trials; trial++) begin
      start_link(random_range(0, 1500), jitter_ps, random_range(0, 127));
      edge_passes  = 0;
      training_run = 1;
      cycles       = 0;
      while (!rx_locked && cycles < 20 * TRAINING_LIMIT) begin
        step();
        cycles++;
      end
      training_run = 0;
      distance = centre_distance();
      passes   = edge_passes;
      $display("  delay %4d ps: %5d cycles, tap %3d, %3d ps from the centre, %0d edge passes",
               static_delay, cycles, tap, distance, passes);
      check(rx_locked && cycles <= TRAINING_LIMIT,
            $sformatf("training: %0d cycles at delay %0d ps", cycles, static_delay));
      check(distance <= distance_limit,
            $sformatf("training: sample %0d ps from the eye centre at delay %0d ps", distance, static_delay));
      total_cycles += cycles;
      total_passes += passes;
      if (cycles > most_cycles) most_cycles = cycles;
      if (distance > most_distance) most_distance = distance;
    end
    $display("  training mean %0d cycles, longest %0d cycles, largest error %0d ps, %0d edge passes",
             total_cycles / trials, most_cycles, most_distance, total_passes);
    port_traffic = 0;
    loopback_run = 0;
  endtask

  task automatic push_words(input logic [31:0] data, input logic [3:0] control, input int count);
    repeat (count) script.push_back(make_word(data, control));
  endtask

  task automatic start_link(input int delay_ps, input int jitter_ps, input int first_tap);
    static_delay = delay_ps;
    jitter       = jitter_ps;
    tap          = first_tap;
    flip_gap     = 0;
    flip_at      = -1;
    rx_sync      = 0;
    hold_lock    = 0;
    gap_chance   = 0;
    load_slot    = 1;
    rx_words     = 0;
    reference_reset();
    tx_reset_n = 1'b0;
    rx_reset_n = 1'b0;
    run_cycles(3);
    sent.delete();
    script.delete();
    tx_cycles  = 0;
    rx_bits       = 10 * (cycle + 1);
    locked_before = 0;
    tx_reset_n = 1'b1;
    rx_reset_n = 1'b1;
  endtask

  task automatic test_loopback(input int delay_ps, input int jitter_ps, input int first_tap);
    int losses;
    int error_words;
    string name = $sformatf("loopback delay %0d ps jitter %0d ps tap %0d", delay_ps, jitter_ps, first_tap);
    $display("%s", name);
    loopback_run = 1;
    start_link(delay_ps, jitter_ps, first_tap);

    // Training and lock
    wait_lock(100000, name);
    check_centre(name);
    hold_lock = 1;
    run_cycles(20000);
    check(rx_words > 4000, "loopback: too few words");

    // Sparse bit errors keep lock
    error_words = rx_error_words;
    flip_gap    = 8000;
    flip_at     = 10 * cycle + 100;
    run_cycles(40000);
    flip_gap = 0;
    flip_at  = -1;
    run_cycles(200);
    check(rx_error_words > error_words, "loopback: no error words under bit errors");
    check(rx_code_errors > 0, "loopback: no code_error pulses");

    // Three words with K28.5 outside byte 0 keep lock, four lose it
    push_words(32'h12BC3456, 4'b0100, 3);
    run_cycles(400);
    hold_lock = 0;
    losses = lock_losses;
    push_words(32'h12BC3456, 4'b0100, 4);
    if (verbose) $display("  four bad words queued at %0t, %0d words ahead", $time, script.size());
    run_cycles(400);
    check(lock_losses == losses + 1, "loopback: lock kept over four bad words");
    wait_lock(100000, name);
    check_centre(name);

    // A burst drops lock, training runs again
    run_cycles(2000);
    losses    = lock_losses;
    burst_end = 10 * cycle + 400;
    run_cycles(400);
    check(lock_losses == losses + 1, "loopback: lock kept over a burst");
    wait_lock(100000, name);
    run_cycles(2000);

    // Gaps in the group stream
    hold_lock  = 1;
    gap_chance = 20;
    run_cycles(5000);
    gap_chance = 0;
    run_cycles(500);

    // A later load slot moves the word phase
    hold_lock = 0;
    losses    = lock_losses;
    load_slot   = (load_slot + 2) % 4;
    phase_moved = 1;
    run_cycles(2000);
    check(lock_losses == losses + 1, "loopback: lock kept over a word phase change");
    wait_lock(100000, name);
    run_cycles(2000);

    // 257b mode is not built
    rx_mode          = 1'b1;
    tx_mode          = 1'b1;
    mode_delay_steps = 0;
    run_cycles(2000);
    check(mode_delay_steps == 0, "loopback: delay steps in 257b mode");
    tx_mode = 1'b0;
    rx_mode = 1'b0;
    reference_reset();
    sent.delete();
    tx_cycles = 0;
    load_slot = 1;
    rx_sync   = 0;
    wait_lock(100000, name);
    run_cycles(2000);

    // Receive reset in traffic
    rx_reset_n = 1'b0;
    run_cycles(5);
    rx_reset_n = 1'b1;
    rx_sync    = 0;
    wait_lock(100000, name);
    run_cycles(2000);

    // Transmit reset in traffic, with a load at the first edge after it
    tx_reset_n = 1'b0;
    run_cycles(5);
    reference_reset();
    phase_moved = 1;
    tx_cycles   = 0;
    load_slot   = 1;
    tx_reset_n  = 1'b1;
    tx_word     = make_word(32'h0BADCAFE, 4'b0000);
    tx_load     = 1'b1;
    run_cycles(2000);
    if (rx_locked) begin
      phase_moved = 0;
      rx_sync     = 0;
    end
    wait_lock(100000, name);
    run_cycles(2000);

    check(eof_words[0] > 0 && eof_words[1] > 0, "loopback: EOF not sent in both disparities");
    $display("  words %0d, error words %0d, code errors %0d, skipped %0d, lock losses %0d",
             rx_words, rx_error_words, rx_code_errors, rx_tainted, lock_losses);
    loopback_run = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("lanes_tb seed %0d", seed);

    build_columns();
    check_table();
    test_encoder();
    test_decoder();
    $display("code tables: %0d checks, %0d errors", checks, errors);

    test_classifier();
    test_word_lock();
    $display("classifier and word lock: %0d checks, %0d errors", checks, errors);

    test_loopback(random_range(0, 19999), 250, 0);
    test_loopback(random_range(0, 19999), 450, 127);
    test_loopback(random_range(0, 19999), random_range(200, 450), random_range(0, 127));
    test_closed_eye();
    test_lock_timeout();
    test_training(60, 200, 20);
    test_training(0, 250, 10);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
