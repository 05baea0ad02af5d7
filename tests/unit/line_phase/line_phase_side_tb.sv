// ============================================================================
// line_phase_side_tb.sv
// Planted streams for the transmit side check
// ============================================================================

module line_phase_side_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "reference_8b10b.svh"

  localparam int         LANES     = 10;
  localparam int         GROUPS    = 240;
  localparam int         IDLE_BITS = 97;
  localparam int         BIT_PS    = 2000;
  localparam int         BITS      = 4096;
  localparam logic [9:0] INVALID   = 10'b1111000100;

  // ------------------------------------------------------------------
  // Cases, one per lane
  // ------------------------------------------------------------------
  typedef struct {
    string name;
    int    leading;
    int    length;
    int    plant_group;
    int    plant;
    bit    pass;
    int    group;
    string reason;
  } case_t;

  localparam int PLANT_NONE      = 0;
  localparam int PLANT_INVALID   = 1;
  localparam int PLANT_DISPARITY = 2;
  localparam int PLANT_K28_5     = 3;
  localparam int PLANT_NO_COMMA  = 4;

  case_t cases [LANES];

  initial begin
    cases[0] = '{"two D21.5",        2, GROUPS, 0,  PLANT_NONE,      1'b1, 0,   ""};
    cases[1] = '{"invalid group",    2, GROUPS, 50, PLANT_INVALID,   1'b0, 50,  "invalid group"};
    cases[2] = '{"disparity error",  2, GROUPS, 61, PLANT_DISPARITY, 1'b0, 61,  "disparity error"};
    cases[3] = '{"K28.5 in byte 2",  2, GROUPS, 70, PLANT_K28_5,     1'b0, 70,
                 "K28.5 outside the first character of a word"};
    cases[4] = '{"three D21.5",      3, GROUPS, 0,  PLANT_NONE,      1'b0, -3,
                 "three D21.5 before the first comma"};
    cases[5] = '{"no D21.5",         0, GROUPS, 0,  PLANT_NONE,      1'b0, -1,
                 "no D21.5 before the first comma"};
    cases[6] = '{"never starts",     0, 0,      0,  PLANT_NONE,      1'b0, 0,   "no comma by the time limit"};
    cases[7] = '{"one D21.5",        1, GROUPS, 0,  PLANT_NONE,      1'b1, 0,   ""};
    cases[8] = '{"no comma",         2, GROUPS, 0,  PLANT_NO_COMMA,  1'b0, 2,
                 "no comma in 640 bits, group counted from the first 1"};
    cases[9] = '{"stops at 150",     2, 150,    0,  PLANT_NONE,      1'b0, 150, "invalid group"};
  end

  // ------------------------------------------------------------------
  // Streams, IDLE words from negative disparity
  // ------------------------------------------------------------------
  // The idle run before the D21.5 groups makes every full stream end on the
  // same bit, so that no passing lane meets the zeros after its end.
  bit stream [LANES][BITS];
  int size   [LANES];

  function automatic void push(int lane, logic [9:0] code);
    for (int b = 9; b >= 0; b--) stream[lane][size[lane]++] = code[b];
  endfunction

  function automatic void build(int lane);
    localparam logic [7:0] IDLE [4] = '{8'hBC, 8'h95, 8'hB5, 8'hB5};
    bit         disparity = 1'b0;
    bit         next;
    logic [9:0] code;
    case_t      entry = cases[lane];
    size[lane] = IDLE_BITS + 10 * (3 - entry.leading);
    for (int g = 0; g < entry.leading; g++) push(lane, 10'b1010101010);
    for (int g = 0; g < entry.length; g++) begin
      bit control = g % 4 == 0 && entry.plant != PLANT_NO_COMMA;
      code = reference_encode(control ? IDLE[0] : IDLE[g % 4 == 0 ? 1 : g % 4], control, disparity, next);
      if (g == entry.plant_group) begin
        case (entry.plant)
          PLANT_INVALID:   code = INVALID;
          PLANT_DISPARITY: code = reference_encode(IDLE[g % 4], 1'b0, !disparity, next);
          PLANT_K28_5:     code = reference_encode(8'hBC, 1'b1, disparity, next);
          default: ;
        endcase
      end
      push(lane, code);
      disparity = next;
    end
  endfunction

  // ------------------------------------------------------------------
  // Side under test
  // ------------------------------------------------------------------
  logic             clock_pin = 1'b0;
  logic [LANES-1:0] lane_pin  = '0;
  int               longest   = 0;

  line_phase_side #(.NAME("case"), .LANES(LANES)) u_side (.clock_pin(clock_pin), .lane_pin(lane_pin));

  initial begin
    int matched = 0;
    #1;
    for (int lane = 0; lane < LANES; lane++) begin
      build(lane);
      if (size[lane] > longest) longest = size[lane];
    end

    // Data leave on the clock edges, as from the DDR cells
    for (int index = 0; index < longest; index++) begin
      #(BIT_PS);
      clock_pin = !clock_pin;
      for (int lane = 0; lane < LANES; lane++)
        lane_pin[lane] = index < size[lane] ? stream[lane][index] : 1'b0;
    end
    #(BIT_PS);
    u_side.close();

    for (int lane = 0; lane < LANES; lane++) begin
      bit as_expected;
      as_expected = u_side.lane_passed(lane) == cases[lane].pass
                 && (cases[lane].pass || (u_side.failure_group[lane] == cases[lane].group
                                          && u_side.failure[lane] == cases[lane].reason));
      matched += int'(as_expected);
      $display("%s %-16s %s", as_expected ? "expected" : "MISSED  ", cases[lane].name, u_side.lane_line(lane));
    end
    $display("line-phase checker: %0d of %0d cases as expected", matched, LANES);
    if (matched != LANES) $fatal(1, "line-phase checker: a planted stream was judged wrongly");
    $finish;
  end

endmodule
