// ============================================================================
// line_phase_side.sv
// Bit recovery and 8b/10b check of one transmit side
// ============================================================================

module line_phase_side #(
  parameter string NAME  = "host",
  parameter int    LANES = 8
) (
  input logic             clock_pin,
  input logic [LANES-1:0] lane_pin
);

  timeunit 1ps;
  timeprecision 1ps;

  `include "reference_8b10b.svh"

  localparam int         SAMPLE_PS     = 1000;
  localparam int         GROUPS_NEEDED = 200;
  localparam int         COMMA_LIMIT   = 640;
  localparam logic [9:0] GROUP_D21_5   = 10'b1010101010;

  typedef enum logic [1:0] {
    STATE_SEEK,
    STATE_GROUPS,
    STATE_FAILED
  } state_t;

  // ------------------------------------------------------------------
  // Decode tables, column 0 is negative disparity
  // ------------------------------------------------------------------
  bit         code_valid   [2][1024];
  bit         code_control [2][1024];
  logic [7:0] code_byte    [2][1024];
  bit         code_next    [2][1024];

  function automatic void enter(int column, logic [7:0] value, bit control);
    bit         next;
    logic [9:0] code;
    code = reference_encode(value, control, column[0], next);
    code_valid[column][code]   = 1'b1;
    code_control[column][code] = control;
    code_byte[column][code]    = value;
    code_next[column][code]    = next;
  endfunction

  initial begin
    for (int column = 0; column < 2; column++) begin
      for (int value = 0; value < 256; value++) enter(column, 8'(value), 1'b0);
      for (int n = 0; n < 12; n++) enter(column, K_VALUE[n], 1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Lane state
  // ------------------------------------------------------------------
  state_t      state        [LANES];
  logic [39:0] history      [LANES];
  logic [29:0] opening      [LANES];
  longint      received     [LANES];
  longint      first_one    [LANES];
  logic [9:0]  group        [LANES];
  int          filled       [LANES];
  int          groups       [LANES];
  bit          disparity    [LANES];
  realtime     start_time   [LANES];
  realtime     failure_time [LANES];
  int          failure_group[LANES];
  logic [9:0]  failure_bits [LANES];
  string       failure      [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      state[lane]         = STATE_SEEK;
      history[lane]       = '0;
      opening[lane]       = '0;
      received[lane]      = 0;
      first_one[lane]     = -1;
      group[lane]         = '0;
      filled[lane]        = 0;
      groups[lane]        = 0;
      disparity[lane]     = 1'b0;
      start_time[lane]    = -1.0;
      failure_time[lane]  = -1.0;
      failure_group[lane] = 0;
      failure_bits[lane]  = '0;
      failure[lane]       = "";
    end
  end

  function automatic void fail(int lane, int index, logic [9:0] bits, string reason);
    state[lane]         = STATE_FAILED;
    failure_time[lane]  = $realtime;
    failure_group[lane] = index;
    failure_bits[lane]  = bits;
    failure[lane]       = reason;
  endfunction

  // ------------------------------------------------------------------
  // Group check
  // ------------------------------------------------------------------
  function automatic void check_group(int lane);
    logic [9:0] code   = group[lane];
    int         column = int'(disparity[lane]);
    if (!code_valid[column][code]) begin
      if (code_valid[1 - column][code]) fail(lane, groups[lane], code, "disparity error");
      else                              fail(lane, groups[lane], code, "invalid group");
    end else if (code_control[column][code] && code_byte[column][code] == 8'hBC
                 && groups[lane] % 4 != 0) begin
      fail(lane, groups[lane], code, "K28.5 outside the first character of a word");
    end else begin
      disparity[lane] = code_next[column][code];
      groups[lane]++;
    end
  endfunction

  // A comma is bits a to g of a group, so the comma group starts six bits
  // before the newest bit and the groups before it lie at 10-bit steps.
  function automatic void take(int lane, logic value);
    int leading;
    history[lane] = {history[lane][38:0], value};
    received[lane]++;
    if (first_one[lane] < 0 && value) first_one[lane] = received[lane];
    if (first_one[lane] > 0 && received[lane] - first_one[lane] < 30)
      opening[lane] = {opening[lane][28:0], value};

    case (state[lane])
      STATE_SEEK: begin
        if (history[lane][6:0] == 7'b0011111 || history[lane][6:0] == 7'b1100000) begin
          leading = 0;
          while (leading < 3 && history[lane][7 + 10 * leading +: 10] == GROUP_D21_5) leading++;
          start_time[lane] = $realtime;
          if (leading == 0)
            fail(lane, -1, history[lane][16:7], "no D21.5 before the first comma");
          else if (leading == 3)
            fail(lane, -3, history[lane][36:27], "three D21.5 before the first comma");
          else begin
            state[lane]  = STATE_GROUPS;
            group[lane]  = {3'b000, history[lane][6:0]};
            filled[lane] = 7;
          end
        end else if (first_one[lane] > 0 && received[lane] - first_one[lane] >= COMMA_LIMIT) begin
          leading = 0;
          while (leading < 2 && opening[lane][29 - 10 * leading -: 10] == GROUP_D21_5) leading++;
          fail(lane, leading, opening[lane][29 - 10 * leading -: 10],
               $sformatf("no comma in %0d bits, group counted from the first 1", COMMA_LIMIT));
        end
      end

      STATE_GROUPS: begin
        group[lane] = {group[lane][8:0], value};
        filled[lane]++;
        if (filled[lane] == 10) begin
          check_group(lane);
          filled[lane] = 0;
        end
      end

      default: ;
    endcase
  endfunction

  // Every edge of the forwarded clock is a bit boundary
  initial forever begin
    @(clock_pin);
    #(SAMPLE_PS);
    for (int lane = 0; lane < LANES; lane++) take(lane, lane_pin[lane]);
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------
  function automatic bit lane_passed(int lane);
    return state[lane] == STATE_GROUPS && groups[lane] >= GROUPS_NEEDED;
  endfunction

  function automatic bit resolved();
    for (int lane = 0; lane < LANES; lane++)
      if (state[lane] != STATE_FAILED && groups[lane] < GROUPS_NEEDED) return 1'b0;
    return 1'b1;
  endfunction

  // Lanes still open at the time limit fail there
  function automatic void close();
    for (int lane = 0; lane < LANES; lane++) begin
      if (state[lane] == STATE_SEEK)
        fail(lane, 0, history[lane][9:0], received[lane] == 0 ? "no clock edge at the time limit"
                                                               : "no comma by the time limit");
      else if (state[lane] == STATE_GROUPS && groups[lane] < GROUPS_NEEDED)
        fail(lane, groups[lane], group[lane], "short of 200 groups at the time limit");
    end
  endfunction

  function automatic int passed();
    int count = 0;
    for (int lane = 0; lane < LANES; lane++) count += int'(lane_passed(lane));
    return count;
  endfunction

  function automatic string lane_line(int lane);
    if (lane_passed(lane))
      return $sformatf("%s lane %0d: pass, comma at %0.3f us, %0d groups", NAME, lane,
                       start_time[lane] / 1.0e6, groups[lane]);
    return $sformatf("%s lane %0d: FAIL at %0.3f us, group %0d %b (%s)", NAME, lane,
                     failure_time[lane] / 1.0e6, failure_group[lane], failure_bits[lane], failure[lane]);
  endfunction

  // The earliest failure of the side, the lowest lane on a tie
  function automatic string summary();
    int first = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_passed(lane) && (first < 0 || failure_time[lane] < failure_time[first])) first = lane;
    if (first < 0) return $sformatf("%s %0d/%0d pass", NAME, passed(), LANES);
    return $sformatf("%s %0d/%0d pass, first failure lane %0d group %0d %b (%s)", NAME, passed(), LANES,
                     first, failure_group[first], failure_bits[first], failure[first]);
  endfunction

endmodule
