// ============================================================================
// lanes_tb.sv
// Unit testbench of the receive and transmit lanes
// ============================================================================

module lanes_tb;

  import efifo_pkg::*;

  `include "reference_8b10b.svh"
  `include "reference_257b.svh"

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
    .mode       (1'b0),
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

  // Class from the received word, then the run flag
  task automatic check_class(input lane_word_t word);
    logic [2:0] expected_class;
    bit         expected_flag;
    expected_class = reference_class(word.data, word.control);
    if (word.word_class == CLASS_ERROR && word.flag) begin
      expected_class = 3'd7;
      rx_error_words++;
      check(has_k30_7(word.data, word.control),
            $sformatf("receive: %08x/%04b flagged without K30.7", word.data, word.control));
    end
    if (expected_class == 3'd5)
      expected_flag = !(rx_last_seq && rx_last_data == word.data);
    else
      expected_flag = expected_class == 3'd7 && word.flag;
    if (expected_class != 3'd6) begin
      rx_last_seq  = expected_class == 3'd5;
      rx_last_data = word.data;
    end
    check(word.word_class == word_class_t'(expected_class) && word.flag == expected_flag,
          $sformatf("receive: %08x/%04b class %0d flag %0d, expected %0d/%0d", word.data,
                    word.control, word.word_class, word.flag, expected_class, expected_flag));
  endtask

  task automatic receive_check();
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
    check_class(rx_word);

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
  // 257b line
  // --------------------------------------------------------------------------

  localparam int BLOCK_PIPELINE = 3;      // group cycle to word output, two more to lock

  typedef struct {
    longint      start;                   // line bit of the header
    logic [31:0] data [8];
    logic [3:0]  control [8];
  } line_block_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  control;
    bit          error;
    longint      last_bit;
    longint      block;
    int          index;
    logic [31:0] sent_data;
  } expected_word_t;

  bit             block_line     = 0;     // the line carries blocks of the reference transcoder
  bit             line_bits [$];
  logic [57:0]    line_scrambler;
  longint         line_blocks    = 0;     // blocks encoded since the link started
  line_block_t    line_pending [$];       // encoded, not yet decoded by the reference
  bit             line_errors [longint];  // blocks sent as error blocks
  bit             line_flips [longint];   // line bits inverted on the way
  logic [57:0]    oracle_state;
  longint         block_start [$];        // by block number
  bit             block_invalid [$];
  expected_word_t expected [$];
  longint         faults [$];             // line bits at which a block became invalid
  longint         last_step_cycle = 0;
  bit             line_dead       = 0;    // the line sends zeros
  longint         line_origin     = 0;    // line bit of the header of block 0

  // Lock bookkeeping of the reference, windows of 64 blocks from the lock
  longint         window_first   = -1;
  longint         watch_block    = -1;
  int             window_invalid = 0;
  longint         loss_bit       = -1;
  bit             predict_loss   = 1;     // every loss of lock must be predicted
  bit             fault_sync     = 0;
  longint         lock_block     = -1;    // first block of the last lock
  longint         compare_block  = -1;    // rx words of this block are also compared with the sent words
  int             compare_bits   = 0;
  longint         compare_positions [$];

  task automatic line_reset();
    line_bits.delete();
    line_pending.delete();
    line_errors.delete();
    line_flips.delete();
    block_start.delete();
    block_invalid.delete();
    expected.delete();
    faults.delete();
    line_scrambler = '1;
    oracle_state   = '1;
    line_blocks    = 0;
    window_first   = -1;
    watch_block    = -1;
    loss_bit       = -1;
    fault_sync     = 0;
    lock_block     = -1;
    compare_block  = -1;
  endtask

  // Eight script words into one block, scrambled, header first
  task automatic line_encode(input longint start);
    line_block_t block;
    lane_word_t  word;
    bit          plain [257];
    for (int w = 0; w < 8; w++) begin
      if (script.size() == 0) begin
        if (port_traffic) add_port_traffic();
        else add_traffic();
      end
      word             = script.pop_front();
      block.data[w]    = word.data;
      block.control[w] = word.control;
    end
    if (line_errors.exists(line_blocks)) block.control[0] = 4'b0100;
    void'(reference_block(block.data, block.control, plain));
    for (int n = 0; n < 257; n++)
      line_bits.push_back(n == 0 ? plain[0] : reference_scramble(line_scrambler, plain[n]));
    block.start = start;
    line_pending.push_back(block);
    line_blocks++;
  endtask

  task automatic next_line_bit(input longint index, output bit value);
    if (line_bits.size() == 0) line_encode(index);
    value = line_bits.pop_front();
  endtask

  // Reference decode of every block whose bits are all on the line. A block
  // whose bits and the 58 payload bits before it were not disturbed must
  // decode to the words that were sent.
  task automatic decode_line(input longint last_index);
    line_block_t    block;
    decoded_block_t decoded;
    bit             line [257];
    bit             clean;
    while (line_pending.size() != 0 && line_pending[0].start + 256 <= last_index) begin
      block = line_pending.pop_front();
      for (int n = 0; n < 257; n++) line[n] = serial[(block.start + n) % BIT_BUFFER];
      clean   = last_flip < block.start - 60;
      decoded = reference_decode(line, oracle_state);
      block_start.push_back(block.start);
      block_invalid.push_back(!decoded.valid);
      if (!decoded.valid) faults.push_back(block.start + decoded.fault_bit);
      for (int w = 0; w < 8; w++) begin
        expected.push_back('{data: decoded.words[w].data, control: decoded.words[w].control,
                             error: decoded.words[w].error, last_bit: block.start + decoded.words[w].last_bit,
                             block: block_start.size() - 1, index: w, sent_data: block.data[w]});
        if (clean && decoded.valid)
          check(decoded.words[w].data == block.data[w] && decoded.words[w].control == block.control[w],
                $sformatf("reference: block %0d word %0d decodes to %08x/%04b, sent %08x/%04b",
                          block_start.size() - 1, w, decoded.words[w].data, decoded.words[w].control,
                          block.data[w], block.control[w]));
      end
      if (clean)
        check(decoded.valid == !line_errors.exists(block_start.size() - 1),
              $sformatf("reference: block %0d validity %0d", block_start.size() - 1, decoded.valid));
    end
  endtask

  // --------------------------------------------------------------------------
  // 257b receive check
  // --------------------------------------------------------------------------

  int block_checked = 0;
  int block_faults  = 0;

  function automatic bit in_group(input longint bit_index, input longint first);
    return first >= 0 && bit_index >= first && bit_index < first + 10;
  endfunction

  function automatic longint header_bit(input longint block);
    return line_origin + 257 * block;
  endfunction

  // Lock completes in the group where the block after the lock block starts,
  // and the windows of 64 blocks start with that block
  task automatic block_lock_gained(input longint first);
    longint found = (first + 9 - line_origin) / 257;
    if (first < line_origin || !in_group(header_bit(found), first)) begin
      fail($sformatf("257b: lock gained with no block starting near bit %0d", first));
      return;
    end
    lock_block     = found;
    window_first   = found;
    watch_block    = found;
    window_invalid = 0;
    loss_bit       = -1;
    fault_sync     = 1;
    while (faults.size() != 0 && faults[0] < first) void'(faults.pop_front());
    while (expected.size() != 0 && expected[0].block < found) void'(expected.pop_front());
    rx_sync = 1;
    if (verbose) $display("  257b lock at block %0d, bit %0d, %0t", found, header_bit(found), $time);
  endtask

  // Lock is lost at the end of the 16th invalid block of a window
  task automatic block_watch();
    while (watch_block >= 0 && loss_bit < 0 && watch_block < block_start.size()) begin
      if ((watch_block - window_first) % 64 == 0) window_invalid = 0;
      if (block_invalid[watch_block]) begin
        window_invalid++;
        // The slip at the 16th invalid block makes that block one bit longer
        if (window_invalid == 16) loss_bit = header_bit(watch_block + 1) + 1;
      end
      watch_block++;
    end
  endtask

  // What the lane shows in a cycle, kept until the reference has decoded
  // every bit of the group that it belongs to
  typedef struct {
    longint     first;        // first line bit of the group, -1 for a gap
    longint     lock_first;   // the same for a change of lock
    longint     last;         // latest line bit that the lane can have used
    bit         locked;
    bit         code_error;
    bit         word_valid;
    lane_word_t word;
  } rx_event_t;

  rx_event_t rx_events [$];
  longint    last_first = 0;

  task automatic receive_check_257b();
    rx_event_t event_now;
    event_now.first      = group_first[(cycle - BLOCK_PIPELINE) % 4096];
    event_now.lock_first = group_first[(cycle - BLOCK_PIPELINE - 2) % 4096];
    if (event_now.first >= 0) last_first = event_now.first;
    event_now.last       = last_first + 9;
    event_now.locked     = rx_locked;
    event_now.code_error = rx_code_error;
    event_now.word_valid = rx_word_valid;
    event_now.word       = rx_word;
    rx_events.push_back(event_now);
    while (rx_events.size() != 0 && rx_events[0].last < header_bit(block_start.size()))
      receive_event(rx_events.pop_front());
  endtask

  task automatic receive_event(input rx_event_t event_now);
    longint         first = event_now.first;
    expected_word_t entry;
    logic [31:0]    difference;

    if (event_now.code_error) rx_code_errors++;
    if (event_now.code_error) check(event_now.locked, "257b: code_error without lock");

    // Lock changes against the reference
    if (!locked_before && event_now.locked) block_lock_gained(event_now.lock_first);
    if (locked_before && !event_now.locked) begin
      lock_losses++;
      if (verbose) $display("  257b lock lost at %0t, predicted bit %0d, group %0d", $time, loss_bit,
                            event_now.lock_first);
      if (hold_lock) fail("257b: lock lost");
      else if (predict_loss && !in_group(loss_bit, event_now.lock_first))
        fail($sformatf("257b: lock lost near bit %0d, predicted at bit %0d", event_now.lock_first, loss_bit));
      rx_sync     = 0;
      fault_sync  = 0;
      watch_block = -1;
      loss_bit    = -1;
    end
    if (event_now.locked && predict_loss && loss_bit >= 0 && event_now.lock_first > loss_bit + 9) begin
      fail($sformatf("257b: lock kept after the loss predicted at bit %0d", loss_bit));
      loss_bit = -1;
    end
    locked_before = event_now.locked;
    if (!event_now.locked) rx_last_seq = 0;
    if (event_now.locked) block_watch();

    // One code_error pulse for every invalid block while locked. A mask that
    // ends in the group of its own header is reported one cycle later.
    if (fault_sync && event_now.locked) begin
      while (faults.size() != 0 && faults[0] + 20 < event_now.last - 9) begin
        fail($sformatf("257b: no code_error for the invalid block at bit %0d", faults[0]));
        void'(faults.pop_front());
      end
      if (event_now.code_error) begin
        block_faults++;
        if (faults.size() != 0 && faults[0] <= event_now.last)
          void'(faults.pop_front());
        else
          fail($sformatf("257b: code_error near bit %0d without an invalid block", event_now.last));
      end
    end

    if (!event_now.word_valid) return;
    check(event_now.locked, "257b: word without lock");
    rx_words++;
    check_class(event_now.word);

    if (!rx_sync || expected.size() == 0) begin
      fail($sformatf("257b: word %08x/%04b with nothing expected", event_now.word.data, event_now.word.control));
      return;
    end
    entry = expected.pop_front();
    if (entry.block == lock_block)
      check(entry.index == 0, $sformatf("257b: first word after lock is word %0d", entry.index));
    lock_block = -1;
    check(in_group(entry.last_bit, first),
          $sformatf("257b: word of bit %0d delivered with the group of bit %0d", entry.last_bit, first));
    check(event_now.word.data == entry.data && event_now.word.control == entry.control &&
          (event_now.word.word_class == CLASS_ERROR && event_now.word.flag) == entry.error,
          $sformatf("257b: block %0d word %0d %08x/%04b, expected %08x/%04b error %0d", entry.block, entry.index,
                    event_now.word.data, event_now.word.control, entry.data, entry.control, entry.error));
    block_checked++;

    if (entry.block == compare_block) begin
      difference = event_now.word.data ^ entry.sent_data;
      for (int b = 31; b >= 0; b--)
        if (difference[b]) begin
          compare_bits++;
          compare_positions.push_back(32 * entry.index + 31 - b);
        end
    end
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
      if (tx_reset_n) begin
        reference_edge();
        tx_cycles++;
      end

      // Channel, a flip taints the words that can see it
      for (int n = 0; n < 10; n++) begin
        index = 10 * cycle + n;
        if (block_line) next_line_bit(index, value);
        else value = tx_group[9 - n];
        if (line_dead) begin
          value     = 1'b0;
          last_flip = index;
        end
        if (line_flips.exists(index)) begin
          value     = !value;
          last_flip = index;
        end
        if (index < burst_end) begin
          value     = 1'($urandom % 2);
          last_flip = index;
        end else if (index == flip_at) begin
          value     = !value;
          last_flip = index;
          flip_at   = (flip_gap != 0) ? index + 1 + longint'($urandom % (2 * flip_gap)) : -1;
        end
        if (!block_line && last_flip == index && sent.size() != 0 && sent[$].start >= index - 9)
          sent[$].tainted = 1;
        serial[index % BIT_BUFFER] = value;
      end
      if (block_line) decode_line(10 * cycle + 9);

      // Receive side
      if (rx_mode && delay_step) mode_delay_steps++;
      if (delay_step && delay_up) up_steps++;
      if (delay_step) last_step_cycle = cycle;
      if (rx_reset_n && !rx_mode) receive_check();
      else if (rx_reset_n && block_line) receive_check_257b();
      else if (rx_reset_n) check(!rx_word_valid && !rx_locked, "receive: lock in 257b mode without blocks");
      else check(!rx_word_valid && !rx_locked, "receive: output in reset");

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
      if (tx_reset_n && (tx_cycles + 1) % 4 == load_slot) begin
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

    // In 257b mode a line of 8b/10b words is trained on but never locked
    rx_mode          = 1'b1;
    mode_delay_steps = 0;
    run_cycles(2000);
    check(mode_delay_steps > 0, "loopback: no training in 257b mode");
    rx_mode = 1'b0;
    rx_sync = 0;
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
  // 257b receive
  // ==========================================================================

  localparam int BLOCK_CYCLES         = 26;        // receive word cycles per block, rounded up
  localparam int BLOCK_LOCK_LIMIT     = 150000;    // cycles, 3 ms
  localparam int BLOCK_TRAINING_LIMIT = 100000;    // cycles, 2 ms


  // A link that carries reference blocks, with the transmit lane held in
  // reset. Random bits before the first block put the true boundary at any
  // distance from where the lane starts its hunt.
  task automatic start_block_link(input int delay_ps, input int jitter_ps, input int first_tap);
    int lead = random_range(0, 256);
    static_delay = delay_ps;
    jitter       = jitter_ps;
    tap          = first_tap;
    flip_gap     = 0;
    flip_at      = -1;
    burst_end    = -1;
    rx_sync      = 0;
    hold_lock    = 0;
    predict_loss = 1;
    gap_chance   = 0;
    rx_words     = 0;
    line_dead    = 0;
    tx_reset_n   = 1'b0;
    rx_reset_n   = 1'b0;
    rx_mode      = 1'b1;
    block_line   = 0;
    run_cycles(3);
    sent.delete();
    script.delete();
    line_reset();
    rx_events.delete();
    repeat (lead) line_bits.push_back(1'($urandom));
    last_flip     = -1000;
    rx_bits       = 10 * (cycle + 1);
    line_origin   = 10 * (cycle + 1) + lead;
    locked_before = 0;
    block_line    = 1;
    rx_reset_n    = 1'b1;
  endtask

  // Number of the block that the next script word goes into, after padding
  // the script to a whole block
  function automatic longint script_block();
    while (script.size() % 8 != 0) script.push_back(make_word(OS_IDLE, 4'b1000));
    return line_blocks + script.size() / 8;
  endfunction

  task automatic push_block(input logic [31:0] data [8], input logic [3:0] control [8]);
    for (int w = 0; w < 8; w++) script.push_back(make_word(data[w], control[w]));
  endtask

  task automatic run_to_block(input longint block);
    while (block_start.size() <= block + 2) step();
    run_cycles(10);
  endtask

  // Words of one block compared with the words that were sent
  task automatic compare_start(input longint block);
    compare_block = block;
    compare_bits  = 0;
    compare_positions.delete();
  endtask

  task automatic test_block_loopback(input int delay_ps, input int jitter_ps, input int first_tap);
    logic [31:0] data [8];
    logic [3:0]  control [8];
    longint      block;
    longint      window;
    int          losses;
    int          faults_before;
    int          error_words;
    int          checked_before;
    int          payload;
    string name = $sformatf("257b loopback delay %0d ps jitter %0d ps tap %0d", delay_ps, jitter_ps, first_tap);
    $display("%s", name);
    loopback_run = 1;
    start_block_link(delay_ps, jitter_ps, first_tap);

    // Training and lock
    wait_lock(BLOCK_LOCK_LIMIT, name);
    check_centre(name);
    hold_lock = 1;
    checked_before = block_checked;
    run_cycles(20000);
    check(block_checked - checked_before > 5000, "257b loopback: too few words");

    // R1: the first data word starts with 0x01 and the first ordered set is
    // word 3, so a mask read from word 0 would turn the SOF into data
    block = script_block();
    for (int w = 0; w < 8; w++) begin
      data[w]    = {8'h01, 8'hA5, 8'(block), 8'(w)};
      control[w] = 4'b0000;
    end
    data[3]    = OS_SOFI3;
    control[3] = 4'b1000;
    push_block(data, control);
    compare_start(block);
    run_to_block(block);
    check(compare_bits == 0, $sformatf("257b R1: %0d bits of block %0d differ from the sent words", compare_bits, block));

    // Error blocks, no more than eight in a window
    faults_before = block_faults;
    error_words   = rx_error_words;
    block = script_block() + 2;
    for (int n = 0; n < 8; n++) line_errors[block + 9 * n] = 1;
    run_to_block(block + 70);
    check(block_faults - faults_before >= 8, $sformatf("257b error blocks: %0d code errors", block_faults - faults_before));
    check(rx_error_words - error_words >= 64, "257b error blocks: too few ERROR words");

    // Bad headers: data blocks read as header 0 with masks 0x00 and 0x01,
    // and a block of ordered sets read as data
    block = script_block();
    for (int n = 0; n < 3; n++) begin
      for (int w = 0; w < 8; w++) begin
        data[w]    = n == 2 ? OS_IDLE : {8'(n), 8'h3C, 8'(block), 8'(w)};
        control[w] = n == 2 ? 4'b1000 : 4'b0000;
      end
      push_block(data, control);
      line_flips[header_bit(block + n)] = 1;
    end
    faults_before = block_faults;
    run_to_block(block + 3);
    check(block_faults - faults_before == 1, $sformatf("257b bad headers: %0d code errors, expected 1",
                                                       block_faults - faults_before));

    // One line bit in a data block spreads to three payload bits
    block   = script_block();
    payload = random_range(0, 197);
    for (int w = 0; w < 8; w++) begin
      data[w]    = $urandom;
      control[w] = 4'b0000;
    end
    push_block(data, control);
    line_flips[header_bit(block) + 1 + payload] = 1;
    compare_start(block);
    run_to_block(block);
    check(compare_bits == 3 && compare_positions.size() == 3 && compare_positions[0] == payload &&
          compare_positions[1] == payload + 39 && compare_positions[2] == payload + 58,
          $sformatf("257b descrambler: flip at payload bit %0d gave %0d bits %p", payload, compare_bits,
                    compare_positions));
    compare_block = -1;

    // Sparse bit errors
    hold_lock = 0;
    flip_gap  = 20000;
    flip_at   = 10 * cycle + 100;
    run_cycles(40000);
    flip_gap  = 0;
    flip_at   = -1;
    run_cycles(500);

    // Fifteen invalid blocks on each side of a window boundary keep lock,
    // sixteen in one window lose it
    if (!rx_locked) wait_lock(BLOCK_LOCK_LIMIT, name);
    run_cycles(500);
    losses = lock_losses;
    block  = script_block() + 2;
    window = window_first + 64 * ((block + 64 - window_first + 63) / 64);
    for (longint b = window - 15; b < window + 15; b++) line_errors[b] = 1;
    run_to_block(window + 20);
    check(lock_losses == losses, "257b: lock lost with 15 invalid blocks in each of two windows");
    window += 128;
    for (longint b = window; b < window + 16; b++) line_errors[b] = 1;
    run_to_block(window + 20);
    check(lock_losses == losses + 1, "257b: lock kept with 16 invalid blocks in a window");
    wait_lock(BLOCK_LOCK_LIMIT, name);
    check_centre(name);
    run_cycles(2000);

    // Gaps in the group stream
    hold_lock  = 1;
    gap_chance = 20;
    run_cycles(5000);
    gap_chance = 0;
    run_cycles(500);

    // A change of mode clears the lane, which then trains in the new format
    hold_lock    = 0;
    predict_loss = 0;
    rx_mode      = 1'b0;
    repeat (3000) begin
      step();
      check(!rx_locked, "257b: 8b/10b lock on a 257b line");
    end
    rx_mode = 1'b1;
    wait_lock(BLOCK_LOCK_LIMIT, name);
    predict_loss = 1;
    run_cycles(2000);

    // Receive reset in traffic
    predict_loss = 0;
    rx_reset_n   = 1'b0;
    run_cycles(5);
    rx_reset_n   = 1'b1;
    wait_lock(BLOCK_LOCK_LIMIT, name);
    predict_loss = 1;
    run_cycles(2000);

    $display("  words %0d, checked %0d, error words %0d, code errors %0d, lock losses %0d",
             rx_words, block_checked, rx_error_words, rx_code_errors, lock_losses);
    block_line   = 0;
    rx_mode      = 1'b0;
    loopback_run = 0;
  endtask

  // A closed eye never passes. Every setting without a known block position
  // hunts for at most BLOCK_TIMEOUT blocks, so the sweep still moves on.
  task automatic test_block_closed_eye();
    string  name = "257b closed eye";
    longint longest = 0;
    $display("%s", name);
    loopback_run = 1;
    start_block_link(random_range(0, 19999), 1100, random_range(0, 127));
    run_cycles(1000);
    up_steps        = 0;
    last_step_cycle = cycle;
    repeat (5 * 1024 * BLOCK_CYCLES) begin
      step();
      check(!rx_locked, "257b closed eye: locked");
      if (cycle - last_step_cycle > longest) longest = cycle - last_step_cycle;
    end
    $display("  %0d steps up, longest %0d cycles without a step", up_steps, longest);
    check(longest <= 1030 * BLOCK_CYCLES, $sformatf("257b closed eye: %0d cycles at one setting", longest));
    check(up_steps >= 4 * 4, $sformatf("257b closed eye: %0d steps up", up_steps));

    start_block_link(static_delay, 60, random_range(0, 127));
    wait_lock(BLOCK_LOCK_LIMIT, name);
    check_centre(name);
    run_cycles(2000);
    block_line   = 0;
    rx_mode      = 1'b0;
    loopback_run = 0;
  endtask

  // The line dies once the sweep has ended, so block lock never comes and the
  // lane trains again after BLOCK_TIMEOUT blocks
  task automatic test_block_acquire_timeout();
    string  name = "257b lock timeout";
    longint dead_cycle;
    longint waited;
    $display("%s", name);
    loopback_run = 1;
    start_block_link(random_range(0, 1500), 60, random_range(0, 127));
    waited = 0;
    while (!u_rx.u_bit_align.trained && waited < BLOCK_LOCK_LIMIT) begin
      step();
      waited++;
    end
    check(u_rx.u_bit_align.trained, "257b lock timeout: training did not end");
    line_dead  = 1;
    dead_cycle = cycle;
    while (!(delay_step && !delay_up) && cycle - dead_cycle < 1100 * BLOCK_CYCLES) begin
      step();
      check(!rx_locked, "257b lock timeout: locked on a dead line");
    end
    waited = cycle - dead_cycle;
    $display("  training restarted %0d cycles after the line died", waited);
    check(waited >= 1000 * BLOCK_CYCLES - 1000 && waited <= 1030 * BLOCK_CYCLES,
          $sformatf("257b lock timeout: training restarted after %0d cycles", waited));
    line_dead = 0;
    wait_lock(BLOCK_LOCK_LIMIT, name);
    run_cycles(2000);
    block_line   = 0;
    rx_mode      = 1'b0;
    loopback_run = 0;
  endtask

  // Tap 0 on a bit edge, so the first hunt fails and the probe finds the
  // block position half a unit interval later
  bit probe_seen = 0;
  always @(posedge clock) if (u_rx.u_bit_align.probing) probe_seen <= 1;

  task automatic test_block_probe();
    string name = "257b probe";
    int    cycles = 0;
    $display("%s", name);
    loopback_run = 1;
    port_traffic = 1;
    start_block_link(2000 * random_range(0, 9), 60, random_range(0, 127));
    probe_seen = 0;
    while (!rx_locked && cycles < BLOCK_TRAINING_LIMIT) begin
      step();
      cycles++;
    end
    $display("  %0d cycles, tap %0d, %0d ps from the centre", cycles, tap, centre_distance());
    check(rx_locked && probe_seen, $sformatf("257b probe: lock %0d after %0d cycles, probe %0d", rx_locked, cycles,
                                             probe_seen));
    check(centre_distance() <= 200, $sformatf("257b probe: sample %0d ps from the eye centre", centre_distance()));
    run_cycles(2000);
    port_traffic = 0;
    block_line   = 0;
    rx_mode      = 1'b0;
    loopback_run = 0;
  endtask

  // Conditions of the top-level testbench, as for 8b/10b
  task automatic test_block_training(input int jitter_ps, input int distance_limit, input int trials);
    int     cycles;
    int     trained_at;
    int     distance;
    int     passes;
    longint total_cycles  = 0;
    int     most_cycles   = 0;
    int     most_distance = 0;
    int     total_passes  = 0;
    $display("257b training jitter %0d ps", jitter_ps);
    loopback_run = 1;
    port_traffic = 1;
    for (int trial = 0; trial < trials; trial++) begin
      start_block_link(random_range(0, 1500), jitter_ps, random_range(0, 127));
      edge_passes  = 0;
      training_run = 1;
      cycles       = 0;
      trained_at   = -1;
      while (!rx_locked && cycles < 2 * BLOCK_TRAINING_LIMIT) begin
        step();
        cycles++;
        if (u_rx.u_bit_align.trained && trained_at < 0) trained_at = cycles;
      end
      training_run = 0;
      distance = centre_distance();
      passes   = edge_passes;
      $display("  delay %4d ps: %6d cycles, tap %3d, %3d ps from the centre, %0d edge passes",
               static_delay, cycles, tap, distance, passes);
      // Back at the position of the run, lock needs the settle, the skip and 64 blocks
      check(trained_at >= 0 && cycles - trained_at <= 80 * BLOCK_CYCLES,
            $sformatf("257b training: lock %0d cycles after the centre", cycles - trained_at));
      check(rx_locked && cycles <= BLOCK_TRAINING_LIMIT,
            $sformatf("257b training: %0d cycles at delay %0d ps", cycles, static_delay));
      check(distance <= distance_limit,
            $sformatf("257b training: sample %0d ps from the eye centre at delay %0d ps", distance, static_delay));
      total_cycles += cycles;
      total_passes += passes;
      if (cycles > most_cycles) most_cycles = cycles;
      if (distance > most_distance) most_distance = distance;
    end
    $display("  257b training mean %0d cycles, longest %0d cycles, largest error %0d ps, %0d edge passes",
             total_cycles / trials, most_cycles, most_distance, total_passes);
    port_traffic = 0;
    block_line   = 0;
    rx_mode      = 1'b0;
    loopback_run = 0;
  endtask

  // --------------------------------------------------------------------------
  // Block lock at every bit offset
  // --------------------------------------------------------------------------

  localparam int OFFSETS       = 257;
  localparam int OFFSET_LANES  = 16;
  localparam int OFFSET_BLOCKS = 1200;
  localparam int OFFSET_BITS   = OFFSET_BLOCKS * 257;

  // The lanes are clocked only during their own test
  logic        offset_run     = 1'b0;
  logic        offset_clock;
  logic        offset_reset_n = 1'b0;
  logic        offset_valid   = 1'b0;
  logic [9:0]  offset_group      [OFFSET_LANES];
  logic [31:0] offset_data       [OFFSET_LANES];
  logic [3:0]  offset_control    [OFFSET_LANES];
  logic        offset_error      [OFFSET_LANES];
  logic        offset_word_valid [OFFSET_LANES];
  logic        offset_locked     [OFFSET_LANES];

  assign offset_clock = clock && offset_run;

  int offset_skip_errors = 0;

  for (genvar lane = 0; lane < OFFSET_LANES; lane++) begin : g_offset
    logic slip;
    logic block_end;
    logic block_pass;
    logic block_fail;

    rx_block_decode u_decode (
      .clock        (offset_clock),
      .reset_n      (offset_reset_n),
      .clear        (1'b0),
      .group        (offset_group[lane]),
      .group_valid  (offset_valid),
      .slip         (slip),
      .word_data    (offset_data[lane]),
      .word_control (offset_control[lane]),
      .word_error   (offset_error[lane]),
      .word_valid   (offset_word_valid[lane]),
      .block_end    (block_end),
      .block_pass   (block_pass),
      .block_fail   (block_fail)
    );

    rx_block_lock u_lock (
      .clock      (offset_clock),
      .reset_n    (offset_reset_n),
      .enable     (1'b1),
      .block_end  (block_end),
      .block_pass (block_pass),
      .block_fail (block_fail),
      .slip       (slip),
      .locked     (offset_locked[lane])
    );

    // After a slip neither the block in progress nor the next one is judged
    int ends_after_slip = 2;
    always @(posedge offset_clock) begin
      if (offset_reset_n) begin
        if (ends_after_slip < 2 && !slip && (block_pass || block_fail)) offset_skip_errors++;
        if (slip) ends_after_slip <= 0;
        else if (block_end && ends_after_slip < 2) ends_after_slip <= ends_after_slip + 1;
      end
    end
  end

  bit          offset_line [OFFSET_BITS];
  logic [36:0] offset_word  [longint];    // {error, control, data} by last line bit
  int          offset_order [longint];    // word number by last line bit

  // A lane that sees the line o bits late starts its hunt o bits from the
  // true boundary, so every distance and every header slot is covered
  task automatic test_offsets();
    logic [57:0]    scrambler = '1;
    logic [57:0]    state     = '1;
    bit             plain [257];
    bit             line [257];
    logic [31:0]    data [8];
    logic [3:0]     control [8];
    lane_word_t     word;
    decoded_block_t decoded;
    longint         fed [4];
    longint         position;
    longint         last;
    int             offset     [OFFSET_LANES];
    int             next_word  [OFFSET_LANES];
    int             lock_steps [OFFSET_LANES];
    int             words      [OFFSET_LANES];
    int             step_count;
    int             most_steps  = 0;
    longint         total_steps = 0;
    int             found;
    bit             gap;
    bit             done;

    $display("257b block lock at every offset");
    script.delete();
    offset_word.delete();
    offset_order.delete();
    for (int b = 0; b < OFFSET_BLOCKS; b++) begin
      for (int w = 0; w < 8; w++) begin
        if (script.size() == 0) add_traffic();
        word       = script.pop_front();
        data[w]    = word.data;
        control[w] = word.control;
      end
      check(reference_block(data, control, plain), "offsets: traffic block not carried");
      for (int n = 0; n < 257; n++) begin
        offset_line[257 * b + n] = n == 0 ? plain[0] : reference_scramble(scrambler, plain[n]);
        line[n] = offset_line[257 * b + n];
      end
      decoded = reference_decode(line, state);
      for (int w = 0; w < 8; w++) begin
        check(decoded.valid && decoded.words[w].data == data[w] && decoded.words[w].control == control[w],
              $sformatf("offsets: reference decode of block %0d word %0d", b, w));
        last = 257 * b + decoded.words[w].last_bit;
        offset_word[last]  = {decoded.words[w].error, decoded.words[w].control, decoded.words[w].data};
        offset_order[last] = 8 * b + w;
      end
    end
    script.delete();

    for (int round = 0; round * OFFSET_LANES < OFFSETS; round++) begin
      for (int lane = 0; lane < OFFSET_LANES; lane++) begin
        offset[lane]     = (round * OFFSET_LANES + lane) % OFFSETS;
        next_word[lane]  = -1;
        lock_steps[lane] = -1;
        words[lane]      = 0;
      end
      for (int n = 0; n < 4; n++) fed[n] = -1;
      offset_run     = 1'b1;
      offset_reset_n = 1'b0;
      offset_valid   = 1'b0;
      run_cycles(3);
      offset_reset_n = 1'b1;

      // Until every lane has delivered three blocks after its lock
      position   = 0;
      step_count = 0;
      done       = 0;
      while (!done && position + 10 <= OFFSET_BITS) begin
        step();
        step_count++;

        // Words of the group fed three steps ago
        done = 1;
        for (int lane = 0; lane < OFFSET_LANES; lane++) begin
          // At the true boundary from the start, the first block after the
          // reset is skipped and lock comes at the end of block 64
          if (offset_locked[lane] && lock_steps[lane] < 0 && offset[lane] == 0)
            check(fed[step_count % 4] >= 0 && fed[step_count % 4] <= 257 * 65 && fed[step_count % 4] + 10 > 257 * 65,
                  $sformatf("offsets: offset 0 locked in the group of bit %0d, expected bit %0d", fed[step_count % 4],
                            257 * 65));
          if (offset_locked[lane] && lock_steps[lane] < 0) lock_steps[lane] = step_count;
          if (lock_steps[lane] >= 0 && !offset_locked[lane]) begin
            fail($sformatf("offsets: offset %0d lost lock on a clean line", offset[lane]));
            lock_steps[lane] = step_count;
          end
          if (words[lane] < 24) done = 0;
          if (!offset_word_valid[lane] || !offset_locked[lane]) continue;
          found = -1;
          if (fed[(step_count + 1) % 4] >= 0)
            for (longint b = fed[(step_count + 1) % 4] - offset[lane]; b < fed[(step_count + 1) % 4] - offset[lane] + 10; b++)
              if (offset_word.exists(b)) found = int'(b);
          if (found < 0) begin
            fail($sformatf("offsets: offset %0d word %08x with no word ending in its group", offset[lane],
                           offset_data[lane]));
            continue;
          end
          check(offset_word[found] == {offset_error[lane], offset_control[lane], offset_data[lane]},
                $sformatf("offsets: offset %0d word %0d %08x/%04b, expected %09x", offset[lane], offset_order[found],
                          offset_data[lane], offset_control[lane], offset_word[found]));
          if (next_word[lane] < 0)
            check(offset_order[found] % 8 == 0, $sformatf("offsets: offset %0d starts at word %0d of a block",
                                                         offset[lane], offset_order[found] % 8));
          else
            check(offset_order[found] == next_word[lane],
                  $sformatf("offsets: offset %0d word %0d after word %0d", offset[lane], offset_order[found],
                            next_word[lane] - 1));
          next_word[lane] = offset_order[found] + 1;
          words[lane]++;
        end

        // Next group, with a gap now and then
        gap = random_range(0, 99) == 0;
        offset_valid = !gap;
        fed[step_count % 4] = gap ? -1 : position;
        if (!gap) begin
          for (int lane = 0; lane < OFFSET_LANES; lane++)
            for (int n = 0; n < 10; n++)
              offset_group[lane][9 - n] = (position + n - offset[lane] >= 0) ? offset_line[position + n - offset[lane]]
                                                                              : 1'b0;
          position += 10;
        end
      end

      for (int lane = 0; lane < OFFSET_LANES; lane++) begin
        if (round * OFFSET_LANES + lane >= OFFSETS) continue;
        check(lock_steps[lane] >= 0 && words[lane] >= 24,
              $sformatf("offsets: offset %0d locked at step %0d with %0d words", offset[lane], lock_steps[lane],
                        words[lane]));
        if (lock_steps[lane] > most_steps) most_steps = lock_steps[lane];
        total_steps += lock_steps[lane];
      end
    end
    offset_valid = 1'b0;
    offset_run   = 1'b0;

    $display("  lock after %0d blocks on average, %0d at most", int'(total_steps * 10 / 257 / OFFSETS),
             most_steps * 10 / 257);
    check(offset_skip_errors == 0, $sformatf("offsets: %0d blocks judged within a block of a slip", offset_skip_errors));
    check(most_steps * 10 / 257 < 1000, $sformatf("offsets: lock after %0d blocks", most_steps * 10 / 257));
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

    test_offsets();
    test_block_loopback(random_range(0, 19999), 60, 0);
    test_block_loopback(random_range(0, 19999), 250, 127);
    test_block_loopback(random_range(0, 19999), random_range(60, 450), random_range(0, 127));
    test_block_closed_eye();
    test_block_acquire_timeout();
    test_block_probe();
    test_block_training(60, 200, 20);
    test_block_training(0, 250, 10);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
