// ============================================================================
// deskew_window_tb.sv
// Deskew marker window of both modes
// ============================================================================

module deskew_window_tb;

  import efifo_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  logic clock = 1'b0;
  always #10 clock = !clock;

  logic                   reset_n = 1'b0;
  logic                   mode    = 1'b0;
  lane_word_t [LANES-1:0] word;
  logic       [LANES-1:0] word_valid = '0;
  logic       [LANES-1:0] locked     = '0;
  lane_word_t [LANES-1:0] column;
  logic                   column_valid;
  logic                   misaligned;
  logic                   port_aligned;
  logic       [LANES-1:0] corrected;
  logic       [LANES-1:0] uncorrectable;

  port_deskew u_deskew (
    .rx_clock      (clock),
    .rx_reset_n    (reset_n),
    .mode          (mode),
    .rx_word       (word),
    .rx_word_valid (word_valid),
    .rx_locked     (locked),
    .column        (column),
    .column_valid  (column_valid),
    .misaligned    (misaligned),
    .port_aligned  (port_aligned),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  function automatic lane_word_t make_word(input logic [31:0] data, input word_class_t word_class);
    lane_word_t value;
    value.data       = data;
    value.control    = 4'b1000;
    value.word_class = word_class;
    value.flag       = 1'b0;
    return value;
  endfunction

  int marks = 0;
  always @(posedge clock) if (column_valid && column[0].word_class == CLASS_MARK) marks++;

  // Lane 0 writes its marker first and lane 3 spread cycles later, the other
  // two in between. Every lane writes a word in every cycle.
  task automatic run_spread(input bit block_mode, input int spread, input bit expect_aligned);
    int marked [LANES];
    for (int lane = 0; lane < LANES; lane++) marked[lane] = spread * lane / (LANES - 1);
    @(negedge clock);
    reset_n = 1'b0;
    mode    = block_mode;
    locked  = '0;
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    locked  = '1;
    marks   = 0;
    for (int cycle = 0; cycle < spread + 200; cycle++) begin
      for (int lane = 0; lane < LANES; lane++)
        word[lane] = cycle == 20 + marked[lane] ? make_word(OS_MARK, CLASS_MARK) : make_word(OS_IDLE, CLASS_FILL);
      word_valid = '1;
      @(negedge clock);
      check(corrected == '0 && uncorrectable == '0, "check bit error on clean words");
    end
    word_valid = '0;
    check(port_aligned == expect_aligned && (marks == 1) == expect_aligned,
          $sformatf("mode %0d spread %0d cycles: aligned %0d with %0d marker columns, expected %0d", block_mode,
                    spread, port_aligned, marks, expect_aligned));
  endtask

  initial begin
    int window;
    for (int block_mode = 0; block_mode < 2; block_mode++) begin
      window = block_mode ? 93 : 116;
      run_spread(block_mode[0], 0, 1);
      run_spread(block_mode[0], window - 1, 1);
      run_spread(block_mode[0], window, 1);
      run_spread(block_mode[0], window + 1, 0);
    end
    $display("deskew window: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
