// ============================================================================
// tb_receive_side.sv
// Forwarded clock and lane serializers of one side
// ============================================================================

module tb_receive_side #(
  parameter int SIDE = 0
) (
  input  logic       start,
  output logic       clock,
  output logic [7:0] lane
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_dpi_pkg::*;

  // Start times of the last EDGES half periods, so a lane can lag its clock
  // by up to EDGES bit times
  localparam int     EDGE_BITS = 10;
  localparam int     EDGES     = 1 << EDGE_BITS;
  localparam longint NEVER     = 64'h7fff_ffff_ffff_ffff;

  longint          edge_time [EDGES];
  longint unsigned edges;

  // One process drives the clock and all eight lanes, so that every time
  // step costs a single resume however the lane delays interleave
  longint          now;
  longint          clock_due;
  bit              toggle_due;
  longint          delay [8];
  longint          when [8];
  longint unsigned bit_index [8];
  int              position [8];
  logic [9:0]      code [8];

  // Clock edge or stop poll
  task automatic ask_clock();
    int half;
    half = tb_forwarded_half_period_ps(SIDE, $time);
    if (half < 0) $fatal(1, "negative half period %0d ps", half);
    toggle_due = half > 0;
    clock_due  = now + (toggle_due ? longint'(half) : longint'(tb_forwarded_poll_ps(SIDE)));
  endtask

  // Transition time of a lane's next bit, once its clock edge has happened
  task automatic schedule(int l);
    if (edges > bit_index[l]) begin
      if (edges - bit_index[l] > longint'(EDGES))
        $fatal(1, "lane %0d delay exceeds %0d bit times", l, EDGES);
      when[l] = edge_time[bit_index[l][EDGE_BITS-1:0]] + delay[l]
              + longint'(tb_jitter_ps(SIDE, l));
    end else begin
      when[l] = NEVER;
    end
  endtask

  // Bit 9 of every code group first, one bit per half period
  task automatic drive(int l);
    if (position[l] == 0) code[l] = 10'(tb_source_code(SIDE, l, $time));
    lane[l]      = code[l][9 - position[l]];
    position[l]  = position[l] == 9 ? 0 : position[l] + 1;
    bit_index[l] = bit_index[l] + 1;
  endtask

  // Every delay is guarded to be positive
  /* verilator lint_off ZERODLY */
  initial begin
    longint earliest;
    clock        = 1'b0;
    lane         = '0;
    edge_time[0] = 0;
    edges        = 1;
    wait (start);
    now = longint'($time);
    for (int l = 0; l < 8; l++) begin
      delay[l] = longint'(tb_lane_delay_ps(SIDE, l));
      if (delay[l] < 0) $fatal(1, "negative delay %0d ps on lane %0d", delay[l], l);
      bit_index[l] = 0;
      position[l]  = 0;
      code[l]      = '0;
      schedule(l);
    end
    ask_clock();

    forever begin
      earliest = clock_due;
      for (int l = 0; l < 8; l++) if (when[l] < earliest) earliest = when[l];
      if (earliest > now) #(earliest - now);
      now = longint'($time);

      // Clock first, so a lane without delay changes with its edge
      if (clock_due <= now) begin
        if (toggle_due) begin
          clock = !clock;
          edge_time[edges[EDGE_BITS-1:0]] = now;
          edges++;
        end
        ask_clock();
        for (int l = 0; l < 8; l++) if (when[l] == NEVER) schedule(l);
      end

      for (int l = 0; l < 8; l++) begin
        while (when[l] <= now) begin
          drive(l);
          schedule(l);
        end
      end
    end
  end
  /* verilator lint_on ZERODLY */

endmodule
