// ============================================================================
// tx257_tb.sv
// Transmit lane 257b testbench against the line format
// ============================================================================

`timescale 1ps / 1ps

module tx257_tb
  import efifo_pkg::*;
#(
  parameter int SEGMENTS = 120
);

  localparam int PERIOD = 20000;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Clock, lanes
  // --------------------------------------------------------------------------

  // Lane A sees every mode change as a restart. Lane B is put into transmit
  // reset across the same edge instead, so from the edge after it the two
  // must agree.
  logic       clock = 1'b0;
  logic       reset_a_n = 1'b0;
  logic       reset_b_n = 1'b0;
  logic       mode = 1'b1;
  lane_word_t word = '0;
  logic       word_load = 1'b0;
  logic [9:0] group_a;
  logic [9:0] group_b;

  always #(PERIOD / 2) clock = !clock;

  tx_lane u_lane_a (
    .tx_clock   (clock),
    .tx_reset_n (reset_a_n),
    .word       (word),
    .word_load  (word_load),
    .mode       (mode),
    .tx_group   (group_a)
  );

  tx_lane u_lane_b (
    .tx_clock   (clock),
    .tx_reset_n (reset_b_n),
    .word       (word),
    .word_load  (word_load),
    .mode       (mode),
    .tx_group   (group_b)
  );

  // --------------------------------------------------------------------------
  // Random words
  // --------------------------------------------------------------------------

  int unsigned random_state = 1;

  function automatic int next_random(int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic lane_word_t make_word(logic [31:0] data, logic [3:0] control, word_class_t word_class);
    return '{flag: 1'b0, word_class: word_class, control: control, data: data};
  endfunction

  function automatic lane_word_t random_data();
    return make_word({8'(next_random(256)), 24'(next_random(1 << 23) * 2 + next_random(2))}, 4'b0000,
                     CLASS_DATA);
  endfunction

  function automatic lane_word_t random_ordered();
    case (next_random(6))
      0:       return make_word(OS_IDLE, OS_CONTROL, CLASS_FILL);
      1:       return make_word(OS_EOFN, OS_CONTROL, CLASS_EOF);
      2:       return make_word(OS_MARK, OS_CONTROL, CLASS_MARK);
      3:       return make_word(OS_SOFN3, OS_CONTROL, CLASS_SOF);
      4:       return make_word(OS_NOS, OS_CONTROL, CLASS_SEQ);
      default: return make_word({K28_5, 24'(next_random(1 << 23) * 2 + next_random(2))}, OS_CONTROL,
                                CLASS_SIGNAL);
    endcase
  endfunction

  // A word that 257b cannot carry: K30.7 errors, K characters outside byte
  // 0, or control 1000 without K28.5
  function automatic lane_word_t random_invalid();
    case (next_random(4))
      0:       return make_word(32'hFEFEFEFE, 4'b1111, CLASS_ERROR);
      1:       return make_word({K28_5, 24'h95B5B5}, 4'b1100, CLASS_ERROR);
      2:       return make_word(32'h3C95B5B5, OS_CONTROL, CLASS_ERROR);
      default: return make_word(32'h12345678, 4'b0001, CLASS_ERROR);
    endcase
  endfunction

  // The words of one block, chosen so that every header, every position of
  // the first ordered set and the error block occur
  function automatic void random_block(output lane_word_t block[8]);
    int kind = next_random(8);
    int first = next_random(8);
    for (int index = 0; index < 8; index++) begin
      case (kind)
        0, 1:    block[index] = random_data();
        2:       block[index] = make_word(OS_IDLE, OS_CONTROL, CLASS_FILL);
        3, 4:    block[index] = index < first ? random_data() :
                                index == first || next_random(2) == 0 ? random_ordered() : random_data();
        5:       block[index] = next_random(3) == 0 ? random_data() : random_ordered();
        default: block[index] = index == first ? random_invalid() :
                                next_random(2) == 0 ? random_data() : random_ordered();
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference line stream, built bit by bit from the block format, the
  // scrambler and the transmit schedule
  // --------------------------------------------------------------------------

  logic        line_bits[$];
  logic [57:0] reference_state;
  lane_word_t  block_words[$];
  int          header_one_blocks = 0;
  int          first_at[8] = '{default: 0};
  int          error_blocks = 0;

  // Column 8 b + w is decided at edge 2 + floor((257 b + 32 w) / 10)
  function automatic int decision_edge(int column);
    return 2 + (257 * (column / 8) + 32 * (column % 8)) / 10;
  endfunction

  function automatic void send_payload_bit(logic value);
    logic sent = value ^ reference_state[38] ^ reference_state[57];
    reference_state = {reference_state[56:0], sent};
    line_bits.push_back(sent);
  endfunction

  function automatic void reference_block();
    logic ordered[8];
    logic valid = 1'b1;
    logic any_ordered = 1'b0;
    logic first_pending = 1'b1;
    int   count = 0;

    for (int index = 0; index < 8; index++) begin
      ordered[index] = block_words[index].control == 4'b1000 && block_words[index].data[31:24] == 8'hBC;
      if (!ordered[index] && block_words[index].control != 4'b0000) valid = 1'b0;
      if (ordered[index]) any_ordered = 1'b1;
    end

    if (!valid) begin
      error_blocks++;
      line_bits.push_back(1'b0);
      repeat (256) send_payload_bit(1'b0);
    end else if (!any_ordered) begin
      header_one_blocks++;
      line_bits.push_back(1'b1);
      for (int index = 0; index < 8; index++)
        for (int position = 31; position >= 0; position--) send_payload_bit(block_words[index].data[position]);
    end else begin
      line_bits.push_back(1'b0);
      for (int index = 0; index < 8; index++) send_payload_bit(ordered[index]);
      count = 8;
      for (int index = 0; index < 8; index++) begin
        int top = 31;
        if (ordered[index] && first_pending) begin
          first_at[index]++;
          first_pending = 1'b0;
          top = 23;
        end
        for (int position = top; position >= 0; position--) begin
          send_payload_bit(block_words[index].data[position]);
          count++;
        end
      end
      if (count != 256) fail($sformatf("reference payload of %0d bits", count));
    end
    repeat (8) void'(block_words.pop_front());
  endfunction

  function automatic void reference_start();
    line_bits.delete();
    block_words.delete();
    reference_state = '1;
    repeat (8) block_words.push_back(make_word(OS_IDLE, OS_CONTROL, CLASS_FILL));
    reference_block();
  endfunction

  function automatic logic [9:0] expected_group(int edge_number, output logic known);
    logic [9:0] group = '0;
    int         first = 10 * (edge_number - 8);
    known = 1'b1;
    if (edge_number < 8) return '0;
    if (first + 10 > line_bits.size()) begin
      known = 1'b0;
      return '0;
    end
    for (int index = 0; index < 10; index++) group[9 - index] = line_bits[first + index];
    return group;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge. Rising edges are counted from edge 0
  // of the current mode, the restart edge is -1, and segment_edge holds the
  // number of the edge after the next falling edge. Loads follow the block
  // schedule in 257b and come every fourth edge from edge 3 in 8b/10b, as
  // the engine makes them, each sampled at the edge after its decision.
  int         segment_edge = -100;
  logic       segment_mode = 1'b1;
  logic       after_restart = 1'b0;
  int         next_column = 0;
  lane_word_t pending[$];
  int         compared_257b = 0;
  int         compared_lanes = 0;
  int         restart_checks = 0;

  // The groups registered at the last rising edge
  function automatic void check_groups(int edge_number);
    if (!reset_a_n || edge_number < -1) return;
    if (edge_number == -1 && after_restart) begin
      restart_checks++;
      if (group_a != '0) fail($sformatf("group %010b at the restart edge", group_a));
    end
    if (edge_number >= 0 && reset_b_n) begin
      compared_lanes++;
      if (group_a != group_b)
        fail($sformatf("edge %0d: restarted lane %010b, reset lane %010b", edge_number, group_a, group_b));
    end
    if (segment_mode && edge_number >= 0) begin
      logic       known;
      logic [9:0] expected = expected_group(edge_number, known);
      if (!known) begin
        fail($sformatf("edge %0d: reference has no line bits yet", edge_number));
      end else begin
        if (edge_number >= 8) compared_257b++;
        if (group_a != expected)
          fail($sformatf("edge %0d: line group %010b, expected %010b", edge_number, group_a, expected));
      end
    end
  endfunction

  task automatic step();
    int   decided = segment_edge - 1;
    logic decide = 1'b0;
    @(negedge clock);
    check_groups(decided);
    if (decided >= 0)
      decide = segment_mode ? decided == decision_edge(next_column) : decided % 4 == 3;

    word_load = decide;
    if (decide) begin
      if (segment_mode) begin
        if (pending.size() == 0) begin
          lane_word_t block[8];
          random_block(block);
          foreach (block[index]) pending.push_back(block[index]);
        end
        word = pending.pop_front();
        block_words.push_back(word);
        if (block_words.size() == 8) reference_block();
      end else begin
        word = next_random(3) == 0 ? random_data() : random_ordered();
      end
      next_column++;
    end
    segment_edge++;
  endtask

  function automatic void start_segment(logic new_mode, int first_edge);
    segment_mode = new_mode;
    segment_edge = first_edge;
    next_column  = 0;
    pending.delete();
    if (new_mode) reference_start();
  endfunction

  // A new mode is taken by both lanes before the same edge, lane B through a
  // transmit reset held across the restart edge of lane A. A load decided at
  // the last edge of the old mode is still driven.
  task automatic change_mode(logic new_mode);
    step();
    mode      = new_mode;
    reset_b_n = 1'b0;
    start_segment(new_mode, 0);
    after_restart = 1'b1;
    step();
    reset_b_n = 1'b1;
  endtask

  // A transmit reset of both lanes in the current mode
  task automatic reset_both(int cycles);
    step();
    reset_a_n     = 1'b0;
    reset_b_n     = 1'b0;
    segment_edge  = -100;
    after_restart = 1'b0;
    repeat (cycles) step();
    reset_a_n = 1'b1;
    reset_b_n = 1'b1;
    start_segment(segment_mode, 1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence and result
  // --------------------------------------------------------------------------

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;

    repeat (3) step();
    reset_a_n = 1'b1;
    reset_b_n = 1'b1;
    start_segment(1'b1, 1);

    // Each segment is cut at a random edge, so that decisions and loads fall
    // at every distance from the change
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      repeat (400 + next_random(900)) step();
      if (segment % 3 == 2) reset_both(1 + next_random(3));
      else                  change_mode(!segment_mode);
    end
    repeat (1000) step();

    begin
      int missing = 0;
      foreach (first_at[index]) if (first_at[index] == 0) missing++;
      $display("%0d 257b groups compared, %0d restarted against reset, %0d restart edges",
               compared_257b, compared_lanes, restart_checks);
      $display("blocks: %0d header 1, %0d error, first ordered set at word 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
               header_one_blocks, error_blocks, first_at[0], first_at[1], first_at[2], first_at[3],
               first_at[4], first_at[5], first_at[6], first_at[7]);
      if (compared_257b < 5000 || compared_lanes < 10000 || restart_checks < 6) begin
        $display("ERROR too few checks");
        errors++;
      end
      if (header_one_blocks == 0 || error_blocks == 0 || missing != 0) begin
        $display("ERROR a block kind was never sent");
        errors++;
      end
    end
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
